source $::env(FLOW_LIB)/floorplan.tcl

# Orientation that turns the signal pins of a master towards the given sides (1 for east or north, 0 for west or
# south, any to keep the view's side in that direction).
proc pins_towards {master east north} {
    set x 0.0
    set y 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set box [$mterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set flip_x [expr {$east ne "any" && ($x / $count > [$master getWidth] / 2.0) != $east}]
    set flip_y [expr {$north ne "any" && ($y / $count > [$master getHeight] / 2.0) != $north}]
    return [dict get {00 R0 10 MY 01 MX 11 R180} $flip_x$flip_y]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [ord::get_die_area] die_left die_bottom die_right die_top
lassign [ord::get_core_area] core_left core_bottom core_right core_top

# PARTITION CLUSTER
# A 2x2 cluster against the east side. Each copy is mirrored so that its link corner faces the channel crossing.
# The cluster stands half a micron off the core edge, because place_macro snaps the mirrored copies to the tracks
# and can push the east column past the edge.
set partitions [find_macros_of sad_partition]
if {[llength $partitions] != 4} { error "expected four partitions, found [llength $partitions]" }
lassign [size_of [lindex $partitions 0]] partition_width partition_height
# place_macro snaps each copy to the tracks, which widened a 12.0 um channel to 12.014 um, so the channels are
# drawn 0.1 um narrower and then measured against the 12 um target.
set channel 11.9
set edge_gap 0.5
set cluster_left [expr {$core_right - $edge_gap - 2 * $partition_width - $channel}]
set cluster_bottom [expr {($core_bottom + $core_top) / 2 - $partition_height - $channel / 2}]
set crossing_x [expr {$cluster_left + $partition_width + $channel / 2}]
set crossing_y [expr {$cluster_bottom + $partition_height + $channel / 2}]

foreach inst $partitions column {0 1 0 1} row {0 0 1 1} {
    set x [expr {$cluster_left + $column * ($partition_width + $channel)}]
    set y [expr {$cluster_bottom + $row * ($partition_height + $channel)}]
    place_fixed $inst $x $y [pins_towards [$inst getMaster] [expr {1 - $column}] [expr {1 - $row}]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {first second axis} {0 1 x 2 3 x 0 2 y 1 3 y} {
    set low [[lindex $partitions $first] getBBox]
    set high [[lindex $partitions $second] getBBox]
    if {$axis eq "x"} {
        set gap [expr {([$high xMin] - [$low xMax]) / double($dbu)}]
    } else {
        set gap [expr {([$high yMin] - [$low yMax]) / double($dbu)}]
    }
    if {$gap > 12.0} { error "channel between [[lindex $partitions $first] getName] and [[lindex $partitions $second] getName] is $gap um" }
    puts "channel [[lindex $partitions $first] getName] to [[lindex $partitions $second] getName]: $gap um"
}

# SENSOR
# At the channel crossing, pins to the west, so that the alarm and threshold nets reach the top logic without
# crossing a partition.
set sensor [lindex [find_macros_of droop_temp_sensor] 0]
lassign [size_of $sensor] sensor_width sensor_height
set sensor_left [expr {$crossing_x - $sensor_width / 2}]
set sensor_bottom [expr {$crossing_y - $sensor_height / 2}]
set sensor_right [expr {$sensor_left + $sensor_width}]
set sensor_top [expr {$sensor_bottom + $sensor_height}]
place_fixed $sensor $sensor_left $sensor_bottom [pins_towards [$sensor getMaster] 0 any]

# The halo is the instance's own, so that the rows are cut 4 um clear of the sensor and no end cap lands in it.
set halo [expr {round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
odb::dbBox_create $sensor $halo $halo $halo $halo

# No signal wire crosses the sensor below M6. On M4 the blockage leaves the pin strip at the west edge free.
set pin_strip 0.144
add_keepout [list $sensor_left $sensor_bottom $sensor_right $sensor_top] {M1 M2 M3 M5}
add_keepout [list [expr {$sensor_left + $pin_strip}] $sensor_bottom $sensor_right $sensor_top] {M4}

# FRAME RING
# Two upright columns face a shared logic channel. The west column holds two macros at the south, which leaves the
# north-west corner to the AHB logic, and the east column holds three.
set ring [find_macros_of fakeram7_256x256]
if {[llength $ring] != 5} { error "expected five ring macros, found [llength $ring]" }
lassign [size_of [lindex $ring 0]] ring_width ring_height
set buffers [find_macros_of fakeregfile_128x64]
if {[llength $buffers] != 3} { error "expected three row buffers, found [llength $buffers]" }
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height

set west_strip 28.0
set ring_channel 30.0
set west_column [expr {$core_left + $west_strip + $buffer_width}]
set east_column [expr {$west_column + $ring_width + $ring_channel}]

# The macro's rd_out[0] lies 0.048 um above its lower edge. Stacked edge to edge, the wire into that pin came within
# the wide-metal spacing of the M4 obstruction of the macro below (three M4 markers in routes 7 and 9), so the
# macros of a column stand 1.08 um apart.
set ring_gap 1.08
set ring_step [expr {$ring_height + $ring_gap}]
set east_column_bottom [expr {($core_bottom + $core_top) / 2 - 1.5 * $ring_height - $ring_gap}]

foreach inst [lrange $ring 0 2] level {2 1 0} {
    place_fixed $inst $east_column [expr {$east_column_bottom + $level * $ring_step}] \
        [pins_towards [$inst getMaster] 0 any]
}
foreach inst [lrange $ring 3 4] level {1 0} {
    place_fixed $inst $west_column [expr {$core_bottom + $level * $ring_step}] [pins_towards [$inst getMaster] 1 any]
}

# ROW BUFFERS
# Stacked against the back of the west ring column and level with the pixel pins, pins towards the port logic.
set buffer_bottom [expr {($core_bottom + $core_top) / 2 - 1.5 * $buffer_height}]
foreach inst $buffers level {2 1 0} {
    place_fixed $inst [expr {$core_left + $west_strip}] [expr {$buffer_bottom + $level * $buffer_height}] \
        [pins_towards [$inst getMaster] 0 any]
}

# WEST PINS
set pixel_pins [concat [bus_bits pix_data 64] pix_valid pix_sof pix_sol pix_ready]
set pixel_pitch 1.44
set pixel_first [expr {($core_bottom + $core_top) / 2 - ([llength $pixel_pins] - 1) * $pixel_pitch / 2}]
place_pin_row $pixel_pins M4 $die_left $pixel_first 0 $pixel_pitch

# EAST PINS
# The result port opens into the horizontal channel of the cluster, which holds its logic.
set result_pins [concat res_valid res_ready [bus_bits res_data 64]]
set result_pitch 0.144
set result_first [expr {$crossing_y - ([llength $result_pins] - 1) * $result_pitch / 2}]
place_pin_row $result_pins M4 $die_right $result_first 0 $result_pitch

# NORTH PINS
set ahb_pins [concat hclk hresetn ahb_sel ahb_write ahb_ready [bus_bits ahb_trans 2] [bus_bits ahb_size 3] \
    [bus_bits ahb_addr 8] [bus_bits ahb_wdata 32] ahb_readyout ahb_resp [bus_bits ahb_rdata 32] irq]
place_pin_row $ahb_pins M5 [expr {$core_left + 10}] $die_top 0.96 0
place_pin_row {clk rst_n} M5 [expr {$east_column + $ring_width + 8}] $die_top 2.0 0

# SOUTH PINS
set scan_pins [concat scan_en scan_mode [bus_bits scan_in 11] [bus_bits scan_out 11]]
place_pin_row $scan_pins M5 [expr {$core_left + 40}] $die_bottom 12.0 0
