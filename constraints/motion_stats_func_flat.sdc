# SENSOR TEMPERATURE CODE
# Read after the top's functional SDC in flat timing. The sensor's views have no arc to temp_code and temp_valid,
# so the top's set_max_delay from them finds no startpoint and is dropped (STA-1554), and the toggle synchronizer's
# first flop is left unconstrained. A zero input delay on hclk makes each pin a startpoint, and the bound is given
# again. Sign-off refuses an input delay on an inner pin, so this stays in flat timing.
set sensor_async_pins [get_pins {u_sensor/temp_code[*] u_sensor/temp_valid}]
set_input_delay -clock hclk 0 $sensor_async_pins
set_max_delay -ignore_clock_latency -from $sensor_async_pins [get_property [get_clocks hclk] period]
set_false_path -hold -from $sensor_async_pins
