.PHONY: ci model-test cases unit-test four-state reset-test

# the README's test command
ci:
	bash tests/ci.sh

model-test:
	python3 -m unittest discover -s model -v

# the scenario files are written by the model and committed with it
cases:
	python3 model/make_cases.py tests/cases
	python3 tests/unit/make_solver_case.py

unit-test:
	bash tests/unit/run_solver.sh
	bash tests/unit/run_vis_acc.sh

four-state:
	bash tests/xstate/run.sh

# rst_n in a gain sequence at the top's ports, on the RTL and on faults it must show
reset-test:
	bash tests/reset/run.sh

.PHONY: scan-tile scan-top

# the top's run takes each tile's chain length and polarity from the tile's passing run
scan-tile:
	bash tests/scan/run.sh tile $(TILE_RESULTS)/6_final.odb

scan-top: scan-tile
	bash tests/scan/run.sh top $(TOP_FINAL_RESULTS)/6_final.odb

.PHONY: check-tests

# the top's floorplan check, the flat timing script and the model checks, each shown to fail on bad inputs
# the top's model check needs the FF model and the writer's uncorrected one, so they are made here, since
# sign-off runs check-tests ahead of make views
check-tests: $(TOP_VIEW_DIR)/xcor_top_ff.lib
	bash tests/checks/run_top.sh
	bash tests/checks/run_flat.sh
	bash tests/checks/run_view.sh
	VIEW_LIB=$(TOP_VIEW_DIR)/xcor_top_ff.lib RAW_LIB=$(TOP_VIEW_LOGS)/xcor_top_ff.raw.lib \
	  TILE_LIB=$(TILE_VIEW_DIR)/xcor_tile_ff.lib TOP_NETLIST=$(TOP_VIEW_CHECK_RUN)/layout/final.v \
	  TOP_SPEF=$(TOP_VIEW_CHECK_RUN)/parasitics/FF.spef bash tests/checks/run_top_view.sh
