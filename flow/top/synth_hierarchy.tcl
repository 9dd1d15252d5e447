# the black-boxed tile keeps two loop variables of its RTL as instance parameters, which OpenROAD's
# netlist reader rejects, so they are removed before the tile instances reach the netlist
setparam -unset r -unset c t:xcor_tile
select -assert-none t:xcor_tile r:r %i
select -assert-none t:xcor_tile r:c %i

# arithmetic leaves
# each parent/child pair of XCOR_FLATTEN_LEAVES has the child's instances flattened into the parent,
# so that synthesis propagates the constants at their ports; every other module keeps its hierarchy
foreach leaf $::env(XCOR_FLATTEN_LEAVES) {
  lassign [split $leaf /] parent child
  select -assert-min 1 $parent\$*/t:$child\$*
  flatten $parent\$*/t:$child\$*
  select -assert-none $parent\$*/t:$child\$*
}
