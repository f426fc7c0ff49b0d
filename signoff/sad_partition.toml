include = "signoff/sad_partition.limits.toml"
design = "designs/sad_partition.json"
patience = 3

[files]
synth = "build/flow/sad_partition/results/asap7/sad_partition/base/1_synth.v"
odb = "build/flow/sad_partition/results/asap7/sad_partition/base/6_final.odb"
gds = "build/flow/sad_partition/results/asap7/sad_partition/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The top's own macros, for the bench that tests the partitions where they stand
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "droop_temp_sensor"
model = ["tb/ms_sensor_env.sv", "models/droop_temp_sensor.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sad_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sad_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the project's scan script after floorplan and placement"

# Partition port budgets, set from the top floorplan. The links are registered at both ends, so each side gets half
# the period, except bcast_ready, after which the top takes 637 ps into its broadcast queue; array_stop feeds only
# the port flop.
[[timing.port]]
name = "bcast_ready"
modes = ["func"]
output_ns = [0.0, 0.66]
load_ff = 4

[[timing.port]]
name = "array_stop"
modes = ["func"]
input_ns = [0.02, 0.622]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The partition's bench is the top's, with all of its runs, so that a release, at which an extra bench does not
# count, still meets the mutant bars with those runs alone.
# The partition's own unit bench drives it alone, with link gaps, result stalls, clock stops and a core reset
# while stopped, at the edges of the frame.
[[extra_bench]]
top = "sad_partition_unit_tb"
files = ["tests/unit/sad_partition_unit_tb.sv"]
plusargs = ["+partition=0", "+partition=3 +first_row=8"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition keeps the test-mode port of the scan interface, but has no sensor input or other logic that test mode must hold"
