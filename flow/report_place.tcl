# Placement reports: timing, utilization, congestion, west column density and a picture

source $::env(FLOW_VARS)
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/func.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/fastroute.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
set out [open $report_dir/place_summary.txt w]
proc note {text} {
    global out
    puts $text
    puts $out $text
}

# Timing at the slow corner, ideal clocks, functional mode
estimate_parasitics -placement
set slow [sta::find_scene slow]
set worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
note [format "setup WNS %.3f ns, TNS %.2f ns at the slow corner (func mode, ideal clocks, placement parasitics)" $worst $total]
report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -format end \
    -slack_max 0.0 > $report_dir/place_setup_endpoints.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $report_dir/place_setup_paths.txt

# Top paths: start, end, logic depth and the units that each one crosses
set rank 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    set units {}
    set depth 0
    set start [get_full_name [get_property $path startpoint]]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]
            && [file dirname $name] ne [file dirname $start]} { incr depth }
        # Top-level repair buffers belong to no unit.
        if {[llength [split $name /]] == 2} continue
        set unit [lindex [split $name /] 0]
        if {[regexp {^u_lane\d$} $unit]} { append unit /[lindex [split $name /] 1] }
        if {[lindex $units end] ne $unit} { lappend units $unit }
    }
    incr rank
    note [format "path %2d slack %7.3f depth %2d  %s -> %s  via %s" $rank $slack $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $units " > "]]
}

# Utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set keepout_area 0.0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal1"} continue
    set x0 [expr {max([$box xMin], [$core xMin])}]
    set y0 [expr {max([$box yMin], [$core yMin])}]
    set x1 [expr {min([$box xMax], [$core xMax])}]
    set y1 [expr {min([$box yMax], [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} { set keepout_area [expr {$keepout_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}] }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note [format "placed: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%% of the core less the keep-out" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]

# Density by area: the west column, the channels and the east column
proc rows_area {x0 y0 x1 y1} {
    global block
    set area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
    }
    return $area
}
proc cells_area {x0 y0 x1 y1} {
    global block
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}
set macro_x0 [$core xMax]
set macro_x1 [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_x0 [expr {min($macro_x0, [[$inst getBBox] xMin])}]
    set macro_x1 [expr {max($macro_x1, [[$inst getBBox] xMax])}]
}
foreach {name x0 x1} [list "west column" [$core xMin] $macro_x0 "channels" $macro_x0 $macro_x1 "east column" $macro_x1 [$core xMax]] {
    set free [rows_area $x0 [$core yMin] $x1 [$core yMax]]
    set used [cells_area $x0 [$core yMin] $x1 [$core yMax]]
    note [format "%-12s x %7.1f to %7.1f um: cells %8.0f um2 over %8.0f um2 of rows, density %.1f%%" $name \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] \
        [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
}

# Congestion estimate from global routing
set grt_start [clock seconds]
tee -variable grt_text [list global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt]
set capture 0
set extra_iterations 0
foreach line [split $grt_text \n] {
    if {[string match "Layer*Resource*Demand*Usage*" $line]} { set capture 1 }
    if {$capture} { note $line }
    if {$capture && [string match "Total*" $line]} { set capture 0 }
    if {[regexp {GRT-0102\] Start extra iteration (\d+)} $line -> extra_iterations]} {}
}
note "global route needed $extra_iterations extra iterations to remove overflow"
note "global route estimate took [expr {[clock seconds] - $grt_start}] s"
close $out

# Picture
set picture_boxes $::env(RESULTS_DIR)/3_place_boxes.txt
set boxes [open $picture_boxes w]
proc box_line {channel group box} {
    global dbu
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $group [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
box_line $boxes die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1"} { box_line $boxes keepout $box }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match u_lane*/u_front/* $name]} {
        set group front
    } elseif {[string match u_lane*/u_back/* $name]} {
        set group back
    } elseif {[string match u_prefetch* $name]} {
        set group prefetch
    } elseif {[string match u_slots/* $name]} {
        set group slots
    } elseif {[string match u_merger/* $name]} {
        set group merger
    } else {
        set group other
    }
    box_line $boxes $group [$inst getBBox]
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        set grown [odb::Rect]
        $grown init [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]
        box_line $boxes pin $grown
    }
}
close $boxes
exec klayout -zz -rd boxes=$picture_boxes -rd out=$::env(PICTURE) -rd width=1400 -rd height=1000 \
    -r $::env(PROJECT_DIR)/flow/layout_image.py
puts "picture $::env(PICTURE)"
