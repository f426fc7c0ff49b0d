# FLAT TIMING
FLOW_HOME ?= /opt/orfs/flow
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_THREADS := 2
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/motion_stats/layout/final.v
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/motion_stats/parasitics
FLAT_PARTITION_NETLIST ?= $(BUILD)/signoff/sad_partition/layout/final.v
FLAT_PARTITION_PARASITICS ?= $(BUILD)/signoff/sad_partition/parasitics
FLAT_CLOCKS ?= propagated

.PHONY: flat-timing flat-timing-bad

# $(1) mode, $(2) corner, $(3) log, $(4) extra environment. FLAT_TOP_PARASITICS=none and FLAT_CLOCKS=ideal give a
# development run on a placed top, and FLAT_KIT_CLOCK_GATES=1 one on the kit's clock gate views; neither passes.
define flat_run
top_spef=$(FLAT_TOP_PARASITICS)/$(2).spef; [ "$(FLAT_TOP_PARASITICS)" != none ] || top_spef=none; \
FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_WORK=$(FLAT_DIR) FLAT_CLOCKS=$(FLAT_CLOCKS) \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$top_spef \
FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(2).spef $(4) \
  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(3) 2>&1; \
status=$$?; \
grep -E '^(FIGURE|CHECK FAILED|flat timing)' $(3); \
grep -qx "flat timing $(1)/$(2): PASS" $(3) && [ $$status -eq 0 ]
endef

# One session for each mode and corner, so that the fast corner never reads a slow view
flat-timing:
	@mkdir -p $(FLAT_DIR); \
	failed=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call flat_run,$$mode,$$corner,$(FLAT_DIR)/$${mode}_$${corner}.log,) || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	echo "flat-timing: reports for the hand-off in $(FLAT_DIR)/MODE_CORNER_timing.txt"; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed at$$failed"; exit 1; fi; \
	echo "flat-timing: passed in every mode and corner"

# Two broken inputs, each of which must fail for its own reason: the partition's parasitics read into three
# copies, as if the path of u_sad2 had been left out (the copy without wires times faster than the others, so only
# the annotation check can catch it), and the kit's clock gate views read as they are, through which no rising edge
# leaves a gate held open in shift.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad; \
	log=$(FLAT_DIR)/bad/func_SS.log; \
	if $(call flat_run,func,SS,$$log,FLAT_WORK=$(FLAT_DIR)/bad FLAT_SPEF_INSTANCES="u_sad0 u_sad1 u_sad3"); then \
	  echo "flat-timing-bad: the copy without parasitics passed"; exit 1; fi; \
	grep -q '^CHECK FAILED: func/SS u_sad2 is not fully annotated' $$log || \
	  { echo "flat-timing-bad: the copy without parasitics failed for another reason"; exit 1; }; \
	echo "flat-timing-bad: the copy u_sad2 without parasitics was caught"; \
	log=$(FLAT_DIR)/bad/shift_SS.log; \
	if $(call flat_run,shift,SS,$$log,FLAT_WORK=$(FLAT_DIR)/bad FLAT_KIT_CLOCK_GATES=1); then \
	  echo "flat-timing-bad: the kit's clock gate views passed"; exit 1; fi; \
	grep -q '^CHECK FAILED: shift/SS the clock does not pass the array gate of u_sad0' $$log || \
	  { echo "flat-timing-bad: the kit's clock gate views failed for another reason"; exit 1; }; \
	echo "flat-timing-bad: the array clocks stopped at the kit's clock gates were caught"
