# the top starts from the placed tile and moves to 6_final once the tile is routed
# unless a stage is named, the views keep the one that their stamp names, since the top's stages depend
# on the views and a fixed default would remake them from 3_place after they were made from 6_final
ifeq ($(origin TILE_VIEW_STAGE),undefined)
TILE_VIEW_STAGE := $(or $(shell sed -n 's|.*/\([^/]*\)\.odb$$|\1|p' $(TILE_STAMPS)/views.sha 2>/dev/null),3_place)
endif
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_FLOW = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl \
	TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) TILE_VIEWS=$(TILE_VIEWS)

$(eval $(call tile_stamp,views,$(TILE_VIEW_STAGE),flow/tile/views.tcl flow/tile/xcor_tile.sdc,none))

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
