# ALARM LATENCY ON THE FINAL NETLISTS
# Zero-delay Icarus run of the top's final netlist joined with the partition's, which the four copies share, on
# cell models read from the kit's Liberty.
FLOW_HOME ?= /opt/orfs/flow
ALARM_GATES_DIR := $(BUILD)/alarm_gates
ALARM_GATES_TOP ?= $(BUILD)/signoff/motion_stats/layout/final.v
ALARM_GATES_PARTITION ?= $(BUILD)/signoff/sad_partition/layout/final.v
ALARM_GATES_HELD_COPY ?= 3
ALARM_GATES_TIMEOUT := 600
ALARM_GATES_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
ALARM_GATES_MODELS := models/ICGx2_ASAP7_75t_R.sv models/fakeram7_256x256.v models/fakeregfile_128x64.v \
  tb/ms_sensor_env.sv $(ALARM_GATES_DIR)/droop_temp_sensor.sv

.PHONY: alarm-latency-gates alarm-latency-gates-bad

$(ALARM_GATES_DIR)/cells.v: $(ALARM_GATES_CELL_LIBS)
	@[ -n "$^" ] || { echo "alarm-latency-gates: no cell Liberty under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Icarus 13 cannot assign a package variable, so the copy reads the droop level from the bench and no longer
# records the threshold that it saw.
$(ALARM_GATES_DIR)/droop_temp_sensor.sv: models/droop_temp_sensor.sv
	mkdir -p $(@D)
	sed -e 's/ms_sensor_env::droop_code/alarm_gates_tb.droop_code/' -e '/ms_sensor_env::threshold_seen/d' $< > $@
	grep -q 'alarm_gates_tb.droop_code' $@
	! grep -q 'threshold_seen' $@

# $(1) run folder, $(2) extra plusargs. The bench is compiled again on every run, because the netlists are
# given by name and may change without a newer time stamp.
define alarm_gates_run
mkdir -p $(1); \
for netlist in $(ALARM_GATES_TOP) $(ALARM_GATES_PARTITION); do \
  [ -f $$netlist ] || { echo "alarm-latency-gates: no netlist $$netlist"; exit 1; }; \
done; \
echo "alarm-latency-gates: $(ALARM_GATES_TOP) with $(ALARM_GATES_PARTITION)"; \
start=$$(date +%s); \
$(PYTHON) tests/alarm_gates/array_probes.py --top $(ALARM_GATES_TOP) --partition $(ALARM_GATES_PARTITION) \
  --copies 4 --output $(1)/array_probes.svh || exit 1; \
rm -f $(1)/alarm_gates.vvp; \
iverilog -g2012 -s alarm_gates_tb -I$(1) -o $(1)/alarm_gates.vvp tests/alarm_gates/alarm_gates_tb.sv \
  $(ALARM_GATES_DIR)/cells.v $(ALARM_GATES_MODELS) $(ALARM_GATES_PARTITION) $(ALARM_GATES_TOP) \
  > $(1)/compile.log 2>&1; \
[ -s $(1)/alarm_gates.vvp ] || \
  { tail -n 20 $(1)/compile.log; echo "alarm-latency-gates: the bench did not compile"; exit 1; }; \
compiled=$$(date +%s); \
rc=0; timeout $(ALARM_GATES_TIMEOUT) vvp -n $(1)/alarm_gates.vvp $(2) > $(1)/alarm_gates.log 2>&1 || rc=$$?; \
finished=$$(date +%s); \
grep -v -e '\$$finish called' $(1)/alarm_gates.log; \
[ $$rc -ne 124 ] || echo "time-out after $(ALARM_GATES_TIMEOUT) s"; \
echo "compile $$((compiled - start)) s, run $$((finished - compiled)) s"; \
if [ $$rc -eq 0 ] && grep -v -e '\$$finish called' $(1)/alarm_gates.log | tail -n 1 | grep -qx 'ALARM GATES PASS' && \
   ! grep -q 'FAIL' $(1)/alarm_gates.log; then verdict=PASS; else verdict=FAIL; fi
endef

alarm-latency-gates: $(ALARM_GATES_DIR)/cells.v $(ALARM_GATES_DIR)/droop_temp_sensor.sv
	@$(call alarm_gates_run,$(ALARM_GATES_DIR)/good,); \
	echo "alarm-latency-gates $$verdict ($(ALARM_GATES_DIR)/good/alarm_gates.log)"; \
	[ $$verdict = PASS ]

# The same netlists with the clock gate enable of one copy forced on, so that copy never stops
alarm-latency-gates-bad: $(ALARM_GATES_DIR)/cells.v $(ALARM_GATES_DIR)/droop_temp_sensor.sv
	@$(call alarm_gates_run,$(ALARM_GATES_DIR)/held_gate,+hold_gate_enable=$(ALARM_GATES_HELD_COPY)); \
	if [ $$verdict = PASS ]; then echo "alarm-latency-gates-bad: a copy that never stops passed"; exit 1; fi; \
	grep -q '^u_sad$(ALARM_GATES_HELD_COPY): .* FAIL$$' $(ALARM_GATES_DIR)/held_gate/alarm_gates.log && \
	[ $$(grep -c '^u_sad[0-9]: .* FAIL$$' $(ALARM_GATES_DIR)/held_gate/alarm_gates.log) -eq 1 ] || \
	  { echo "alarm-latency-gates-bad: failed for another reason"; exit 1; }; \
	echo "alarm-latency-gates-bad: the held gate of u_sad$(ALARM_GATES_HELD_COPY) was caught"
