FLAT_WORK ?= $(CURDIR)/build/flat
FLAT_TOP_RUN ?= $(CURDIR)/build/signoff/xcor_top
FLAT_TILE_RUN ?= $(CURDIR)/build/signoff/xcor_tile
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RUN)/layout/final.v

# % stands for the corner
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/%.spef
FLAT_TILE_SPEF ?= $(FLAT_TILE_RUN)/parasitics/%.spef
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func
FLAT_STA := sta -no_init -no_splash -threads 2 -exit

# least slack of release 1.1, in ps
FLAT_SETUP_TARGET_PS ?= 10
FLAT_HOLD_TARGET_PS ?= 5

.PHONY: flat-timing

# one session a corner, because with several corners loaded the clock latencies of the corners mix
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_WORK)/$${mode}_$${corner}.log; \
	    echo "flat timing, $$mode at $$corner: $$log"; \
	    TOP_NETLIST="$(FLAT_TOP_NETLIST)" TILE_NETLIST="$(FLAT_TILE_NETLIST)" \
	    TOP_SPEF="$(subst %,$$corner,$(FLAT_TOP_SPEF))" TILE_SPEF="$(subst %,$$corner,$(FLAT_TILE_SPEF))" \
	    TOP_REFERENCE_SDC="$(FLAT_TOP_RUN)/timing/$$mode/$$corner/effective.sdc" \
	    CORNER=$$corner MODE=$$mode FLOW_HOME="$(FLOW_HOME)" \
	    SETUP_TARGET_PS=$(FLAT_SETUP_TARGET_PS) HOLD_TARGET_PS=$(FLAT_HOLD_TARGET_PS) \
	      $(FLAT_STA) flow/flat_timing.tcl >$$log 2>&1 || status=1; \
	    grep -E '^(annotated nets|setup WNS|hold WNS)' $$log; \
	    sed -n '/^session:/,$$p' $$log; \
	    grep -q '^FLAT ' $$log || tail -n 5 $$log; \
	  done; \
	done; \
	exit $$status
