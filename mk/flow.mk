# IMPLEMENTATION FLOW
FLOW_HOME ?= /opt/orfs/flow
# Six threads, fixed, so that runs repeat
FLOW_CORES := 6
SAD_WORK = $(CURDIR)/$(BUILD)/flow/sad_partition
SAD_RESULTS = $(SAD_WORK)/results/asap7/sad_partition/base
SAD_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/sad_partition/config.mk \
	WORK_HOME=$(SAD_WORK) NUM_CORES=$(FLOW_CORES) OPENROAD_ARGS="-threads $(FLOW_CORES)"
SAD_SESSION = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SAD_RESULTS=$(SAD_RESULTS) \
	openroad -threads $(FLOW_CORES) -exit

.PHONY: synth-sad_partition floorplan-sad_partition place-sad_partition route-sad_partition gds-sad_partition \
	abstract-sad_partition vt-share-sad_partition vt-share-sad_partition-bad ci-flow check-floorplan check-floorplan-bad

# signoff reads the synthesized netlist as 1_synth.v
synth-sad_partition:
	$(SAD_ORFS) synth
	cp $(SAD_RESULTS)/1_2_yosys.v $(SAD_RESULTS)/1_synth.v

floorplan-sad_partition: synth-sad_partition
	$(SAD_ORFS) floorplan

place-sad_partition: floorplan-sad_partition
	$(SAD_ORFS) place

route-sad_partition: place-sad_partition
	$(SAD_ORFS) cts
	$(SAD_ORFS) route

gds-sad_partition: route-sad_partition
	$(SAD_ORFS) finish

abstract-sad_partition: gds-sad_partition
	mkdir -p $(SAD_WORK)/abstract
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(SAD_WORK)/abstract \
	  $(SAD_SESSION) -log $(SAD_WORK)/abstract/$$corner.log flow/sad_partition/abstract.tcl || exit 1; \
	done

# PICTURE
# The routed partition by unit, with its banks, pins and sensor corner, for runs/
SAD_PICTURE_DATABASE ?= 6_final.odb
SAD_PICTURE_FILE ?= runs/sad_partition_route.png

.PHONY: picture-sad_partition
picture-sad_partition:
	PICTURE_ODB=$(SAD_RESULTS)/$(SAD_PICTURE_DATABASE) PICTURE_BOXES=$(SAD_WORK)/picture_boxes.txt \
	openroad -threads 1 -no_init -exit flow/sad_partition/picture.tcl
	klayout -zz -r flow/sad_partition/picture.py -rd boxes=$(SAD_WORK)/picture_boxes.txt \
	  -rd out=$(SAD_PICTURE_FILE) -rd width=1000

# ROUTED ECO
# The ECO reads the routed database that the flow keeps (5_3_fillcell.odb) and writes 5_route.odb, from which the
# finishing stage runs again. Its hold margin is the flow's own, which detailed routing ate into. Slew and
# capacitance keep 20% clear of their limits, because sign-off extracts the ECO's new wires again.
ECO_SAD_HOLD_MARGIN := 15
ECO_SAD_SETUP_MARGIN := 0
ECO_SAD_SLEW_MARGIN := 20

.PHONY: eco-sad_partition
eco-sad_partition:
	$(SAD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sad_partition/eco.tcl ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract
	$(SAD_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sad_partition/eco.tcl ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_HOLD_MARGIN=$(ECO_SAD_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SAD_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SAD_SLEW_MARGIN)
	$(SAD_ORFS) do-finish
	$(SAD_ORFS) do-gds

# VT SHARE
VT_DATABASE ?= $(SAD_RESULTS)/6_final.odb

vt-share-sad_partition:
	VT_DATABASE=$(VT_DATABASE) openroad -exit -no_init -log $(SAD_WORK)/vt_share.log scripts/vt_share.tcl

# The same check on the globally placed database, before any Vt recovery, which must fail.
vt-share-sad_partition-bad:
	if VT_DATABASE=$(SAD_RESULTS)/3_3_place_gp.odb \
	  openroad -exit -no_init -log $(SAD_WORK)/vt_share_bad.log scripts/vt_share.tcl; then \
	  echo "vt-share-sad_partition-bad: the synthesized Vt mix passed"; exit 1; fi
	@echo "vt-share-sad_partition-bad: the synthesized Vt mix was caught"

# CI
# Through global placement, then the checks that fail the landing: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies, in each mode.
ci-flow: floorplan-sad_partition
	$(SAD_ORFS) $(SAD_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(SAD_SESSION) -log $(SAD_WORK)/ci_$$mode.log flow/sad_partition/checks.tcl || exit 1; \
	done

check-floorplan:
	CHECK_RESULTS=$(SAD_RESULTS) CHECK_CONFIG=flow/sad_partition/config.mk \
	openroad -exit -log $(SAD_WORK)/check_floorplan.log scripts/check_floorplan.tcl

# The same check on the placed database with one broadcast pin moved to the south edge, which must fail.
check-floorplan-bad:
	if CHECK_RESULTS=$(SAD_RESULTS) CHECK_CONFIG=flow/sad_partition/config.mk CHECK_BREAK=move_pin \
	  openroad -exit -log $(SAD_WORK)/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: a moved pin passed"; exit 1; fi
	@echo "check-floorplan-bad: the moved pin was caught"

# CELLS BY UNIT
# The counts of the specification's cell table, by first-level instance name (scripts/unit_cells.tcl)
UNIT_STAGE ?= 6_final
.PHONY: unit-cells-sad_partition
unit-cells-sad_partition:
	UNIT_DATABASE=$(SAD_RESULTS)/$(UNIT_STAGE).odb openroad -threads 1 -exit -no_init \
	  -log $(SAD_WORK)/unit_cells_$(UNIT_STAGE).log scripts/unit_cells.tcl
