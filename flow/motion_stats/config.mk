PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/motion_stats
KIT_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = motion_stats
export DESIGN_NICKNAME = motion_stats
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ms_pkg.sv \
                       $(filter-out %/ms_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/ms_*.sv))) \
                       $(PROJECT_DIR)/rtl/droop_temp_sensor.sv \
                       $(PROJECT_DIR)/rtl/motion_stats.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/motion_stats_func.sdc
export MOTION_STATS_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# MACROS
# The partitions, the sensor and the SRAMs are black boxes, read through their Liberty and LEF.
PARTITION_VIEWS = $(PROJECT_DIR)/build/flow/sad_partition/abstract/sad_partition
SENSOR_VIEWS = $(PROJECT_DIR)/views/droop_temp_sensor
KIT_MACRO_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_256x256.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_256x256.lef \
                         $(KIT_DIR)/lef/fakeregfile_128x64.lef \
                         $(SENSOR_VIEWS).lef \
                         $(PARTITION_VIEWS).lef
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS) $(SENSOR_VIEWS)_slow.lib $(PARTITION_VIEWS)_slow.lib
# The views carry the partition's pin limits, which repair holds and the stages' logs report
export PARTITION_VIEW_LIBS = $(PARTITION_VIEWS)_slow.lib $(PARTITION_VIEWS)_fast.lib
# The partitions stay empty cells here. The flow's merge would add the partition's copies of the kit cells to the
# kit's own and draw every shape twice, so make flat-gds puts the partition's layout in, and sign-off reads that.
export GDS_ALLOW_EMPTY = fake.*|droop_temp_sensor|sad_partition

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT; SLVT is left to the mapper and the resizer.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(SENSOR_VIEWS)_slow.lib $(PARTITION_VIEWS)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(SENSOR_VIEWS)_fast.lib $(PARTITION_VIEWS)_fast.lib
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# DFFHQx4 has no scan twin, so the mapper must use DFFHQN. The platform assigns this list after the design's
# settings, and only override keeps it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# FLOORPLAN
# The width takes the west strip, the two ring columns with their channel and the partition cluster; the height
# keeps the outline near 1.3:1.
export DIE_AREA = 0 0 362.664 278.91
export CORE_AREA = 1.08 1.08 361.584 277.83
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_chains.tcl
# Routed wires came out longer than the global router's estimate: 47 pins ended over the 320 ps slew limit and one
# sensor output over its 15 fF, after the last repair. Every repair_design call keeps 35% clear of the slew limit
# and 30% clear of the capacitance limit.
export SLEW_MARGIN = 35
export CAP_MARGIN = 30
export PRE_RESIZE_TCL = $(BLOCK_DIR)/fanout.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/partition_pins.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Timing repair after the tree runs in the hook, once the SDC has been read against the built tree. The SRAMs'
# clock pins are off the net while the tree is built.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_pre.tcl
# The tree builder takes the partition cluster with its channels for one obstruction and moves every buffer meant for
# a channel to the cluster's north edge, up to 100 um from its sinks. Without obstruction awareness the buffers are
# legalized into the channel rows next to their sinks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
# Clock arrival at the partition's port registers from its clock pin, slow corner, that the top's tree balances
# against. It is the figure of partition route run 4. make check-targets reads 309 ps on partition route run 7, from
# the pin without the SDC's driving cell, as the views are written; the top's port skew and flat timing are judged
# on the views and the routed netlists, not on this setting.
export PARTITION_INSERTION = 345
# The pixel inputs have about 14 ps between their hold at FF and their setup at SS once the tree is built. At a
# 20 ps hold margin, repair took setup 5 ps below zero there at global route, so the margin is 10 ps.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Global route repairs with the same fanout limit as placement. It keeps no setup margin: from global to detailed
# route in run 9, only paths from the ring's read select lost slack (up to 90 ps), every other endpoint that lost
# any (16 of 826 within 120 ps) lost under 17 ps and had 65 ps or more, and the median endpoint gained 13 ps. The
# select paths get their margin from a derate on u_ring's wires in the hook.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/partition_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(BLOCK_DIR)/partition_pins.tcl
