include = "signoff/motion_stats.limits.toml"
design = "designs/motion_stats.json"
patience = 4

[files]
synth = "build/flow/motion_stats/results/asap7/motion_stats/base/1_synth.v"
odb = "build/flow/motion_stats/results/asap7/motion_stats/base/6_final.odb"
gds = "build/flow/motion_stats/results/asap7/motion_stats/base/6_final.gds"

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
