# TIMING EXCEPTION CHECKS
EXCEPTIONS_DIR := $(BUILD)/exceptions
EXCEPTIONS_CHECKS := tests/exceptions/exception_checks.sv
EXCEPTIONS_RTL := rtl/ms_pkg.sv $(filter-out rtl/ms_pkg.sv rtl/droop_temp_sensor.sv,$(sort $(wildcard rtl/*.sv)))
EXCEPTIONS_MODELS := tb/ms_sensor_env.sv $(sort $(wildcard models/*.v)) models/droop_temp_sensor.sv \
  models/ICGx2_ASAP7_75t_R.sv
EXCEPTIONS_RUNS := workload backpressure reset_core reset_ahb alarm alarm_reset malformed frame_change ahb_traffic ties \
  reset_ahb_events status_events
EXCEPTIONS_NAMES := core_reset_synchronized temp_code_settled crossing_word_settled
EXCEPTIONS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module motion_stats_tb
EXCEPTIONS_OPTIONS := +verilator+rand+reset+2 +verilator+seed+2 +period_ns=0.8889
EXCEPTIONS_YOSYS_RTL := rtl/ms_pkg.sv $(filter-out rtl/ms_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  models/fakeram7_256x256.v models/fakeregfile_128x64.v models/ICGx2_ASAP7_75t_R.sv

.PHONY: exceptions exceptions-bad

# $(1) source folder, $(2) build folder; the bench and the bound checks are always the committed ones
define exceptions_build
mkdir -p $(2); \
$(EXCEPTIONS_VERILATOR) --Mdir $(2)/obj $(foreach file,$(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS),$(1)/$(file)) \
  tb/motion_stats_tb.sv $(EXCEPTIONS_CHECKS) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

# $(1) build folder, $(2) bench run; a run passes on BENCH PASS as its last line and no failed assertion
define exceptions_run
$(1)/obj/Vmotion_stats_tb +test=$(2) $(EXCEPTIONS_OPTIONS) > $(1)/$(2).log 2>&1; \
if grep -v -e '^- ' -e '^EXCEPTION CHECK ' $(1)/$(2).log | tail -n 1 | grep -qx 'BENCH PASS' && \
   ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1)/$(2).log; then verdict=PASS; else verdict=FAIL; fi
endef

# BUILDS
$(EXCEPTIONS_DIR)/good/obj/Vmotion_stats_tb: $(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS) tb/motion_stats_tb.sv $(EXCEPTIONS_CHECKS)
	@$(call exceptions_build,.,$(EXCEPTIONS_DIR)/good)

# Bad copies, one per check: a one-flop reset synchronizer, a sensor model whose code moves with its valid toggle,
# and a crossing sender that reloads its word on every edge.
$(EXCEPTIONS_DIR)/bad_reset/src/.done: $(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS)
	rm -rf $(@D); mkdir -p $(@D)
	tar cf - $(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS) | tar xf - -C $(@D)
	sed -i 's/rst_n_out <= meta;/rst_n_out <= rst_n_in;/' $(@D)/rtl/ms_reset_sync.sv
	grep -q 'rst_n_out <= rst_n_in;' $(@D)/rtl/ms_reset_sync.sv
	touch $@

$(EXCEPTIONS_DIR)/bad_sensor/src/.done: $(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS)
	rm -rf $(@D); mkdir -p $(@D)
	tar cf - $(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS) | tar xf - -C $(@D)
	sed -i -e 's/#490ns;/#500ns;/' -e 's/#10ns;/#0ns;/' $(@D)/models/droop_temp_sensor.sv
	grep -q '#0ns;' $(@D)/models/droop_temp_sensor.sv
	touch $@

$(EXCEPTIONS_DIR)/bad_crossing/src/.done: $(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS)
	rm -rf $(@D); mkdir -p $(@D)
	tar cf - $(EXCEPTIONS_RTL) $(EXCEPTIONS_MODELS) | tar xf - -C $(@D)
	sed -i 's/if (load) word <= word_in;/word <= word_in;/' $(@D)/rtl/ms_cross_send.sv
	grep -q '^ *word <= word_in;' $(@D)/rtl/ms_cross_send.sv
	touch $@

$(EXCEPTIONS_DIR)/bad_shift_gate/src/.done: $(EXCEPTIONS_YOSYS_RTL)
	rm -rf $(@D); mkdir -p $(@D)
	tar cf - $(EXCEPTIONS_YOSYS_RTL) | tar xf - -C $(@D)
	sed -i 's/(sensor_temp_valid & ~scan_mode)/(sensor_temp_valid)/' $(@D)/rtl/motion_stats.sv
	grep -q '(sensor_temp_valid)' $(@D)/rtl/motion_stats.sv
	touch $@

$(EXCEPTIONS_DIR)/bad_%/obj/Vmotion_stats_tb: $(EXCEPTIONS_DIR)/bad_%/src/.done tb/motion_stats_tb.sv $(EXCEPTIONS_CHECKS)
	@$(call exceptions_build,$(EXCEPTIONS_DIR)/bad_$*/src,$(EXCEPTIONS_DIR)/bad_$*)

# SHIFT MODE SENSOR GATE
# A proof on the RTL that scan_mode holds the toggle synchronizer's input at 0, with the partitions, the SRAMs and
# the sensor as black boxes. $(1) source folder, $(2) log.
define exceptions_prove_gate
mkdir -p $(dir $(2)); \
TMPDIR=/tmp yosys -q -l $(2) -p "read_slang --ignore-assertions --empty-blackboxes --blackboxed-module sad_partition \
  --blackboxed-module fakeram7_256x256 --blackboxed-module fakeregfile_128x64 \
  $(foreach file,$(EXCEPTIONS_YOSYS_RTL),$(1)/$(file)) --top motion_stats; \
  script tests/exceptions/shift_sensor_gate.ys" > /dev/null 2>&1; \
if [ $$? -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' $(2); then verdict=PASS; else verdict=FAIL; fi
endef

# RUNS
exceptions: $(EXCEPTIONS_DIR)/good/obj/Vmotion_stats_tb
	@failed=""; \
	for run in $(EXCEPTIONS_RUNS); do \
	  $(call exceptions_run,$(EXCEPTIONS_DIR)/good,$$run); \
	  printf '%-14s %s  %s\n' $$run $$verdict $(EXCEPTIONS_DIR)/good/$$run.log; \
	  [ $$verdict = PASS ] || failed="$$failed $$run"; \
	done; \
	for name in $(EXCEPTIONS_NAMES); do \
	  count=$$(cat $(EXCEPTIONS_DIR)/good/*.log | awk -v name=$$name '$$1 == "EXCEPTION" && $$3 == name { sum += $$5 } END { print sum + 0 }'); \
	  printf '%-24s %s triggers over all runs\n' $$name $$count; \
	  [ $$count -gt 0 ] || failed="$$failed $$name"; \
	done; \
	$(call exceptions_prove_gate,.,$(EXCEPTIONS_DIR)/good/shift_sensor_gate.log); \
	printf '%-24s %s  %s\n' temp_valid_held_in_test $$verdict $(EXCEPTIONS_DIR)/good/shift_sensor_gate.log; \
	[ $$verdict = PASS ] || failed="$$failed temp_valid_held_in_test"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Each bad copy must fail, and on its own check.
exceptions-bad: $(foreach bad,reset sensor crossing,$(EXCEPTIONS_DIR)/bad_$(bad)/obj/Vmotion_stats_tb) \
  $(EXCEPTIONS_DIR)/bad_shift_gate/src/.done
	@missed=""; \
	for case in reset:reset_core:core_reset_synchronized sensor:reset_ahb:temp_code_settled \
	            crossing:ahb_traffic:crossing_word_settled; do \
	  IFS=: read bad run name <<< "$$case"; \
	  $(call exceptions_run,$(EXCEPTIONS_DIR)/bad_$$bad,$$run); \
	  if [ $$verdict = FAIL ] && grep -q "Assertion failed in .*\.$$name" $(EXCEPTIONS_DIR)/bad_$$bad/$$run.log; then \
	    echo "bad_$$bad: $$name caught it ($(EXCEPTIONS_DIR)/bad_$$bad/$$run.log)"; \
	  else \
	    echo "bad_$$bad: $$name did not fire ($$verdict)"; missed="$$missed $$name"; \
	  fi; \
	done; \
	$(call exceptions_prove_gate,$(EXCEPTIONS_DIR)/bad_shift_gate/src,$(EXCEPTIONS_DIR)/bad_shift_gate/shift_sensor_gate.log); \
	if [ $$verdict = FAIL ] && grep -q 'SAT proof finished - model found: FAIL' $(EXCEPTIONS_DIR)/bad_shift_gate/shift_sensor_gate.log; then \
	  echo "bad_shift_gate: temp_valid_held_in_test found the open gate"; \
	else \
	  echo "bad_shift_gate: temp_valid_held_in_test did not fail"; missed="$$missed temp_valid_held_in_test"; \
	fi; \
	if [ -n "$$missed" ]; then echo "missed:$$missed"; exit 1; fi
