include = ["signoff/motion_stats.limits.toml", "signoff/motion_stats.power.toml"]
design = "designs/motion_stats.json"
patience = 4

[files]
synth = "build/flow/motion_stats/results/asap7/motion_stats/base/1_synth.v"
odb = "build/flow/motion_stats/results/asap7/motion_stats/base/6_final.odb"
# The flat assembly from make flat-gds, with the partitions drawn in
gds = "build/handoff/motion_stats/motion_stats_flat.gds"

[[macro]]
name = "sad_partition"
lef = "build/flow/sad_partition/abstract/sad_partition.lef"
gds = "build/flow/sad_partition/results/asap7/sad_partition/base/6_final.gds"
lib = { slow = "build/flow/sad_partition/abstract/sad_partition_slow.lib", typical = "build/flow/sad_partition/abstract/sad_partition_typical.lib", fast = "build/flow/sad_partition/abstract/sad_partition_fast.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/droop_temp_sensor_slow.lib", typical = "views/droop_temp_sensor_typical.lib", fast = "views/droop_temp_sensor_fast.lib" }
model = ["tb/ms_sensor_env.sv", "models/droop_temp_sensor.sv"]

[[mode]]
name = "func"
sdc = ["constraints/motion_stats_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/motion_stats_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the project's scan script after floorplan and placement"

# CROSSINGS
# Only func is searched, since shift only moves the chains and no chain leaves its clock domain. Scan keeps the
# reset synchronizers in the path, so rst_n needs no entry of its own for shift.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
modes = ["func"]
reason = "the core reset pin has no relation to clk and enters only ms_reset_sync, which synchronizes both edges; rst_port_n and rst_core_n come from its output"

# hresetn is timed as an hclk input, because its release is synchronous under the AMBA rule. It is named here
# because its assertion may come between hclk edges.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_reset_sync.meta"]
reason = "the AHB registers take hresetn through their own two-flop synchronizer for both edges"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.phase_valid"]
reason = "the AHB front end uses hresetn directly as a synchronous reset, as AMBA allows for a release synchronous to hclk; an assertion between edges can only leave the address-phase flag unsettled for one cycle while the bus is itself in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_config.req", "u_core_status.u_config.ack"]
reason = "config handshake: the hclk request and the clk acknowledge are held levels, each into an ms_sync pair on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_status.u_status.req", "u_ahb.u_status.ack"]
reason = "status handshake: the clk request and the hclk acknowledge are held levels, each into an ms_sync pair on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_config.word"]
to = ["u_core_status.u_config.word"]
reason = "CTRL and THRESHOLD, held by the hclk sender while its request is high; the clk receiver loads them while the synchronized request is high and not yet acknowledged, at its rise or in the first cycle after a core reset"

# The alarm needs no entry of its own. The sensor launches it on clk, and it reaches hclk only as bit 0 of the
# status snapshot.
[[crossing]]
scheme = "qualified"
from = ["u_core_status.u_status.word"]
to = ["u_ahb.u_status.word"]
reason = "status snapshot of alarm level, counts and event flags, held by the clk sender while its request is high; the hclk receiver loads it while the synchronized request is high and not yet acknowledged, at its rise or in the first cycle after the registers' reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.temp_valid"]
to = ["u_ahb.u_temp_sync.meta"]
reason = "the sensor toggles temp_valid with no relation to either clock; it enters an ms_sync pair on hclk, and scan_mode holds it at 0 in test"

[[crossing]]
scheme = "qualified"
from = ["u_sensor.temp_code"]
to = ["u_ahb.temp_code"]
reason = "the sensor settles temp_code ahead of each temp_valid toggle and holds it until the next one; the register loads it only on a toggle seen after the synchronizer"

# Ports that the limits leave open. hresetn is released synchronously to hclk, so it takes the AHB budget; scan
# ports only matter in shift mode, where every port gets 40% of the 5 ns period.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AHB PORT
# Every access is a 32-bit access to a word, and the writable register bits all lie in ahb_wdata[5:0].
[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size[0]", "ahb_size[1]", "ahb_size[2]", "ahb_trans[0]", "ahb_wdata[6]",
    "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]",
    "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]",
    "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]",
    "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
    "ahb_wdata[31]"]
reason = "the register file is word-aligned and treats any size as a 32-bit access, so the low address bits and the size are unused; NONSEQ and SEQ differ only in ahb_trans[0]; the widest writable field is the 6-bit THRESHOLD"

[[allow]]
what = "constant_output"
names = ["ahb_resp"]
reason = "every transfer completes with an OKAY response, as the interface specification states"
