# ARRAY CLOCKS
# Read after the top's shift SDC in flat timing, where the partitions' array gates are cells of the netlist. Each
# copy's gate output gets the partition shift SDC's array_clk under the copy's name, and its source latency is
# traced from clk through the top's tree, the copy's tree and the gate.
foreach copy {u_sad0 u_sad1 u_sad2 u_sad3} {
    create_generated_clock -name ${copy}_array_clk -source [get_ports clk] -divide_by 1 \
        [get_pins $copy/u_array_gate.u_icg/GCLK]
    set_clock_uncertainty -setup 25 [get_clocks ${copy}_array_clk]
    set_clock_uncertainty -hold 8 [get_clocks ${copy}_array_clk]
}

# SENSOR TEMPERATURE CODE
# The sensor's views have no arc to temp_code and temp_valid, so the top's set_max_delay from them finds no
# startpoint and is dropped (STA-1554). A zero input delay on hclk makes each pin a startpoint, and the bound is
# given again. Sign-off refuses an input delay on an inner pin, so this stays in flat timing.
set sensor_async_pins [get_pins {u_sensor/temp_code[*] u_sensor/temp_valid}]
set_input_delay -clock hclk 0 $sensor_async_pins
set_max_delay -ignore_clock_latency -from $sensor_async_pins [get_property [get_clocks hclk] period]
set_false_path -hold -from $sensor_async_pins
