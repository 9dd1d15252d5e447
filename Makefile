FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_WORK := $(CURDIR)/build/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/xcor_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/xcor_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps

# the platform sets DONT_USE_CELLS itself, so the list goes on make's command line
# DFFHQx4 has no scan twin, and SLVT is kept out of the tile's synthesis so that only repair picks it
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
TILE_FLOW = $(adopt_guard)$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES)
TILE_SYNTH_FLOW = $(TILE_FLOW) DONT_USE_CELLS="$(TILE_DONT_USE) *_ASAP7_75t_SL"
TILE_LAYOUT_FLOW = $(TILE_FLOW) DONT_USE_CELLS="$(TILE_DONT_USE)"

# floor plan targets of the tile, held by flow/check_floorplan.tcl
TILE_FLOORPLAN = FLOORPLAN_UTILIZATION=56 FLOORPLAN_TOLERANCE=3 FLOORPLAN_ASPECT=1.5 PIN_EDGE=south \
	PIN_LAYER=M5 BAND_LAYER=M6 BAND_FRACTION=0.3333 MAX_ROUTING_LAYER=M6 SCAN_CHAINS=1

# the stages call the flow's do- steps, which run without looking at dates
.PHONY: tile-synth tile-floorplan tile-place ci-tile-place tile-route tile-final

tile-synth: $(TILE_RESULTS)/1_synth.odb

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/1_synth.sha
	$(TILE_SYNTH_FLOW) do-yosys-canonicalize do-yosys do-1_synth

# the bit-slice sites are written from the synthesized netlist on the floor plan with its taps
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(TILE_RESULTS)/2_3_floorplan_tapcell.odb: $(TILE_STAMPS)/2_3_floorplan_tapcell.sha
	$(TILE_LAYOUT_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(TILE_RESULTS)/bitslice.tcl: $(TILE_STAMPS)/bitslice.sha
	$(TILE_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/make_bitslice.tcl RUN_LOG_NAME_STEM=2_3_bitslice

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/2_floorplan.sha
	$(TILE_LAYOUT_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

tile-place: $(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory tile-checks CHECK_ODB=$<

# through global placement, then the constraint, legality, supply, floor plan and Vt checks
ci-tile-place: $(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory tile-checks CHECK_ODB=$<

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/3_3_place_gp.sha
	$(TILE_LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/3_place.sha
	$(TILE_LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

tile-route: $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/4_cts.sha
	$(TILE_LAYOUT_FLOW) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/5_1_grt.sha
	$(TILE_LAYOUT_FLOW) do-grt

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/5_route.sha
	$(TILE_LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-final: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds &: $(TILE_STAMPS)/6_final.sha
	$(TILE_LAYOUT_FLOW) do-finish do-gds

# stage inputs
# a stamp holds the previous stage's result and stamp as well, so that make -n also lists the stages
# after one that would run; the sources are read from the tile's config.mk by a make of that file
# alone, because including it here would export the tile's settings to every flow
include flow/stamps.mk

TILE_VERILOG := $(patsubst $(CURDIR)/%,%,$(shell printf '$$(info $$(VERILOG_FILES))\n' | \
	MAKEFLAGS= $(MAKE) -s -f $(TILE_CONFIG) -f - --eval 'none:' none))
ifeq ($(TILE_VERILOG),)
$(error no VERILOG_FILES read from $(TILE_CONFIG))
endif

# $(1) stage result, $(2) previous stage result, $(3) other inputs, $(4) section after the stage's settings
tile_stamp = $(call stage_stamp,$(TILE_STAMPS)/$(1).sha,$(if $(2),$(TILE_STAMPS)/$(2).sha $(TILE_RESULTS)/$(2).odb) \
	$(3),$(TILE_CONFIG),$(4))

$(eval $(call tile_stamp,1_synth,,$(TILE_VERILOG) flow/tile/xcor_tile.sdc,floorplan))
$(eval $(call tile_stamp,2_3_floorplan_tapcell,1_synth,flow/tile/scan_swap.tcl flow/tile/floorplan.tcl,placement))
$(eval $(call tile_stamp,bitslice,2_3_floorplan_tapcell,flow/tile/make_bitslice.tcl,placement))
$(eval $(call tile_stamp,2_floorplan,2_3_floorplan_tapcell,$(TILE_STAMPS)/bitslice.sha $(TILE_RESULTS)/bitslice.tcl \
	flow/tile/pdn.tcl,placement))
$(eval $(call tile_stamp,3_3_place_gp,2_floorplan,flow/tile/scan_stitch.tcl,clock tree and repair))
$(eval $(call tile_stamp,3_place,3_3_place_gp,flow/tile/supplies.tcl,clock tree and repair))
$(eval $(call tile_stamp,4_cts,3_place,flow/tile/post_cts.tcl flow/tile/xcor_tile.sdc,none))
$(eval $(call tile_stamp,5_1_grt,4_cts,,none))
$(eval $(call tile_stamp,5_route,5_1_grt,,none))
$(eval $(call tile_stamp,6_final,5_route,,none))

.PHONY: tile-checks
tile-checks:
	for mode in func shift; do \
	  CHECK_ODB=$(CHECK_ODB) SIGNOFF_MODE=$$mode \
	    $(TILE_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/check_place.tcl RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done
	CHECK_ODB=$(CHECK_ODB) FLOW_CONFIG=$(TILE_CONFIG) $(TILE_FLOORPLAN) $(OPENROAD) flow/check_floorplan.tcl
	CHECK_ODB=$(CHECK_ODB) SLVT_LIMIT=25 $(OPENROAD) flow/vt_count.tcl
include flow/tile/views.mk flow/top/top.mk flow/top/checks.mk flow/flat.mk flow/views.mk
include tests/tests.mk

.PHONY: tile-bitslice-check
tile-bitslice-check:
	CHECK_ODB=$(TILE_RESULTS)/6_final.odb BITSLICE_TCL=$(TILE_RESULTS)/bitslice.tcl $(OPENROAD) flow/check_bitslice.tcl


# every level from synthesis to GDS, the sign-off command on each, and the project's own checks
# with RECORD=1 the run writes runs/signoff.csv anew instead of comparing with it
.PHONY: signoff
signoff:
	RECORD="$(RECORD)" bash flow/signoff.sh
