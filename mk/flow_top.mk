# TOP LEVEL FLOW
FLOW_HOME ?= /opt/orfs/flow
# Eight threads, fixed, so that runs repeat
TOP_CORES := 8
TOP_WORK = $(CURDIR)/$(BUILD)/flow/motion_stats
TOP_RESULTS = $(TOP_WORK)/results/asap7/motion_stats/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/motion_stats/config.mk \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) OPENROAD_ARGS="-threads $(TOP_CORES)"

.PHONY: synth-motion_stats floorplan-motion_stats place-motion_stats cts-motion_stats route-motion_stats gds-motion_stats

# signoff reads the synthesized netlist as 1_synth.v
synth-motion_stats:
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

floorplan-motion_stats: synth-motion_stats
	$(TOP_ORFS) floorplan

# The stock flow repairs setup only after the tree; the top repairs once after detailed placement as well.
place-motion_stats: floorplan-motion_stats
	$(TOP_ORFS) place place_repair_timing

# The tree and the routing read the partition's views, so the partition comes first.
cts-motion_stats: place-motion_stats
	$(TOP_ORFS) cts

route-motion_stats: cts-motion_stats
	$(TOP_ORFS) route

gds-motion_stats: route-motion_stats
	$(TOP_ORFS) finish

# Slow-corner timing of the placed top from estimated parasitics, and its picture for runs/
TOP_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib views/droop_temp_sensor_slow.lib \
	$(BUILD)/flow/sad_partition/abstract/sad_partition_slow.lib

.PHONY: timing-motion_stats picture-motion_stats

timing-motion_stats:
	TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_VIEWS="$(TOP_VIEWS)" FLOW_LIB=flow/lib FLOW_HOME=$(FLOW_HOME) \
	openroad -threads $(TOP_CORES) -no_init -exit -log $(TOP_WORK)/timing_place.log flow/motion_stats/timing.tcl

# PICTURE
# The top by unit, with its macros, pins and sensor halo. PICTURE_MESH=yes draws the M8 and M9 mesh over it.
PICTURE_DATABASE ?= 3_6_place_repair_timing.odb
PICTURE_FILE ?= runs/motion_stats_place.png
PICTURE_MESH ?= no

picture-motion_stats:
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_DATABASE) PICTURE_BOXES=$(TOP_WORK)/picture_boxes.txt \
	openroad -threads 1 -no_init -exit flow/motion_stats/picture.tcl
	klayout -zz -r flow/motion_stats/picture.py -rd boxes=$(TOP_WORK)/picture_boxes.txt \
	  -rd out=$(PICTURE_FILE) -rd width=1300 -rd mesh=$(PICTURE_MESH)

# STATIC IR SOURCES
# The bump map comes from the top's grid script. Its sources for signoff are committed, so rerun this after a
# floorplan change and commit the result.
.PHONY: bump-sources
bump-sources:
	STRAPS_ODB=$(TOP_RESULTS)/2_floorplan.odb STRAPS_FILE=$(TOP_WORK)/reports/asap7/motion_stats/base/straps.txt \
	  openroad -no_init -exit -threads 1 flow/motion_stats/straps.tcl > /dev/null
	$(PYTHON) scripts/bump_sources.py $(TOP_WORK)/reports/asap7/motion_stats/base/bumps.txt \
	  $(TOP_WORK)/reports/asap7/motion_stats/base/straps.txt signoff/motion_stats.power.toml

# ROUTED ECO
# The ECO reads the routed database that the flow keeps (5_3_fillcell.odb) and writes 5_route.odb, from which the
# finishing stage runs again. The setup margin is what the ECO must leave at the slow corner.
ECO_HOLD_MARGIN := 8
ECO_SETUP_MARGIN := 10

.PHONY: eco-motion_stats
eco-motion_stats:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/motion_stats/eco.tcl ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/motion_stats/eco.tcl ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# VT ECO
# Setup repair by Vt swaps on the routed database, which moves no wire (flow/motion_stats/eco_vt.tcl). It reads
# 5_3_fillcell.odb each time, so a second run repeats the first. With nothing under the margin it swaps nothing.
# The stage reads setup as sign-off does, except at the pixel inputs, which it reads up to 0.3 ps better because
# one reference register serves both corners there. The margin covers that difference. The stage then brings the
# top's share of each partition output under its budget less ECO_VT_BUDGET_MARGIN, with the partition's port-register
# insertion that check-targets writes; the budget margin covers the stage's own extraction against the final one.
ECO_VT_SETUP_MARGIN := 2
ECO_VT_BUDGET_MARGIN := 5

.PHONY: eco-vt-motion_stats
eco-vt-motion_stats:
	@$(call targets_run,sad_partition,$(call placed_odb,sad_partition),$(TARGETS_DIR)/sad_partition_eco_vt.log); \
	[ $$status -eq 0 ]
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/motion_stats/eco_vt.tcl ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_vt_extract
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/motion_stats/eco_vt.tcl ECO_STEP=swap RUN_LOG_NAME_STEM=5_4_eco_vt \
	  ECO_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_BUDGET_MARGIN=$(ECO_VT_BUDGET_MARGIN) \
	  ECO_PARTITION_FIGURES=$(CURDIR)/$(TARGETS_DIR)/sad_partition_port_insertion.txt
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

# CELLS BY UNIT
.PHONY: unit-cells-motion_stats
unit-cells-motion_stats:
	UNIT_DATABASE=$(TOP_RESULTS)/$(UNIT_STAGE).odb openroad -threads 1 -exit -no_init \
	  -log $(TOP_WORK)/unit_cells_$(UNIT_STAGE).log scripts/unit_cells.tcl

# PARTITION PIN REPORT, BAD INPUT
# The slow view with its limits taken out, which the report must refuse
.PHONY: partition-pins-bad
partition-pins-bad:
	mkdir -p $(TOP_WORK)/partition_pins_bad
	grep -v -E 'max_(transition|capacitance) :' $(BUILD)/flow/sad_partition/abstract/sad_partition_slow.lib \
	  > $(TOP_WORK)/partition_pins_bad/sad_partition_slow.lib
	if TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_VIEWS="$(TOP_VIEWS)" FLOW_LIB=flow/lib FLOW_HOME=$(FLOW_HOME) \
	  BAD_VIEW=$(TOP_WORK)/partition_pins_bad/sad_partition_slow.lib \
	  openroad -threads 1 -no_init -exit flow/motion_stats/partition_pins_bad.tcl > $(TOP_WORK)/partition_pins_bad/report.log 2>&1; then \
	  echo "partition-pins-bad: a view without limits was reported"; exit 1; fi
	grep -q 'partition pins: no max_transition for' $(TOP_WORK)/partition_pins_bad/report.log || \
	  { echo "partition-pins-bad: the report failed for another reason"; exit 1; }
	@echo "partition-pins-bad: the view without limits was refused"
