# Clock trunk of core_clk: a root buffer at the pin and one tap buffer per region, tool tree below

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The platform estimates clock wire at 2.5 ohm/um, five times a trunk at double width on Metal4
# or Metal5, which made the long trunk nets look slow and drove the balance wrong. Metal4 at
# minimum width (0.63 ohm/um) is still on the safe side for trunks and close for short leaves.
set_wire_rc -clock -layer Metal4

proc um {units} {
    return [expr {$units / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Regions
# The macro rows give the channels: channel A between rows 0 and 1, channel B between rows 2 and
# 3. West of the tables lies the column of lane front ends and the slot table, east of the banks
# the merger. Cells in the band between rows 1 and 2 go to the nearer channel.
set macro_x0 1e9
set macro_x1 0
set macro_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_x0 [expr {min($macro_x0, [um [$box xMin]])}]
    set macro_x1 [expr {max($macro_x1, [um [$box xMax]])}]
    lappend macro_spans [list [um [$box yMin]] [um [$box yMax]]]
}
set row_spans {}
foreach span [lsort -real -index 0 $macro_spans] {
    lassign $span y0 y1
    lassign [lindex $row_spans end] row_y0 row_y1
    if {[llength $row_spans] && $y0 < $row_y1} {
        lset row_spans end [list $row_y0 [expr {max($row_y1, $y1)}]]
    } else {
        lappend row_spans $span
    }
}
if {[llength $row_spans] != 4} { error "clock trunk: expected four macro rows, found [llength $row_spans]" }
lassign $row_spans row0 row1 row2 row3
set middle_y [expr {([lindex $row1 1] + [lindex $row2 0]) / 2.0}]
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

set split_x [expr {($macro_x0 + $macro_x1) / 2.0}]
set channel_a_y [expr {([lindex $row0 1] + [lindex $row1 0]) / 2.0}]
set channel_b_y [expr {([lindex $row2 1] + [lindex $row3 0]) / 2.0}]
puts [format "clock trunk: channels at y %.1f and %.1f, halves split at y %.1f and x %.1f" $channel_a_y $channel_b_y $middle_y $split_x]

# The west column and each channel are split in two, so that no tap spreads its tree over more
# than about 600 um.
proc region_of {x y bounds} {
    lassign $bounds macro_x0 macro_x1 middle_y split_x
    set half [expr {$y < $middle_y ? "south" : "north"}]
    if {$x < $macro_x0} { return west_$half }
    if {$x > $macro_x1} { return merger }
    set side [expr {$x < $split_x ? "west" : "east"}]
    if {$y < $middle_y} { return channel_a_$side }
    return channel_b_$side
}

# Port net
# It comes from the netlist as a signal net. Marked as a clock, it takes the trunk rule after the
# tree and the global router's clock layers like the rest of the trunk.
set clock_net [$block findNet core_clk]
$clock_net setSigType CLOCK

# Sinks of each tap
# The SRAM clock inverters take taps of their own, one per channel, so the falling-edge SRAM
# clocks can be balanced apart from the registers around them.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set region [region_of [um $x] [um $y] [list $macro_x0 $macro_x1 $middle_y $split_x]]
    if {[string match *u_clock_inverter [$inst getName]]} {
        set region [expr {[um $y] < $middle_y ? "sram_a" : "sram_b"}]
    }
    dict lappend sinks $region $iterm
}

# Root buffer
# It sits in the core row next to the pin and drives the taps on the trunk rule.
set pin [lindex [$clock_net getBTerms] 0]
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

proc place_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

# Two roots, one for the south and one for the north half, keep each root net near 1.5 mm.
set root_nets [dict create]
foreach half {south north} {
    dict set root_nets $half [place_buffer clock_root_$half $buffer_master $clock_net $pin_x [expr {$core_y0 + 2.0}]]
}
puts [format "clock roots at (%.1f, %.1f)" $pin_x [expr {$core_y0 + 2.0}]]

# Tap positions
# Each tap stands at the mean position of its sinks.
set taps [dict create]
foreach region [lsort [dict keys $sinks]] {
    set sum_x 0.0
    set sum_y 0.0
    set members [dict get $sinks $region]
    foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set tap_y [expr {$sum_y / [llength $members]}]
    set branch [expr {$tap_y < $middle_y ? "south" : "north"}]_[expr {$tap_x < $pin_x ? "west" : "east"}]
    dict set taps $region [list $tap_x $tap_y $branch]
}

# Branches
# Four branch buffers, one for the taps of each quarter (south or north of the middle, west or
# east of the pin), each at the mean position of its taps. Every sink is then three trunk buffers
# from the pin, and no trunk net is longer than about 1.5 mm.
set branch_nets [dict create]
foreach branch {south_west south_east north_west north_east} {
    set points {}
    dict for {region tap} $taps {
        if {[lindex $tap 2] eq $branch} { lappend points [lrange $tap 0 1] }
    }
    if {![llength $points]} continue
    set branch_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set branch_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set root_net [dict get $root_nets [lindex [split $branch _] 0]]
    dict set branch_nets $branch [place_buffer clock_branch_$branch $buffer_master $root_net $branch_x $branch_y]
    puts [format "clock branch %-10s at (%7.1f, %7.1f) with %d taps" $branch $branch_x $branch_y [llength $points]]
}

# Taps
set tap_nets {}
dict for {region tap} $taps {
    lassign $tap tap_x tap_y branch
    set members [dict get $sinks $region]
    set tap_net [place_buffer clock_tap_$region $buffer_master [dict get $branch_nets $branch] $tap_x $tap_y]
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts [format "clock tap %-16s at (%7.1f, %7.1f) with %4d sinks" $region $tap_x $tap_y [llength $members]]
}
set ::clock_tap_nets $tap_nets

# SRAM read capture
# The capture registers hang on a buffer behind the SRAM clock inverter, so the inverter drives
# only the SRAM and the buffer, and the registers are clocked after the SRAM (useful skew, since
# they have about 2 ns of hold slack).
set capture_nets {}
foreach inst [$block getInsts] {
    if {![string match *u_clock_inverter [$inst getName]]} continue
    set inverted_net [[$inst findITerm Y] getNet]
    set registers {}
    foreach iterm [$inverted_net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend registers $iterm }
    }
    lassign [$inst getLocation] x y
    set wrapper [string map {/u_clock_inverter ""} [$inst getName]]
    set capture_net [place_buffer ${wrapper}/clock_capture [[ord::get_db] findMaster sg13g2_buf_8] \
        $inverted_net [um $x] [um $y]]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $capture_net
    }
    lappend capture_nets [$capture_net getName]
}

# Nets that get a tree
# Given a list, the tree builder buffers only those nets, so every gated clock and ring_clk are
# listed with the taps, and the trunk above them is left as built. With a list it does not
# balance the gated branches against the registers beside them, which flow/clock_balance.tcl
# does after the tree. CTS_ARGS replaces the stage's own arguments, so the fanout-8 cluster size
# and the buffer distance are repeated here.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set tree_nets [concat $tap_nets $capture_nets $gated_nets ring_clk]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [join $tree_nets " "]]
puts "clock tree nets: [llength $tap_nets] taps, [llength $capture_nets] SRAM capture, [llength $gated_nets] gated, ring_clk"
