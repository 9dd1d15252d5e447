TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
XCOR_ROOT := $(abspath $(TOP_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = xcor_top

export VERILOG_FILES = $(addprefix $(XCOR_ROOT)/rtl/,xcor_pkg.sv xcor_clock_gate.sv xcor_sync.sv xcor_sram.sv \
	xcor_cell.sv xcor_tile.sv xcor_ingest.sv xcor_spine_stop.sv xcor_vis_acc.sv xcor_shift_round.sv \
	xcor_booth_mul.sv xcor_prefix_adder.sv xcor_complex_mac.sv xcor_cordic.sv xcor_solver.sv \
	xcor_regport.sv xcor_top.sv)
export SDC_FILE = $(TOP_FLOW)/xcor_top.sdc

# the stages after the tree source the SDC again, and ORFS clears SDC_FILE by then
export XCOR_SDC_FILE = $(SDC_FILE)
export XCOR_ROOT

# macros
# the tile's Liberty is read by OpenROAD only: synthesis keeps the tile a black box, so that the top
# synthesizes before the tile is placed
export XCOR_TILE_VIEWS ?= $(XCOR_ROOT)/build/tile/views
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef $(XCOR_TILE_VIEWS)/xcor_tile.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_BLACKBOXES = xcor_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_hierarchy.tcl

# libraries
# LVT is the base flavour and gives the flops and clock buffers; SLVT is open to synthesis and repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# the port driver named by the budgets is an RVT buffer, so its Liberty is read but never placed
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(ADDITIONAL_LIBS) $(XCOR_TILE_VIEWS)/xcor_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
	$(ADDITIONAL_LIBS) $(XCOR_TILE_VIEWS)/xcor_tile_ff.lib

# M8 and M9 get the resistance of the extraction rules, which the platform leaves out (PSM-0021)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# arithmetic flattened into its parent, so that the constants at its ports propagate
export XCOR_FLATTEN_LEAVES = xcor_solver/xcor_shift_round xcor_vis_acc/xcor_prefix_adder xcor_cordic/xcor_prefix_adder
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
# the die follows the tile's abstract: pre_floorplan.tcl sets DIE_AREA and CORE_AREA from it
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the macro placer only meets the fixed macros here, but the platform's 10 um halo would cover the spine
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# clock tree and repair
# as the ECO's hold margin (flow/top/eco.tcl)
export HOLD_SLACK_MARGIN = 7
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
# with obstruction awareness the builder put the trunk, its delay buffers and dummy loads on the north
# edge at the clock entry, outside any row and out of the legalizer's reach (DPL-0036); the dummy loads
# also took SLVT
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# GDS
# the fakeram model ships without a layout; sign-off treats it as a black box
export XCOR_TILE_GDS ?= $(XCOR_ROOT)/build/tile/results/asap7/xcor_tile/base/6_final.gds
export ADDITIONAL_GDS = $(XCOR_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x64
