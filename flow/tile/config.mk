TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
XCOR_ROOT := $(abspath $(TILE_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = xcor_tile

export VERILOG_FILES = $(addprefix $(XCOR_ROOT)/rtl/,xcor_pkg.sv xcor_clock_gate.sv xcor_cell.sv xcor_tile.sv)
export SDC_FILE = $(TILE_FLOW)/xcor_tile.sdc

# the stages after the tree source the SDC again, and ORFS clears SDC_FILE by then
export XCOR_SDC_FILE = $(SDC_FILE)

# libraries
# LVT is the base flavour and gives the flops and clock buffers. SLVT is loaded for repair only: the
# repository Makefile adds *_SL to DONT_USE_CELLS for synthesis, together with DFFHQx4, which has no scan twin.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# the port driver named by the budgets is an RVT buffer, so its Liberty is read but never placed
PORT_DRIVER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# synthesis
# The stock adder map chains FAx1 cells and the ABC pass inside synth maps for area, so both are left out and
# the flow's one ABC pass maps for delay. Each cell stays a module, which keeps its operand registers apart
# from the equal ones of its row and column and gives the bit-slice script their names.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
# sized from the first synthesis: 2,568 um2 of cells and 208 um2 more for 2,853 SDFH in place of DFFHQN give
# 4,958 um2 of core at 56%, so 212 rows of 86.94 um and a 3:2 die with 1.08 um margins
export DIE_AREA = 0 0 89.1 59.4
export CORE_AREA = 1.08 1.08 88.02 58.32
export FOOTPRINT_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export POST_PDN_TCL = $(RESULTS_DIR)/bitslice.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TILE_FLOW)/supplies.tcl

# clock tree and repair
# hold inside a block reads 4 to 6 ps worse in the top's flat timing than alone, so the tile repairs to
# 20 ps
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
