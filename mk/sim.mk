# SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_RTL := rtl/ms_pkg.sv $(filter-out rtl/ms_pkg.sv rtl/droop_temp_sensor.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := tb/ms_sensor_env.sv $(sort $(wildcard models/*.v)) models/droop_temp_sensor.sv models/ICGx2_ASAP7_75t_R.sv
SIM_RUNS := workload backpressure reset_core reset_ahb alarm alarm_reset malformed frame_change ahb_traffic ties \
  reset_ahb_events status_events
SIM_PERIOD := 0.8889
SIM_SEED ?= 2
SIM_RANDOM_RESET ?= 2
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD
SIM_OPTIONS := +verilator+rand+reset+$(SIM_RANDOM_RESET) +verilator+seed+$(SIM_SEED)

.PHONY: sim sim-c13 sim-c16 sim-c20 alarm-stop

# The verdict follows the bench rules: the last line before the simulator's own report is BENCH PASS,
# and no line reports a failure.
define sim_run
mkdir -p $(dir $(2)); \
start=$$(date +%s%N); \
$(1) $(3) $(SIM_OPTIONS) +period_ns=$(SIM_PERIOD) > $(2) 2>&1; \
milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
if grep -v '^- ' $(2) | tail -n 1 | grep -qx 'BENCH PASS' && \
   ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(2); then verdict=PASS; else verdict=FAIL; fi; \
grep '^FIGURE ' $(2) || true; \
printf '%-14s %s %6d ms  %s\n' "$(4)" $$verdict $$milliseconds $(2); \
total=$$((total + milliseconds)); \
[ $$verdict = PASS ] || failed="$$failed $(4)"
endef

define sim_verdict
echo "total $$total ms"; \
if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

# BUILDS
$(SIM_DIR)/obj/Vmotion_stats_tb: $(SIM_RTL) $(SIM_MODELS) tb/motion_stats_tb.sv
	mkdir -p $(@D)
	verilator $(SIM_FLAGS) --Mdir $(@D) --top-module motion_stats_tb $(SIM_RTL) $(SIM_MODELS) tb/motion_stats_tb.sv

$(SIM_DIR)/c%/obj/Vmotion_stats_tb: $(SIM_RTL) $(SIM_MODELS) tb/motion_stats_tb.sv
	mkdir -p $(@D)
	verilator $(SIM_FLAGS) -DMS_SAD_COLUMNS=$* --Mdir $(@D) --top-module motion_stats_tb $(SIM_RTL) $(SIM_MODELS) tb/motion_stats_tb.sv

$(SIM_DIR)/alarm_stop/obj/Valarm_stop_tb: $(SIM_RTL) $(SIM_MODELS) tests/alarm_stop_tb.sv
	mkdir -p $(@D)
	verilator $(SIM_FLAGS) --Mdir $(@D) --top-module alarm_stop_tb $(SIM_RTL) $(SIM_MODELS) tests/alarm_stop_tb.sv

# RUNS
sim: $(SIM_DIR)/obj/Vmotion_stats_tb
	@total=0; failed=""; \
	for run in $(SIM_RUNS); do \
	  $(call sim_run,$<,$(SIM_DIR)/$$run.log,+test=$$run,$$run); \
	done; \
	$(sim_verdict)

sim-c13 sim-c16 sim-c20: sim-c%: $(SIM_DIR)/c%/obj/Vmotion_stats_tb
	@total=0; failed=""; \
	$(call sim_run,$<,$(SIM_DIR)/c$*/workload.log,+test=workload +block_rows=2,workload-c$*); \
	$(sim_verdict)

alarm-stop: $(SIM_DIR)/alarm_stop/obj/Valarm_stop_tb
	@total=0; failed=""; \
	$(call sim_run,$<,$(SIM_DIR)/alarm_stop/alarm_stop.log,,alarm_stop); \
	$(sim_verdict)

# PARTITION UNIT BENCH
UNIT_SOURCES := rtl/ms_pkg.sv rtl/ms_regfile_128x64.sv rtl/ms_clock_gate.sv models/fakeregfile_128x64.v \
  models/ICGx2_ASAP7_75t_R.sv $(sort $(wildcard rtl/sad_*.sv)) tests/unit/sad_partition_unit_tb.sv
UNIT_SIZES := 12 13 16 20

.PHONY: unit-sim

$(SIM_DIR)/unit_c%/obj/Vsad_partition_unit_tb: $(UNIT_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DMS_SAD_COLUMNS=$* \
	  --top-module sad_partition_unit_tb --Mdir $(@D) $(UNIT_SOURCES)

unit-sim: $(foreach size,$(UNIT_SIZES),$(SIM_DIR)/unit_c$(size)/obj/Vsad_partition_unit_tb)
	@failed=""; \
	for size in $(UNIT_SIZES); do \
	  for partition in 0 3; do \
	    log=$(SIM_DIR)/unit_c$$size/p$$partition.log; \
	    $(SIM_DIR)/unit_c$$size/obj/Vsad_partition_unit_tb +partition=$$partition > $$log 2>&1; \
	    if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "C=$$size p=$$partition PASS"; \
	    else echo "C=$$size p=$$partition FAIL $$log"; failed="$$failed $$size/$$partition"; fi; \
	  done; \
	done; \
	[ -z "$$failed" ]
