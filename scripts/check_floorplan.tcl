# Floorplan and scan targets on the placed design
#
# Run by 'make check-floorplan'. CHECK_FAULT names a fault to plant in the loaded design first
# (keepout_cell, macro_orient, pin_side, chain_break, west_density, utilization, rail_floating);
# the check must then fail, which 'make check-floorplan-selftest' confirms.

source $::env(FLOW_VARS)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {![file exists $database]} {
    puts "FAIL: no placed database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]

set failures 0
set opens 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok:   $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

proc um {units} {
    global dbu
    return [expr {double($units) / $dbu}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

# Targets
set target_utilization 52.0
set utilization_tolerance 1.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set max_chain 600
set chain_count 16
set min_layer Metal2
set max_layer Metal5
set platform_density ""
set platform_config [open $::env(PLATFORM_DIR)/config.mk r]
regexp -line {^export PLACE_DENSITY \?= ([0-9.]+)} [read $platform_config] -> platform_density
close $platform_config
if {$platform_density eq ""} {
    puts "FAIL: no PLACE_DENSITY in the platform configuration"
    exit 1
}

# Macros by name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}

# Faults
switch -- $fault {
    "" {}
    keepout_cell {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
                $inst setLocation [expr {[$die xMax] - 50 * $dbu}] [expr {[$die yMax] - 50 * $dbu}]
                break
            }
        }
    }
    macro_orient {
        set inst [dict get $macros u_table0/u_sram]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        $inst setLocation [$box xMin] [$box yMin]
    }
    pin_side {
        set pin [lindex [[$block findBTerm {hit_data[0]}] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set width [$box getDX]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin [$tech findLayer Metal3] [$die xMin] [expr {[$die yMin] + 100 * $dbu}] \
            [expr {[$die xMin] + $width}] [expr {[$die yMin] + 100 * $dbu + 200}]
    }
    chain_break {
        set net [[$block findBTerm {scan_in[3]}] getNet]
        foreach pin [$net getITerms] { $pin disconnect }
    }
    west_density {
        foreach inst [$block getInsts] {
            if {[string match u_lane*/u_back/* [$inst getName]] || [string match u_prefetch*/* [$inst getName]]} {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {[$core xMin] + int(rand() * 300 * $dbu)}] $y
            }
        }
    }
    utilization {
        set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
        $property setValue [expr {[$property getValue] * 1.2}]
    }
    rail_floating {
        set net [$block findNet VSS]
        set rail ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "Metal1" &&
                    ($rail eq "" || abs([$box yMin] - [$core yCenter]) < abs([$rail yMin] - [$core yCenter]))} { set rail $box }
            }
        }
        set stacks {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x >= [$rail xMin] && $x <= [$rail xMax] && $y >= [$rail yMin] && $y <= [$rail yMax]} { lappend stacks $box }
            }
        }
        foreach box $stacks { odb::dbSBox_destroy $box }
    }
    default {
        puts "FAIL: unknown fault $fault"
        exit 1
    }
}

# Keep-out
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend obstructions [[$box getTechLayer] getName] $box
}
set keepout ""
if {[dict exists $obstructions Metal1]} {
    foreach box [dict get $obstructions Metal1] {
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set keepout $box }
    }
}
check {$keepout ne ""} "keep-out obstruction at the northeast corner"
if {$keepout ne ""} {
    set side [um [$keepout getDX]]
    set expected [expr {[um [$die dx]] / 5.0}]
    check {abs($side - $expected) <= 0.48 && [$keepout getDX] == [$keepout getDY]} \
        [format "keep-out %.2f um square, a fifth of the die width is %.2f um" $side $expected]
    foreach layer $keepout_layers {
        set covered 0
        if {[dict exists $obstructions $layer]} {
            foreach box [dict get $obstructions $layer] {
                if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} { set covered 1 }
            }
        }
        check $covered "keep-out obstructed on $layer"
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} { set blocked 1 }
    }
    check $blocked "keep-out under a hard placement blockage"
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
    }
    check {![llength $intruders]} "no cell or macro in the keep-out [lrange $intruders 0 2]"
    set wires 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $keepout]} { incr wires }
            }
        }
    }
    check {$wires == 0} "no supply wire in the keep-out ($wires found)"
}

# Utilization at the floorplan, over the core less the keep-out
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
check {$property ne "NULL"} "floorplan cell area recorded"
if {$property ne "NULL" && $keepout ne ""} {
    set macro_area 0.0
    dict for {name inst} $macros {
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set x0 [expr {max([$keepout xMin], [$core xMin])}]
    set y0 [expr {max([$keepout yMin], [$core yMin])}]
    set keepout_area [expr {[um [expr {[$core xMax] - $x0}]] * [um [expr {[$core yMax] - $y0}]]}]
    set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]
    set utilization [expr {100.0 * ([$property getValue] + $macro_area) / $free}]
    set message [format "utilization at the floorplan %.2f%% (target %.0f%% within %.0f point)" \
        $utilization $target_utilization $utilization_tolerance]

    # A miss listed in signoff/pending with its figure is reported as open, and fails once it grows.
    set listed ""
    set pending [open [file join [file dirname [info script]] .. signoff pending] r]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^starting_utilization\s+([0-9.]+)%} $line -> listed]} break
    }
    close $pending
    if {abs($utilization - $target_utilization) > $utilization_tolerance && $listed ne "" &&
        $utilization <= $listed + 0.05} {
        puts "open: $message, listed in signoff/pending at $listed%"
        incr opens
    } else {
        check {abs($utilization - $target_utilization) <= $utilization_tolerance} $message
    }
}

# Macros: rows with their pins facing the channels
proc pin_side {inst} {
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set shape [$pin getBBox]
        if {[$shape yMax] - [$box yMin] < [$box yMax] - [$shape yMin]} { return down }
        return up
    }
    return none
}
set facing {0 up 1 down 2 up 3 down}
foreach lane {0 1 2 3} {
    foreach kind {table bank} {
        set name u_$kind$lane/u_sram
        if {![dict exists $macros $name]} {
            check 0 "macro $name present"
            continue
        }
        set side [pin_side [dict get $macros $name]]
        check {$side eq [dict get $facing $lane]} "$name pins face $side ([dict get $facing $lane] wanted), orientation [[dict get $macros $name] getOrient]"
    }
}
check {[dict size $macros] == 8} "eight macros ([dict size $macros])"

# Pins by side
set west_edge [$die xMin]
set east_edge [$die xMax]
set south_edge [$die yMin]
set macro_west [$core xMax]
dict for {name inst} $macros { set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}] }
set table_east [$core xMin]
set bank_west [$core xMax]
dict for {name inst} $macros {
    if {[string match u_table* $name]} { set table_east [expr {max($table_east, [[$inst getBBox] xMax])}] }
    if {[string match u_bank* $name]} { set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}] }
}
set bands {}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[regexp {^clu(\d)_} $name -> lane]} {
        if {[$box xMin] != $west_edge || $layer ne "Metal3"} { lappend misplaced "$name not west on Metal3" }
        dict lappend bands $lane [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[string match hit_* $name]} {
        if {[$box xMax] != $east_edge || $layer ne "Metal3"} { lappend misplaced "$name not east on Metal3" }
        if {$keepout ne "" && [$box yMax] > [$keepout yMin]} { lappend misplaced "$name beside the keep-out" }
    } elseif {$name eq "core_clk"} {
        if {[$box yMin] != $south_edge || $layer ne "Metal4" || [$box xMin] < $table_east || [$box xMax] > $bank_west} {
            lappend misplaced "$name not south on Metal4 below the gap between tables and banks"
        }
    } else {
        if {[$box yMin] != $south_edge || $layer ne "Metal4" || [$box xMax] > $macro_west} { lappend misplaced "$name not southwest on Metal4" }
    }
}
check {![llength $misplaced]} "pin sides [lrange $misplaced 0 3]"
set ordered 1
foreach lane {0 1 2} {
    set next [expr {$lane + 1}]
    if {![dict exists $bands $lane] || ![dict exists $bands $next] ||
        [tcl::mathfunc::max {*}[dict get $bands $lane]] >= [tcl::mathfunc::min {*}[dict get $bands $next]]} { set ordered 0 }
}
check $ordered "cluster stream pins in bands, lane 0 south to lane 3 north"

# Routing layers of the flow
check {$::env(MIN_ROUTING_LAYER) eq $min_layer && $::env(MAX_ROUTING_LAYER) eq $max_layer} \
    "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_wires 0
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $max_level} { incr high_wires }
    }
}
check {$high_wires == 0} "no signal wire above $max_layer"

# Followpin rails to the TopMetal1 straps
# A rail, or a run of touching rails in one row, needs a via of every layer pair at one point under
# a TopMetal1 strap of its net.
set stack_pairs {Metal1-Metal2 Metal2-Metal3 Metal3-Metal4 Metal4-Metal5 Metal5-TopMetal1}
set rail_count 0
set floating {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend floating "$net_name missing"
        continue
    }
    set vias {}
    set rows {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                dict set vias $pair "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" 1
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
                incr rail_count
            } elseif {$layer eq "TopMetal1"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Complete stacks by row
    set stacks {}
    set columns {}
    if {[dict exists $vias Metal1-Metal2]} {
        foreach point [dict keys [dict get $vias Metal1-Metal2]] {
            lassign $point x y
            set complete 1
            foreach pair [lrange $stack_pairs 1 end] {
                if {![dict exists $vias $pair $point]} {
                    set complete 0
                    break
                }
            }
            if {!$complete} continue
            if {![dict exists $columns $x]} {
                dict set columns $x [lmap strap $straps {
                    if {[lindex $strap 0] <= $x && $x <= [lindex $strap 2]} { set strap } else continue
                }]
            }
            foreach strap [dict get $columns $x] {
                if {[lindex $strap 1] <= $y && $y <= [lindex $strap 3]} {
                    dict lappend stacks $y $x
                    break
                }
            }
        }
    }

    # Runs of touching rails in each row
    dict for {span segments} $rows {
        lassign $span y0 y1
        set row_stacks {}
        dict for {y xs} $stacks {
            if {$y0 <= $y && $y <= $y1} { lappend row_stacks {*}$xs }
        }
        set runs {}
        foreach segment [lsort -integer -index 0 $segments] {
            lassign $segment x0 x1
            if {[llength $runs] && $x0 <= [lindex $runs end 1]} {
                lset runs end 1 [expr {max($x1, [lindex $runs end 1])}]
                lset runs end 2 end+1 $segment
            } else {
                lappend runs [list $x0 $x1 [list $segment]]
            }
        }
        foreach run $runs {
            lassign $run x0 x1 members
            set reached 0
            foreach x $row_stacks {
                if {$x0 <= $x && $x <= $x1} {
                    set reached 1
                    break
                }
            }
            if {$reached} continue
            foreach segment $members {
                lappend floating [format "%s y %.2f x %.2f-%.2f" $net_name [um [expr {($y0 + $y1) / 2}]] \
                    [um [lindex $segment 0]] [um [lindex $segment 1]]]
            }
        }
    }
}
check {$rail_count > 0 && ![llength $floating]} \
    "followpin rails: $rail_count segments, [llength $floating] without a via stack to a TopMetal1 strap of their net [lrange $floating 0 3]"

# Scan chains
proc clock_of {inst} {
    set inverted 0
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [list [$port getName] $inverted] }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq ""} break
        set cell [[$driver getMaster] getName]
        if {[regexp {_(inv|clkinv)_} $cell]} { set inverted [expr {!$inverted}] }
        set input [expr {[regexp {lgcp} $cell] ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} break
        set net [[$driver findITerm $input] getNet]
    }
    return {}
}
# The next register of a chain, or the chain's scan output, through the repair buffers
proc scan_successor {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set name [[$pin getMTerm] getName]
                if {$name eq "SCD"} { return [list [$pin getInst] 0] }
                set cell [[[$pin getInst] getMaster] getName]
                if {$name eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                    foreach output [[$pin getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
                    }
                }
            }
            foreach out [$net getBTerms] { if {[$out getName] eq $port} { return [list "" 1] } }
        }
        set nets $further
    }
    return [list "" 0]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] [clock_of $inst] }
}
set seen {}
set chains_ok 1
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set chain {}
    set ended 0
    while {$net ne "NULL" && [llength $chain] <= $max_chain + 1} {
        lassign [scan_successor $net "scan_out\[$index\]"] next ended
        if {$next eq ""} break
        lappend chain [$next getName]
        set net [[$next findITerm Q] getNet]
    }
    set domains [lsort -unique [lmap name $chain {lindex [dict get $scan_flops $name] 0}]]
    set wanted [expr {$index == 15 ? "ring_clk" : "core_clk"}]
    set edges [lmap name $chain {lindex [dict get $scan_flops $name] 1}]
    set falling_first [expr {[lsearch -exact [lrange $edges [llength [lsearch -all $edges 1]] end] 1] < 0}]
    set last_first_stage 0
    if {[llength $chain]} {
        set last [$block findInst [lindex $chain end]]
        set driver ""
        foreach pin [[[$last findITerm D] getNet] getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        # A register fed from the other clock, or a reset synchronizer's first stage fed by a tie
        if {$driver ne "" && [dict exists $scan_flops [$driver getName]] &&
            [lindex [dict get $scan_flops [$driver getName]] 0] ne [lindex [dict get $scan_flops [lindex $chain end]] 0]} {
            set last_first_stage 1
        }
        if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} { set last_first_stage 1 }
    }
    set ok [expr {$ended && [llength $chain] > 0 && [llength $chain] <= $max_chain && $domains eq [list $wanted] && $falling_first && !$last_first_stage}]
    if {!$ok} {
        set chains_ok 0
        puts [format "      chain %2d: %d registers, ended %d, clocks %s, falling edge first %d, ends on a first stage %d" \
            $index [llength $chain] $ended $domains $falling_first $last_first_stage]
    }
    foreach name $chain { dict incr seen $name }
}
set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
set repeated [llength [lmap {name count} $seen {if {$count > 1} {set name} else continue}]]
check {$chains_ok} "$chain_count chains of at most $max_chain registers, chain 15 on ring_clk alone, falling edge first, none ending on a synchronizer"
check {$missing == 0 && $repeated == 0} "every scan register in one chain ($missing missing, $repeated repeated, [dict size $scan_flops] in all)"

# West column density
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $macro_west} continue
    set rows_area [expr {$rows_area + [um [expr {min([$box xMax], $macro_west) - [$box xMin]}]] * [um [$box dy]]}]
}
set cells_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    if {$x < $macro_west} { set cells_area [expr {$cells_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
set density [expr {$rows_area > 0 ? $cells_area / $rows_area : 1.0}]
check {$density <= $platform_density} [format "west column density %.1f%% (platform placement density %.0f%%)" \
    [expr {100.0 * $density}] [expr {100.0 * $platform_density}]]

if {$failures} {
    puts "$failures floorplan checks failed"
    exit 1
}
puts "floorplan checks passed, $opens open item(s) listed in signoff/pending"
