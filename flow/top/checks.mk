# floor plan and layer targets of the top, held by flow/top/check_top.tcl
TOP_CHECKS = TILE_COLUMNS=6 SRAM_COUNT=6 CHANNEL_LIMIT=12 MAX_ROUTING_LAYER=M7 SUPPLY_LAYERS="M8 M9" \
	BAND_LAYER=M6 BAND_FRACTION=0.3333 TILE_MAX_LAYER=M6 SLVT_LIMIT=25

.PHONY: top-checks
top-checks: CHECK_ODB ?= $(TOP_FINAL_RESULTS)/6_final.odb
top-checks:
	CHECK_ODB=$(CHECK_ODB) FLOW_CONFIG=$(TOP_CONFIG) $(TOP_CHECKS) $(OPENROAD) flow/top/check_top.tcl
