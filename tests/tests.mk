.PHONY: ci model-test cases unit-test four-state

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

.PHONY: scan-tile scan-top

# the top's run takes each tile's chain length and polarity from the tile's passing run
scan-tile:
	bash tests/scan/run.sh tile $(TILE_RESULTS)/6_final.odb

scan-top: scan-tile
	bash tests/scan/run.sh top $(TOP_FINAL_RESULTS)/6_final.odb

.PHONY: check-tests

# the top's floorplan check and the flat timing script, each shown to fail on bad inputs
check-tests:
	bash tests/checks/run_top.sh
	bash tests/checks/run_flat.sh
	bash tests/checks/run_view.sh
