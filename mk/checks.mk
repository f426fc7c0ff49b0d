# OWN CHECKS
FLOW_HOME ?= /opt/orfs/flow
CHECK_THREADS := 3
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESULTS_OF = $(BUILD)/flow/$(1)/results/asap7/$(1)/base

# Newest database from detailed placement on, unless one is given on the command line
placed_odb = $$(ls -t $(call RESULTS_OF,$(1))/[3-6]_*.odb 2>/dev/null | grep -v -e '/3_[1234]_' | head -n 1)

.PHONY: xcheck xcheck-bad check-targets check-targets-bad

# FOUR-STATE RUN
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_TIMEOUT := 60
XCHECK_RTL := rtl/ms_pkg.sv $(filter-out rtl/ms_pkg.sv rtl/droop_temp_sensor.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_MODELS := tb/ms_sensor_env.sv $(sort $(wildcard models/*.v)) models/droop_temp_sensor.sv \
  models/ICGx2_ASAP7_75t_R.sv

# Icarus 13 cannot parse a sequence delay (##) in a concurrent assertion, nor a package variable as the target of
# an assignment. The copies under build/ drop single-line assertions, which Icarus would not run anyway, and the
# sensor model's write of the bench variable threshold_seen. Files without a timescale get Verilator's 1ns/1ps.
$(XCHECK_DIR)/sources.f: $(XCHECK_RTL) $(XCHECK_MODELS)
	rm -rf $(XCHECK_DIR)/src
	mkdir -p $(XCHECK_DIR)/src
	echo '+timescale+1ns/1ps' > $@
	for file in $(XCHECK_RTL) $(XCHECK_MODELS); do \
	  copy=$(XCHECK_DIR)/src/$$(basename $$file); \
	  sed -e '/^\s*assert property .*;\s*$$/d' -e '/^\s*ms_sensor_env::[a-z_]* <= /d' $$file > $$copy; \
	  diff $$file $$copy | sed -n "s|^< *|removed from $$file: |p"; \
	  echo $$copy >> $@; \
	done

$(XCHECK_DIR)/%/xcheck.vvp: $(XCHECK_DIR)/sources.f $(XCHECK_DIR)/%/motion_stats_xcheck_tb.sv
	rm -f $@
	iverilog -g2012 -gno-assertions -c $< -s motion_stats_xcheck_tb -o $@ $(XCHECK_DIR)/$*/motion_stats_xcheck_tb.sv \
	  2>&1 | grep -v -e 'constant selects in always_\* processes' -e 'timescale' || true
	test -s $@

$(XCHECK_DIR)/good/motion_stats_xcheck_tb.sv: tests/xcheck/motion_stats_xcheck_tb.sv
	mkdir -p $(@D)
	cp $< $@

# A bench copy that releases rst_n before the first clock edge, so the core never sees its reset.
$(XCHECK_DIR)/bad/motion_stats_xcheck_tb.sv: tests/xcheck/motion_stats_xcheck_tb.sv
	mkdir -p $(@D)
	sed 's/localparam int RESET_CYCLES = 8;/localparam int RESET_CYCLES = 0;/' $< > $@
	grep -q 'RESET_CYCLES = 0;' $@

# The verdict is the bench's last line, and a time-out or crash leaves none.
define xcheck_run
rc=0; timeout $(XCHECK_TIMEOUT) vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1 || rc=$$?; \
grep -e '^FAIL' -e 'unknown at' -e '^clk edges' $(1)/xcheck.log | head -n 20; \
[ $$rc -ne 124 ] || echo "time-out after $(XCHECK_TIMEOUT) s"; \
if [ $$rc -eq 0 ] && grep -v -e '\$$finish' $(1)/xcheck.log | tail -n 1 | grep -qx 'XCHECK PASS' && \
   ! grep -q '^FAIL' $(1)/xcheck.log; then verdict=PASS; else verdict=FAIL; fi
endef

xcheck: $(XCHECK_DIR)/good/xcheck.vvp
	@$(call xcheck_run,$(XCHECK_DIR)/good); \
	echo "xcheck $$verdict ($(XCHECK_DIR)/good/xcheck.log)"; \
	[ $$verdict = PASS ]

xcheck-bad: $(XCHECK_DIR)/bad/xcheck.vvp
	@$(call xcheck_run,$(XCHECK_DIR)/bad); \
	if [ $$verdict = PASS ]; then echo "xcheck-bad: a core that never saw its reset passed"; exit 1; fi; \
	grep -q 'pix_ready is unknown' $(XCHECK_DIR)/bad/xcheck.log || { echo "xcheck-bad: failed for another reason"; exit 1; }; \
	echo "xcheck-bad: the unknown outputs were caught"

# SCAN SHIFT
SCAN_DIR := $(BUILD)/scan_sim
SCAN_TIMEOUT := 600
SCAN_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SCAN_CLOCKS_sad_partition := clk
SCAN_CLOCKS_motion_stats := clk hclk
SCAN_MODELS_sad_partition := models/fakeregfile_128x64.v
SCAN_MODELS_motion_stats := models/fakeram7_256x256.v models/fakeregfile_128x64.v tb/ms_sensor_env.sv \
  models/droop_temp_sensor.sv $(SCAN_DIR)/sad_partition/sad_partition.v $(SCAN_DIR)/sad_partition/clock_gates.v
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb

# Functional cell models from Liberty, which leaves out the clock gates
$(SCAN_DIR)/cells.v: $(SCAN_CELL_LIBS)
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The top's trace goes through the partitions' chains, so their netlists come first.
scan-netlist-motion_stats: scan-netlist-sad_partition

# $(1) level, $(2) output folder, $(3) extra environment
define scan_netlist
odb=$${SCAN_ODB:-$(call placed_odb,$(1))}; \
[ -n "$$odb" ] && [ -f "$$odb" ] || { echo "scan-sim: no placed database of $(1)"; exit 1; }; \
echo "scan-sim: $(1) from $$odb"; \
rm -rf $(2); mkdir -p $(2); \
$(3) SCAN_LEVEL=$(1) SCAN_DIR=$(2) SCAN_ODB=$$odb SCAN_CLOCKS="$(SCAN_CLOCKS_$(1))" \
  openroad -no_init -exit -threads 1 -log $(2)/netlist.log tests/scan/scan_netlist.tcl > /dev/null; \
grep -e '^chain' -e '^flops' -e '^broken' -e 'SCAN FAIL' -e 'ERROR' $(2)/netlist.log; \
grep -q '^scan netlist of' $(2)/netlist.log
endef

define scan_run
$(SCAN_VERILATOR) --Mdir $(2)/obj -I$(2) $(SCAN_DIR)/cells.v $(2)/clock_gates.v $(SCAN_MODELS_$(1)) $(2)/$(1).v \
  $(2)/scan_dut.sv tests/scan/scan_shift_tb.sv > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }; \
rc=0; timeout $(SCAN_TIMEOUT) $(2)/obj/Vscan_shift_tb > $(2)/shift.log 2>&1 || rc=$$?; \
grep -v '^- ' $(2)/shift.log; \
if [ $$rc -eq 0 ] && grep -v '^- ' $(2)/shift.log | tail -n 1 | grep -qx 'SCAN PASS'; then verdict=PASS; else verdict=FAIL; fi
endef

scan-netlist-%:
	@$(call scan_netlist,$*,$(SCAN_DIR)/$*,)

scan-sim-%: scan-netlist-% $(SCAN_DIR)/cells.v
	@$(call scan_run,$*,$(SCAN_DIR)/$*); \
	echo "scan-sim-$* $$verdict ($(SCAN_DIR)/$*/shift.log)"; \
	[ $$verdict = PASS ]

# The same run on a netlist whose chain 0 bypasses one flop, against the lengths traced before the break
scan-sim-bad-%: $(SCAN_DIR)/cells.v
	@$(call scan_netlist,$*,$(SCAN_DIR)/$*_broken,SCAN_BREAK=1); \
	$(call scan_run,$*,$(SCAN_DIR)/$*_broken); \
	if [ $$verdict = PASS ]; then echo "scan-sim-bad-$*: the broken chain passed"; exit 1; fi; \
	grep -q '^chain 0: .* FAIL' $(SCAN_DIR)/$*_broken/shift.log || { echo "scan-sim-bad-$*: failed for another reason"; exit 1; }; \
	echo "scan-sim-bad-$*: the broken chain was caught"

# TARGETS
TARGETS_DIR := $(BUILD)/targets
TARGETS_LIBS_sad_partition := $(SCAN_CELL_LIBS) $(ASAP7_LIBS)/fakeregfile_128x64.lib
TARGETS_LIBS_motion_stats := $(SCAN_CELL_LIBS) $(ASAP7_LIBS)/fakeregfile_128x64.lib \
  $(ASAP7_LIBS)/fakeram7_256x256.lib views/droop_temp_sensor_slow.lib $(BUILD)/flow/sad_partition/abstract/sad_partition_slow.lib

# $(1) level, $(2) placed database, $(3) log, $(4) extra environment
define targets_run
odb=$(2); sdc=$${odb%.odb}.sdc; [ -f "$$sdc" ] || sdc=$(call RESULTS_OF,$(1))/3_place.sdc; \
mkdir -p $(TARGETS_DIR); \
echo "check-targets: $(1) from $${odb:-no placed database}"; \
TARGETS_LEVEL=$(1) TARGETS_ODB=$${odb:-missing} TARGETS_FLOORPLAN=$(call RESULTS_OF,$(1))/2_1_floorplan.odb \
TARGETS_SDC=$$sdc TARGETS_LIBS="$(TARGETS_LIBS_$(1))" TARGETS_PARTITION_FIGURES=$(TARGETS_DIR)/sad_partition_port_insertion.txt \
  FLOW_HOME=$(FLOW_HOME) $(4) \
  openroad -no_init -exit -threads 1 -log $(3) scripts/check_targets.tcl > /dev/null; \
status=$$?; \
grep -E '^$(1) ' $(3); \
grep -q -E '^$(1): [0-9]+ of the targets' $(3) || { echo "$(1): the script stopped early"; status=1; }
endef

check-targets:
	@failed=""; \
	$(call targets_run,sad_partition,$${TARGETS_ODB_sad_partition:-$(call placed_odb,sad_partition)},$(TARGETS_DIR)/sad_partition.log); \
	[ $$status -eq 0 ] || failed="$$failed sad_partition"; \
	$(call targets_run,motion_stats,$${TARGETS_ODB_motion_stats:-$(call placed_odb,motion_stats)},$(TARGETS_DIR)/motion_stats.log); \
	[ $$status -eq 0 ] || failed="$$failed motion_stats"; \
	if [ -n "$$failed" ]; then echo "check-targets: missed or not measured at$$failed"; exit 1; fi

# The partition's placed database with cells swapped to SLVT in memory until the share is over the limit
check-targets-bad:
	@odb=$(call placed_odb,sad_partition); \
	$(call targets_run,sad_partition,$$odb,$(TARGETS_DIR)/slvt_heavy.log,TARGETS_BREAK=slvt); \
	if [ $$status -eq 0 ]; then echo "check-targets-bad: the SLVT-heavy database passed"; exit 1; fi; \
	grep -q -E '^sad_partition +slvt_share .* FAIL' $(TARGETS_DIR)/slvt_heavy.log || { echo "check-targets-bad: the SLVT share was not caught"; exit 1; }; \
	echo "check-targets-bad: the SLVT share was caught"

# SUMMED IR DROP
# The top's drop at each partition's supply pins plus the partition's own, against the 3% that the two levels share.
# Both tables come from signoff's IR runs at the typical corner, whose supply is 0.7 V.
IR_SUM_TOP ?= $(BUILD)/signoff/motion_stats/ir
IR_SUM_PARTITION ?= $(BUILD)/signoff/sad_partition/ir
IR_SUM_PARTITION_REPORT ?= $(BUILD)/signoff/sad_partition/report.json
IR_SUM = $(PYTHON) scripts/ir_sum.py --supply 0.7 --limit 3 --copies 4 --partition-report $(IR_SUM_PARTITION_REPORT)

.PHONY: ir-sum ir-sum-bad

ir-sum:
	$(IR_SUM) --top $(IR_SUM_TOP) --partition $(IR_SUM_PARTITION)

# The partition's VDD table with every voltage 25 mV lower, which must fail
ir-sum-bad:
	@rm -rf $(BUILD)/ir_sum_bad; mkdir -p $(BUILD)/ir_sum_bad; \
	cp $(IR_SUM_PARTITION)/VSS.voltage.csv $(BUILD)/ir_sum_bad/; \
	awk -F, 'BEGIN { OFS = "," } NR > 1 { $$NF = sprintf("%.6f", $$NF - 0.025) } { print }' \
	  $(IR_SUM_PARTITION)/VDD.voltage.csv > $(BUILD)/ir_sum_bad/VDD.voltage.csv; \
	if $(IR_SUM) --top $(IR_SUM_TOP) --partition $(BUILD)/ir_sum_bad > $(BUILD)/ir_sum_bad/ir_sum.log; then \
	  echo "ir-sum-bad: a partition 25 mV lower passed"; exit 1; fi; \
	grep 'VDD .* FAIL' $(BUILD)/ir_sum_bad/ir_sum.log | head -n 1; \
	grep -q 'VDD .* FAIL' $(BUILD)/ir_sum_bad/ir_sum.log || { echo "ir-sum-bad: failed for another reason"; exit 1; }; \
	echo "ir-sum-bad: the deeper partition drop was caught"

# The top's IR tables and script with every partition copy's power set to 0, as in a top run that read no partition
# report, which must fail
.PHONY: ir-sum-bad-power
ir-sum-bad-power:
	@rm -rf $(BUILD)/ir_sum_bad_power; mkdir -p $(BUILD)/ir_sum_bad_power; \
	cp $(IR_SUM_TOP)/*.voltage.csv $(BUILD)/ir_sum_bad_power/; \
	sed -E 's/"(u_sad[0-9]+)" "[^"]*"/"\1" "0.0"/g' $(IR_SUM_TOP)/VDD.tcl > $(BUILD)/ir_sum_bad_power/VDD.tcl; \
	if $(IR_SUM) --top $(BUILD)/ir_sum_bad_power --partition $(IR_SUM_PARTITION) > $(BUILD)/ir_sum_bad_power/ir_sum.log; then \
	  echo "ir-sum-bad-power: a top IR run without partition power passed"; exit 1; fi; \
	grep '^power .* FAIL' $(BUILD)/ir_sum_bad_power/ir_sum.log | head -n 1; \
	grep -q '^power .* FAIL' $(BUILD)/ir_sum_bad_power/ir_sum.log || { echo "ir-sum-bad-power: failed for another reason"; exit 1; }; \
	echo "ir-sum-bad-power: the missing partition power was caught"
