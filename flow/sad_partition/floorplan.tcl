source $::env(FLOW_LIB)/floorplan.tcl

lassign [ord::get_die_area] die_left die_bottom die_right die_top
lassign [ord::get_core_area] core_left core_bottom core_right core_top

# BANKS
# The pin corner is the north-east one. Two banks stand on the west edge and two on the south edge, all upright, so
# their M4 pins stay on a vertical edge. MY turns the pins to the east; the south-east bank stays R0 to face west.
# The south pair leaves a 16 um channel on the vertical centre line for their pins.
set banks [find_macros_of fakeregfile_128x64]
if {[llength $banks] != 4} { error "expected four banks, found [llength $banks]" }
lassign $banks bank0 bank1 bank2 bank3
set bank_width [expr {[[$bank0 getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bank_height [expr {[[$bank0 getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]

place_macro -macro_name [$bank0 getName] -orientation MY -location [list $core_left [expr {$middle_y + 2}]]
place_macro -macro_name [$bank1 getName] -orientation MY \
    -location [list $core_left [expr {$middle_y - 2 - $bank_height}]]
place_macro -macro_name [$bank2 getName] -orientation MY \
    -location [list [expr {$middle_x - 8 - $bank_width}] $core_bottom]
place_macro -macro_name [$bank3 getName] -orientation R0 -location [list [expr {$middle_x + 8}] $core_bottom]

# PINS
# Every signal pin sits within 40% of a side from the north-east corner, which faces the centre of the top. The
# first 5 um of each edge stay free for the sensor's halo. The north edge takes clock, reset, stop and the broadcast
# data; the east edge takes the broadcast control, the result link and scan.
set pitch 0.384
set north_pins [concat clk rst_n array_stop [bus_bits bcast_data 64]]
place_pin_row $north_pins M5 [expr {$die_right - 5}] $die_top -$pitch 0

set east_pins [concat bcast_valid bcast_ready [bus_bits bcast_kind 2] [bus_bits bcast_addr 9] rslt_valid rslt_ready \
    [bus_bits rslt_data 32] scan_en scan_mode [bus_bits scan_in 2] [bus_bits scan_out 2]]
place_pin_row $east_pins M4 $die_right [expr {$die_top - 5}] 0 -$pitch

# SENSOR CORNER
# Cells stay out of the sensor's 4 um halo when the partition is placed against the channel crossing. The rows are
# cut there before the taps, so that their end caps stand outside the blockage that sensor_corner.tcl adds.
set sensor_corner [list [expr {$core_right - 4}] [expr {$core_top - 4}] $core_right $core_top]
trim_rows_right $sensor_corner
