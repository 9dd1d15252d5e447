TOP_CONFIG := $(CURDIR)/flow/top/config.mk
TOP_WORK := $(CURDIR)/build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/xcor_top/base

# the platform sets DONT_USE_CELLS itself, so the list goes on make's command line
# DFFHQx4 has no scan twin; unlike the tile's, the top's synthesis may take SLVT, which the solver's
# multipliers need, and top-checks holds the share under its cap
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) XCOR_TILE_VIEWS=$(TILE_VIEWS)
TOP_LAYOUT_FLOW = $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_STAMPS := $(TOP_WORK)/stamps

# $(1) stage, $(2) input files, $(3) section after the stage's settings
top_stamp = $(call stage_stamp,$(TOP_STAMPS)/$(1).sha,$(2),$(TOP_CONFIG),$(3))

$(eval $(call top_stamp,synth,$(wildcard rtl/*.sv) flow/top/synth_hierarchy.tcl flow/top/xcor_top.sdc,floorplan))
$(eval $(call top_stamp,floorplan,$(TOP_RESULTS)/1_synth.v $(TILE_VIEWS)/xcor_tile.lef \
	$(TILE_VIEWS)/xcor_tile_ss.lib $(TILE_VIEWS)/xcor_tile_ff.lib flow/tile/scan_swap.tcl \
	$(addprefix flow/top/,geometry.tcl pre_floorplan.tcl floorplan.tcl pdn.tcl post_pdn.tcl layer_rc.tcl),placement))
$(eval $(call top_stamp,place,$(TOP_RESULTS)/2_floorplan.odb \
	$(addprefix flow/top/,scan_stitch.tcl pre_resize.tcl place_repair.tcl),clock tree and repair))
$(eval $(call top_stamp,cts,$(TOP_RESULTS)/3_place.odb \
	$(addprefix flow/top/,pre_cts.tcl post_cts.tcl scan_restitch.tcl),GDS))
$(eval $(call top_stamp,grt,$(TOP_RESULTS)/4_cts.odb,GDS))
$(eval $(call top_stamp,route,$(TOP_RESULTS)/5_1_grt.odb,GDS))
$(eval $(call top_stamp,final,$(TOP_RESULTS)/5_route.odb $(TILE_RESULTS)/6_final.gds,none))

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final

# synthesis alone needs no tile views, so CI runs it beside the tile's placement
top-synth: $(TOP_RESULTS)/1_synth.v

$(TOP_RESULTS)/1_synth.v: $(TOP_STAMPS)/synth.sha
	$(TOP_LAYOUT_FLOW) do-yosys-canonicalize do-yosys
	cp -p $(TOP_RESULTS)/1_2_yosys.v $@

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_LAYOUT_FLOW) do-1_synth do-floorplan

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_LAYOUT_FLOW) do-place

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(TOP_LAYOUT_FLOW) do-cts

top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha
	$(TOP_LAYOUT_FLOW) do-grt

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha
	$(TOP_LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha
	$(TOP_LAYOUT_FLOW) do-finish do-gds

# the last setup, hold and slew misses are mended on the routed database by flow/top/eco.tcl in two
# rounds, whose reports and GDS come from the flow's final steps: eco1 on the routed base, and eco2 on
# eco1 with the parasitics extracted from it, since eco1's new nets had none while it repaired; eco3
# (flow/top/port_skew.tcl) then gives early port registers a clock buffer of their own, and eco4
# (flow/top/port_hold.tcl) gives input paths delay cells where hold, read against sign-off's reference
# pin at each corner, is under its margin; eco4 is the signed-off database
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/xcor_top/eco4

define top_eco_round
$(eval $(call top_stamp,$(2),$(TOP_WORK)/results/asap7/xcor_top/$(1)/6_final.gds flow/top/eco.tcl,none))

$(TOP_WORK)/results/asap7/xcor_top/$(2)/6_final.gds: $(TOP_STAMPS)/$(2).sha
	mkdir -p $$(@D)
	$(TOP_LAYOUT_FLOW) FLOW_VARIANT=$(2) ECO_SOURCE=$(1) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $$(@D)/6_1_fill.sdc $$(@D)/6_final.sdc
	$(TOP_LAYOUT_FLOW) FLOW_VARIANT=$(2) do-6_report do-gds
endef

$(eval $(call top_eco_round,base,eco1))
$(eval $(call top_eco_round,eco1,eco2))

$(eval $(call top_stamp,eco3,$(TOP_WORK)/results/asap7/xcor_top/eco2/6_final.gds flow/top/port_skew.tcl,none))

$(TOP_WORK)/results/asap7/xcor_top/eco3/6_final.gds: $(TOP_STAMPS)/eco3.sha
	mkdir -p $(@D)
	$(TOP_LAYOUT_FLOW) FLOW_VARIANT=eco3 ECO_SOURCE=eco2 run RUN_SCRIPT=$(CURDIR)/flow/top/port_skew.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(TOP_LAYOUT_FLOW) FLOW_VARIANT=eco3 do-6_report do-gds

$(eval $(call top_stamp,eco4,$(TOP_WORK)/results/asap7/xcor_top/eco3/6_final.gds flow/top/port_hold.tcl,none))

$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco4.sha
	mkdir -p $(@D)
	$(TOP_LAYOUT_FLOW) FLOW_VARIANT=eco4 ECO_SOURCE=eco3 run RUN_SCRIPT=$(CURDIR)/flow/top/port_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	$(TOP_LAYOUT_FLOW) FLOW_VARIANT=eco4 do-6_report do-gds

.PHONY: top-eco
top-eco: $(TOP_FINAL_RESULTS)/6_final.gds

.PHONY: store-power

# power by instance of the result store, the solver and the top at TT, on the synthesized netlist over one
# solve of the workload; a measurement without clock tree or parasitics
store-power:
	bash flow/top/workload_vcd.sh . $(TOP_RESULTS)/1_2_yosys.v
	bash flow/top/store_power.sh . build/power/sim/workload.vcd
