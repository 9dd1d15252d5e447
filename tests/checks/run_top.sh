#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build="${TOPCHECK_BUILD:-build/checks/top}"
placed="${1:-build/top/results/asap7/xcor_top/base/3_place.odb}"
openroad="openroad -no_init -no_splash -exit -threads 2"
mkdir -p "$build"
rm -f "$build"/*.odb "$build"/*.log

passed=0
failed=0

verdict() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# the check as make runs it, on a database and a flow configuration of the test's choice
top_checks() {
    make --no-print-directory -f flow/top/checks.mk top-checks CHECK_ODB="$1" TOP_CONFIG="$2" \
        OPENROAD="$openroad" > "$3" 2>&1
}

if [ ! -f "$placed" ]; then
    echo "FAIL no placed database at $placed"
    exit 1
fi
cp "$placed" "$build/clean.odb"

# one bad edit a copy, chosen by EDIT
cat > "$build/bad_edit.tcl" <<'TCL'
read_db $::env(CLEAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

switch $::env(EDIT) {
  tile_moved {
    set tile [$block findInst {g_tile\[3\].u_tile}]
    $tile setPlacementStatus PLACED
    lassign [$tile getLocation] x y
    $tile setLocation [expr {$x + 20 * $dbu}] $y
    $tile setPlacementStatus LOCKED
  }
  south_row_flipped {
    foreach tile [$block getInsts] {
      if {[[$tile getMaster] getName] eq "xcor_tile" && [$tile getOrient] eq "MX"} {
        set box [$tile getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $tile setPlacementStatus PLACED
        $tile setOrient R0
        $tile setLocation $x $y
        $tile setPlacementStatus LOCKED
      }
    }
  }
  gain_pin_west {
    set pin [lindex [[$block findBTerm gain_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set y [$box yMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer 0 $y 240 [expr {$y + 24}]
  }
  solver_cell_west {
    foreach inst [$block getInsts] {
      if {[string match u_solver/* [$inst getName]]} {
        $inst setLocation [expr {100 * $dbu}] [expr {70 * $dbu}]
        break
      }
    }
  }
  wire_on_m8 - wire_on_m4 {
    set lower [expr {$::env(EDIT) eq "wire_on_m8" ? "M7" : "M3"}]
    set via [expr {$::env(EDIT) eq "wire_on_m8" ? "VIA78" : "VIA34"}]
    set wire [odb::dbWire_create [[$block findBTerm gain_valid] getNet]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer $lower] ROUTED
    $encoder addPoint [expr {600 * $dbu}] [expr {100 * $dbu}]
    $encoder addTechVia [$tech findVia $via]
    $encoder addPoint [expr {610 * $dbu}] [expr {100 * $dbu}]
    $encoder end
  }
  vdd_m8_removed {
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  strap_in_band {
    set tile [[$block findInst {g_tile\[0\].u_tile}] getBBox]
    set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M6] [$tile xMin] [expr {[$tile yMin] + 5 * $dbu}] [$tile xMax] \
      [expr {[$tile yMin] + 5 * $dbu + 288}] STRIPE
  }
  solver_slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      if {[string match u_solver/* [$inst getName]] && [regsub {_L$} [[$inst getMaster] getName] _SL slvt]} {
        set master [[ord::get_db] findMaster $slvt]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          incr swapped
        }
      }
    }
    puts "bad_edit: $swapped solver cells swapped to SLVT"
  }
  hold_cells_over {
    # 1,501 unplaced delay cells under the four names that the count takes, over the limit of 1,500 on
    # a placed database, which has none yet
    set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
    set made 0
    foreach {prefix count} {hold 400 eco_hold_ 400 port_skew_hold_ 400 port_hold_ 301} {
      for {set i 1} {$i <= $count} {incr i} {
        odb::dbInst_create $block $master $prefix[expr {900000 + $i}]
        incr made
      }
    }
    puts "bad_edit: $made delay cells made"
  }
  default {
    error "no edit $::env(EDIT)"
  }
}

write_db $::env(BAD_ODB)
TCL
sed 's/^export MAX_ROUTING_LAYER = M7$/export MAX_ROUTING_LAYER = M8/' flow/top/config.mk > "$build/bad_config.mk"

# edit, the targets that must fail (none for a pass), and a line that the check must print; the moved
# tile also covers the top's M6 straps in the channel that it closes
cases=(
    "tile_moved|channels tile_band tiles|^FAIL channels: 26\.036 um between"
    "south_row_flipped|tile_pins tiles|^FAIL tiles: the south row is R0"
    "gain_pin_west|pins|^FAIL pins: gain_valid on the west edge"
    "solver_cell_west|east_end|^FAIL east_end: solver cells reach x 100\.000 um"
    "wire_on_m8|signal_layers|^FAIL signal_layers: 2 signal wire and via shapes above M7"
    "vdd_m8_removed|supply_straps|^FAIL supply_straps: VDD has no strap on M8"
    "strap_in_band|tile_band|^FAIL tile_band: 1 supply shapes of the top on M6"
    "solver_slvt|slvt|^FAIL slvt: SLVT"
    "hold_cells_over|hold_cells|^FAIL hold_cells: 1501 hold cells, limit 1500"
    "max_layer_m8|layer_settings|^FAIL layer_settings: MAX_ROUTING_LAYER is M8"
    "missing_database|database|^FAIL database: cannot read"
    "wire_on_m4||^signal_layers: 1 signal nets .* highest M4"
    "unedited||^check_top: pass"
)

for entry in "${cases[@]}"; do
    IFS='|' read -r edit wanted pattern <<< "$entry"
    database="$build/$edit.odb"
    config=flow/top/config.mk
    case "$edit" in
        unedited)
            database="$build/clean.odb"
            ;;
        max_layer_m8)
            database="$build/clean.odb"
            config="$build/bad_config.mk"
            ;;
        missing_database)
            ;;
        *)
            if ! EDIT="$edit" CLEAN_ODB="$build/clean.odb" BAD_ODB="$database" $openroad "$build/bad_edit.tcl" \
                    > "$build/$edit.edit.log" 2>&1; then
                tail -5 "$build/$edit.edit.log"
                verdict 1 "$edit: the edit could not be made"
                continue
            fi
            ;;
    esac

    top_checks "$database" "$config" "$build/$edit.log"
    status=$?
    if [ "$database" != "$build/clean.odb" ]; then
        rm -f "$database"
    fi
    failing=$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$build/$edit.log" | sort -u | xargs)
    expected=$(echo $wanted | tr ' ' '\n' | sort -u | xargs)
    echo "== $edit: exit $status, failing targets: ${failing:-none}"
    grep '^FAIL' "$build/$edit.log"
    if [ -z "$expected" ]; then
        [ $status -eq 0 ] && [ -z "$failing" ] && grep -Eq "$pattern" "$build/$edit.log"
        verdict $? "$edit: the check passes"
    else
        [ $status -ne 0 ] && [ "$failing" = "$expected" ] && grep -Eq "$pattern" "$build/$edit.log"
        verdict $? "$edit: the check fails on $expected"
    fi
done

echo "run_top: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
