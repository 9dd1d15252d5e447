VIEWS_DIR ?= $(CURDIR)/build/views
TOP_FINAL_RESULTS ?= $(CURDIR)/build/top/results/asap7/xcor_top/eco4
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_READ = $(VIEWS_DIR)/read
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_STA = sta -no_init -no_splash -threads $(NUM_CORES) -exit
VIEW_CORNERS := ss tt ff
VIEW_CHECK_CORNERS := ss ff
VIEW_MODES := func shift

TILE_VIEW_DIR = $(VIEWS_DIR)/xcor_tile
TOP_VIEW_DIR = $(VIEWS_DIR)/xcor_top
TOP_VIEW_LOGS = $(VIEWS_WORK)/logs/asap7/xcor_top/base

# ORFS sessions on each level's final database; WORK_HOME takes the logs, RESULTS_DIR is only read
VIEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(VIEWS_WORK) XCOR_TILE_VIEWS=$(TILE_VIEW_DIR)
TILE_VIEW_RUN = $(VIEW_FLOW) DESIGN_CONFIG=$(TILE_CONFIG) RESULTS_DIR=$(TILE_RESULTS) \
	VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_DIR=$(TILE_VIEW_DIR) run
TOP_VIEW_RUN = $(VIEW_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) RESULTS_DIR=$(TOP_FINAL_RESULTS) \
	VIEW_ODB=$(TOP_FINAL_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEW_DIR) run
VIEW_WRITE = RUN_SCRIPT=$(CURDIR)/flow/views/write.tcl
VIEW_READ_LAYOUT = RUN_SCRIPT=$(CURDIR)/flow/views/read_layout.tcl

TILE_VIEW_FILES := $(addprefix $(TILE_VIEW_DIR)/xcor_tile,.gds .lef .v .pg.v .spef _bitslice.tcl \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEW_DIR)/xcor_top,.gds .lef .v .pg.v .spef \
	$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
VIEW_SESSIONS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_MODES:%=$(corner)_%))
VIEW_READS := $(foreach level,xcor_tile xcor_top,$(VIEW_SESSIONS:%=$(VIEWS_READ)/$(level)_timing_%.log) \
	$(VIEWS_READ)/$(level)_layout.log $(VIEWS_READ)/$(level)_gds.log) $(VIEWS_READ)/xcor_tile_placement.log

TOP_VIEW_CHECKS := $(VIEW_CHECK_CORNERS:%=$(VIEWS_READ)/xcor_top_view_check_%.log)

.PHONY: views
views: $(TILE_VIEW_FILES) $(TOP_VIEW_FILES) $(VIEW_READS) $(TOP_VIEW_CHECKS)
	@grep -h -E '(PASS|FAIL)$$' $(VIEW_READS)
	@grep -h -E '^(compared|VIEW CHECK)' $(TOP_VIEW_CHECKS)
	@echo "views: $(words $(TILE_VIEW_FILES) $(TOP_VIEW_FILES)) files in $(VIEWS_DIR), $(words $(VIEW_READS)) read-back sessions passed"

# tile: the GDS and the placement script as built, the abstract and timing models by the tile's own view script
$(TILE_VIEW_DIR)/xcor_tile.gds: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TILE_VIEW_DIR)/xcor_tile_bitslice.tcl: $(TILE_RESULTS)/bitslice.tcl
	mkdir -p $(@D)
	cp $< $@

TILE_VIEW_SCRIPT = $(TILE_VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl TILE_VIEW_STAGE=6_final \
	TILE_VIEWS=$(VIEWS_WORK)/xcor_tile

$(TILE_VIEW_DIR)/xcor_tile.lef: $(TILE_RESULTS)/6_final.odb flow/tile/views.tcl
	$(TILE_VIEW_SCRIPT) TILE_VIEW=lef RUN_LOG_NAME_STEM=views_lef
	mkdir -p $(@D)
	cp $(VIEWS_WORK)/xcor_tile/xcor_tile.lef $@

# views.tcl reads the SPEF that the flow's final report extracted, which equals the SPEF view but for its date
$(TILE_VIEW_DIR)/xcor_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef flow/tile/views.tcl \
		flow/tile/view_slews.tcl flow/tile/xcor_tile.sdc
	$(TILE_VIEW_SCRIPT) TILE_VIEW=$* RUN_LOG_NAME_STEM=views_$*
	mkdir -p $(@D)
	cp $(VIEWS_WORK)/xcor_tile/xcor_tile_$*.lib $@

$(TILE_VIEW_DIR)/xcor_tile.v $(TILE_VIEW_DIR)/xcor_tile.pg.v &: $(TILE_RESULTS)/6_final.odb flow/views/write.tcl
	$(TILE_VIEW_RUN) $(VIEW_WRITE) VIEW=netlist VIEW_FILE=$(TILE_VIEW_DIR)/xcor_tile.v RUN_LOG_NAME_STEM=views_netlist

$(TILE_VIEW_DIR)/xcor_tile.spef: $(TILE_RESULTS)/6_final.odb flow/views/write.tcl
	$(TILE_VIEW_RUN) $(VIEW_WRITE) VIEW=spef VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_spef

$(TILE_VIEW_DIR)/xcor_tile_%.sdc: $(TILE_VIEW_DIR)/xcor_tile.spef flow/tile/xcor_tile.sdc flow/views/write.tcl
	$(TILE_VIEW_RUN) $(VIEW_WRITE) VIEW=sdc VIEW_MODE=$* VIEW_SPEF=$< VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_sdc_$*

# top: its libraries take the tile's timing models from the views above
$(TOP_VIEW_DIR)/xcor_top.gds: $(TOP_FINAL_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_VIEW_DIR)/xcor_top.lef: $(TOP_FINAL_RESULTS)/6_final.odb flow/views/write.tcl
	$(TOP_VIEW_RUN) $(VIEW_WRITE) VIEW=lef VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_lef

$(TOP_VIEW_DIR)/xcor_top.v $(TOP_VIEW_DIR)/xcor_top.pg.v &: $(TOP_FINAL_RESULTS)/6_final.odb \
		$(TILE_VIEW_DIR)/xcor_tile_ss.lib flow/views/write.tcl
	$(TOP_VIEW_RUN) $(VIEW_WRITE) VIEW=netlist VIEW_FILE=$(TOP_VIEW_DIR)/xcor_top.v RUN_LOG_NAME_STEM=views_netlist

$(TOP_VIEW_DIR)/xcor_top.spef: $(TOP_FINAL_RESULTS)/6_final.odb flow/views/write.tcl
	$(TOP_VIEW_RUN) $(VIEW_WRITE) VIEW=spef VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_spef

$(TOP_VIEW_DIR)/xcor_top_%.sdc: $(TOP_VIEW_DIR)/xcor_top.spef $(TILE_VIEW_DIR)/xcor_tile_ss.lib flow/top/xcor_top.sdc \
		flow/views/write.tcl
	$(TOP_VIEW_RUN) $(VIEW_WRITE) VIEW=sdc VIEW_MODE=$* VIEW_SPEF=$< VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_sdc_$*

$(TOP_VIEW_DIR)/xcor_top_%.lib: $(TOP_VIEW_DIR)/xcor_top.spef $(TILE_VIEW_DIR)/xcor_tile_%.lib flow/top/xcor_top.sdc \
		flow/views/write.tcl flow/views/model_fix.tcl flow/tile/view_slews.tcl
	$(TOP_VIEW_RUN) $(VIEW_WRITE) VIEW=lib VIEW_CORNER=$* VIEW_SPEF=$< VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_$*

# read-back: a session's log is kept only when it passes
$(VIEWS_READ)/xcor_tile_timing_%.log: $(filter-out %.gds %.lef %.pg.v %.tcl,$(TILE_VIEW_FILES)) flow/views/read_timing.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=xcor_tile VIEW_DIR=$(TILE_VIEW_DIR) VIEW_CORNER=$(word 1,$(subst _, ,$*)) \
	  VIEW_MODE=$(word 2,$(subst _, ,$*)) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_STA) flow/views/read_timing.tcl > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

$(VIEWS_READ)/xcor_top_timing_%.log: $(filter-out %.gds %.lef %.pg.v,$(TOP_VIEW_FILES)) \
		$(VIEW_CORNERS:%=$(TILE_VIEW_DIR)/xcor_tile_%.lib) flow/views/read_timing.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=xcor_top VIEW_DIR=$(TOP_VIEW_DIR) TILE_VIEW_DIR=$(TILE_VIEW_DIR) \
	  VIEW_CORNER=$(word 1,$(subst _, ,$*)) VIEW_MODE=$(word 2,$(subst _, ,$*)) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_STA) flow/views/read_timing.tcl > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

$(VIEWS_READ)/xcor_tile_layout.log: $(addprefix $(TILE_VIEW_DIR)/xcor_tile,.lef .v .pg.v) flow/views/read_layout.tcl
	mkdir -p $(@D)
	$(TILE_VIEW_RUN) $(VIEW_READ_LAYOUT) VIEW=layout RUN_LOG_NAME_STEM=read_layout > $@.partial 2>&1 \
	  || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

# the top's supply netlist links its tiles to the tile's abstract
$(VIEWS_READ)/xcor_top_layout.log: $(addprefix $(TOP_VIEW_DIR)/xcor_top,.lef .v .pg.v) $(TILE_VIEW_DIR)/xcor_tile.lef \
		flow/views/read_layout.tcl
	mkdir -p $(@D)
	$(TOP_VIEW_RUN) $(VIEW_READ_LAYOUT) VIEW=layout RUN_LOG_NAME_STEM=read_layout > $@.partial 2>&1 \
	  || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

$(VIEWS_READ)/xcor_tile_placement.log: $(TILE_VIEW_DIR)/xcor_tile_bitslice.tcl flow/views/read_layout.tcl
	mkdir -p $(@D)
	$(TILE_VIEW_RUN) $(VIEW_READ_LAYOUT) VIEW=placement VIEW_ODB=$(TILE_RESULTS)/2_3_floorplan_tapcell.odb \
	  RUN_LOG_NAME_STEM=read_placement > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

$(VIEWS_READ)/xcor_tile_gds.log: $(TILE_VIEW_DIR)/xcor_tile.gds flow/views/read_gds.py
	mkdir -p $(@D)
	$(VIEWS_PYTHON) flow/views/read_gds.py $< xcor_tile > $@.partial 2>&1 || { cat $@.partial; exit 1; }
	mv $@.partial $@

# the fakeram model has no layout, so the top's GDS holds it as an empty cell
$(VIEWS_READ)/xcor_top_gds.log: $(TOP_VIEW_DIR)/xcor_top.gds $(TILE_VIEW_DIR)/xcor_tile.gds flow/views/read_gds.py
	mkdir -p $(@D)
	$(VIEWS_PYTHON) flow/views/read_gds.py $< xcor_top --macro xcor_tile=12 --macro fakeram_256x64=6 \
	  --empty fakeram_256x64 --reference xcor_tile=$(TILE_VIEW_DIR)/xcor_tile.gds > $@.partial 2>&1 \
	  || { cat $@.partial; exit 1; }
	mv $@.partial $@

# the top's SS and FF models against its signed-off netlist and SPEF of the same corner, port by port
# the signed-off files count as inputs only where they exist, so that the check reports a missing one
TOP_VIEW_CHECK_RUN ?= $(CURDIR)/build/signoff/xcor_top

.PHONY: top-view-check
top-view-check: $(TOP_VIEW_CHECKS)
	@grep -h -E '^(view check at|compared|VIEW CHECK)' $^

$(VIEWS_READ)/xcor_top_view_check_%.log: $(TOP_VIEW_DIR)/xcor_top_%.lib $(TILE_VIEW_DIR)/xcor_tile_%.lib \
		flow/top/view_check.tcl flow/tile/view_slews.tcl \
		$(wildcard $(TOP_VIEW_CHECK_RUN)/layout/final.v $(TOP_VIEW_CHECK_RUN)/parasitics/*.spef)
	mkdir -p $(@D)
	CORNER=$* TOP_NETLIST=$(TOP_VIEW_CHECK_RUN)/layout/final.v \
	  TOP_SPEF=$(TOP_VIEW_CHECK_RUN)/parasitics/$$(echo $* | tr a-z A-Z).spef VIEW_LIB=$< TILE_LIB=$(word 2,$^) \
	  VIEW_CHECK_WORK=$(VIEWS_WORK)/view_check FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_STA) flow/top/view_check.tcl > $@.partial 2>&1 \
	  || { grep -E '^(view check at|compared|VIEW CHECK)' $@.partial; grep -m 20 '^fail' $@.partial; exit 1; }
	mv $@.partial $@
