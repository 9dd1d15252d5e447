# the top starts from the placed tile and moves to 6_final once the tile is routed
# unless a stage is named, the views keep the one that their stamp names, since the top's stages depend
# on the views and a fixed default would remake them from 3_place after they were made from 6_final
ifeq ($(origin TILE_VIEW_STAGE),undefined)
TILE_VIEW_STAGE := $(or $(shell sed -n 's|.*/\([^/]*\)\.odb$$|\1|p' $(TILE_STAMPS)/views.sha 2>/dev/null),3_place)
endif
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_FLOW = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl \
	TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) TILE_VIEWS=$(TILE_VIEWS)

$(eval $(call tile_stamp,views,$(TILE_VIEW_STAGE),flow/tile/views.tcl flow/tile/view_slews.tcl flow/tile/xcor_tile.sdc,none))

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/xcor_tile.lef $(TILE_VIEWS)/xcor_tile_ss.lib $(TILE_VIEWS)/xcor_tile_tt.lib \
	$(TILE_VIEWS)/xcor_tile_ff.lib

$(TILE_VIEWS)/xcor_tile.lef: $(TILE_STAMPS)/views.sha
	$(TILE_VIEW_FLOW) TILE_VIEW=lef RUN_LOG_NAME_STEM=views_lef
	test -f $@

# each corner in a session of its own; sign-off also reads a typical view
$(TILE_VIEWS)/xcor_tile_%.lib: $(TILE_STAMPS)/views.sha
	$(TILE_VIEW_FLOW) TILE_VIEW=$* RUN_LOG_NAME_STEM=views_$*
	test -f $@

# the SS and FF views against the signed-off netlist and its SPEF of the same corner, port by port
VIEW_CHECK_RUN ?= $(CURDIR)/build/signoff/xcor_tile
VIEW_CHECK_WORK := $(TILE_WORK)/view_check

.PHONY: tile-view-check
tile-view-check:
	@mkdir -p $(VIEW_CHECK_WORK)
	@status=0; \
	for corner in ss ff; do \
	  log=$(VIEW_CHECK_WORK)/$$corner.log; \
	  CORNER=$$corner TILE_NETLIST=$(VIEW_CHECK_RUN)/layout/final.v \
	    TILE_SPEF=$(VIEW_CHECK_RUN)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    VIEW_LIB=$(TILE_VIEWS)/xcor_tile_$$corner.lib VIEW_CHECK_WORK=$(VIEW_CHECK_WORK) FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -threads 2 -exit flow/tile/view_check.tcl >$$log 2>&1 || status=1; \
	  grep -E '^(view check at|compared|VIEW CHECK)' $$log || tail -n 5 $$log; \
	done; \
	exit $$status
