FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_WORK := $(CURDIR)/build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/xcor_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/xcor_tile/base

# the platform sets DONT_USE_CELLS itself, so the list goes on make's command line
# DFFHQx4 has no scan twin, and SLVT is kept out of synthesis so that only repair picks it
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES)
TILE_SYNTH_FLOW = $(TILE_FLOW) DONT_USE_CELLS="$(TILE_DONT_USE) *_ASAP7_75t_SL"
TILE_LAYOUT_FLOW = $(TILE_FLOW) DONT_USE_CELLS="$(TILE_DONT_USE)"

# floor plan targets of the tile, held by flow/check_floorplan.tcl
TILE_FLOORPLAN = FLOORPLAN_UTILIZATION=56 FLOORPLAN_TOLERANCE=3 FLOORPLAN_ASPECT=1.5 PIN_EDGE=south \
	PIN_LAYER=M5 BAND_LAYER=M6 BAND_FRACTION=0.3333 MAX_ROUTING_LAYER=M6 SCAN_CHAINS=1

.PHONY: tile-synth tile-floorplan tile-place ci-tile-place

tile-synth:
	$(TILE_SYNTH_FLOW) synth

# the bit-slice sites are written from the synthesized netlist on the floor plan with its taps
tile-floorplan: tile-synth
	$(TILE_LAYOUT_FLOW) 2_3_floorplan_tapcell
	$(MAKE) --no-print-directory $(TILE_RESULTS)/bitslice.tcl
	$(TILE_LAYOUT_FLOW) floorplan

$(TILE_RESULTS)/bitslice.tcl: $(TILE_RESULTS)/2_3_floorplan_tapcell.odb flow/tile/make_bitslice.tcl
	$(TILE_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/make_bitslice.tcl RUN_LOG_NAME_STEM=2_3_bitslice

tile-place: tile-floorplan
	$(TILE_LAYOUT_FLOW) place
	$(MAKE) --no-print-directory tile-checks CHECK_ODB=$(TILE_RESULTS)/3_place.odb

# through global placement, then the constraint, legality, supply, floor plan and Vt checks
ci-tile-place: tile-floorplan
	$(TILE_LAYOUT_FLOW) 3_3_place_gp
	$(MAKE) --no-print-directory tile-checks CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb

.PHONY: tile-checks
tile-checks:
	for mode in func shift; do \
	  CHECK_ODB=$(CHECK_ODB) SIGNOFF_MODE=$$mode \
	    $(TILE_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/check_place.tcl RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done
	CHECK_ODB=$(CHECK_ODB) FLOW_CONFIG=$(TILE_CONFIG) $(TILE_FLOORPLAN) $(OPENROAD) flow/check_floorplan.tcl
	CHECK_ODB=$(CHECK_ODB) SLVT_LIMIT=25 $(OPENROAD) flow/vt_count.tcl
include flow/tile/views.mk flow/top/top.mk flow/top/checks.mk flow/flat.mk
include tests/tests.mk

.PHONY: tile-route tile-final

tile-route: tile-place
	$(TILE_LAYOUT_FLOW) route

tile-final: tile-route
	$(TILE_LAYOUT_FLOW) finish

.PHONY: tile-bitslice-check
tile-bitslice-check:
	CHECK_ODB=$(TILE_RESULTS)/6_final.odb BITSLICE_TCL=$(TILE_RESULTS)/bitslice.tcl $(OPENROAD) flow/check_bitslice.tcl


# every level from synthesis to GDS, the sign-off command on each, and the project's own checks
.PHONY: signoff
signoff:
	bash flow/signoff.sh
