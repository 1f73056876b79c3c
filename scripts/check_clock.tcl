# Clock tree targets: insertion delay, skew, clock slew and the trunk wire report

source $::env(FLOW_VARS)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/ihp-sg13g2/colyton_cpe/base/6_final.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/clockcheck/[file tail [file dirname $database]]"}]
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
if {$mode ni {func shift}} {
    puts "FAIL mode: $mode is neither func nor shift"
    exit 1
}
file mkdir $out_dir

# Limits
set insertion_limit 2.7
set skew_limit 0.6
set slew_limit 0.4
set corners {slow fast}

set failures 0
proc result {passed item text} {
    global failures
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Design and constraints
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Clock sinks
# Register clock pins as the timer lists them, and the SRAM macros' port clocks.
set sinks [dict create]
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] register }
foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} { dict set sinks [get_full_name $pin] sram }
}

# Clock network
# From each clock's source port, follow the nets and every combinational arc (buffers, inverters,
# clock gates) until a sink. The walk yields the network's pins, its nets, and which nets feed
# sinks or clock gates (leaf) or only other tree cells (trunk).
proc pin_net {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
        set term [$pin term]
        if {$term ne "NULL"} { set net [$term net] }
    }
    return $net
}

proc walk_clocks {} {
    global sinks network_pins network_nets sink_clocks stray_pins diode_pins
    set network_pins [dict create]
    set network_nets [dict create]
    set sink_clocks [dict create]
    set stray_pins {}
    set diode_pins {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set todo {}
        foreach source [get_property $clock sources] { lappend todo $source }
        while {[llength $todo]} {
            set driver [lindex $todo 0]
            set todo [lrange $todo 1 end]
            dict set network_pins [get_full_name $driver] $driver
            set net [pin_net $driver]
            if {$net eq "NULL"} continue
            set net_name [get_full_name $net]
            if {[dict exists $network_nets $net_name]} continue
            set kinds {}
            set pins [$net pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {[$pin is_top_level_port] || ![$pin is_load]} continue
                set pin_name [get_full_name $pin]
                dict set network_pins $pin_name $pin
                if {[dict exists $sinks $pin_name]} {
                    dict set sink_clocks $pin_name $clock_name
                    lappend kinds sink
                    continue
                }
                # A clock gate sits at the leaf level beside its registers, so the net into it is a leaf.
                if {[string match sg13g2_slgcp* [get_property [$pin instance] ref_name]]} { lappend kinds gate }
                # The antenna diodes at the SRAM clock pins have no function and no arc.
                if {[get_property [$pin instance] ref_name] eq "sg13g2_antennanp"} {
                    lappend diode_pins $pin_name
                    continue
                }
                set followed 0
                foreach edge [get_timing_edges -from $pin] {
                    if {[$edge role] ne "combinational" || [$edge is_disabled_constant]} continue
                    lappend todo [$edge to_pin]
                    set followed 1
                }
                if {$followed} {
                    lappend kinds tree
                } else {
                    lappend stray_pins $pin_name
                    lappend kinds stray
                }
            }
            $pins finish
            dict set network_nets $net_name [dict create net $net clock $clock_name \
                kind [expr {"sink" in $kinds || "gate" in $kinds ? "leaf" : "trunk"}] \
                mixed [expr {"sink" in $kinds && "tree" in $kinds}]]
        }
    }
}
walk_clocks

# Parasitics
# A routed database is extracted with the platform's rules, and the SPEF is kept for later runs on
# the same database. The rules are nominal, so both corners get the same parasitics. Faults are
# planted afterwards, so their new nets have none and an altered wire keeps its old extraction.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set rules [lindex [glob -nocomplain $::env(PLATFORM_DIR)/*rcx*.rules] 0]
if {!$routed} {
    estimate_parasitics -placement
    puts "parasitics: estimate_parasitics -placement, because the database has no routed wire"
} elseif {$rules ne ""} {
    set spef $out_dir/[file rootname [file tail $database]].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
    }
    read_spef $spef
    set bare {}
    dict for {name entry} $network_nets {
        if {[[sta::sta_to_db_net [dict get $entry net]] getWire] eq "NULL"} continue
        if {[[dict get $entry net] wire_capacitance [sta::find_scene slow] max] <= 0} { lappend bare $name }
    }
    result [expr {[llength $bare] == 0}] parasitics \
        "extract_parasitics with [file tail $rules] (nominal RC at both corners) into $spef,\
 [llength $bare] routed clock nets without wire capacitance[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
} else {
    estimate_parasitics -global_routing
    puts "parasitics: estimate_parasitics -global_routing, because the platform has no extraction rules"
}

# Planted faults
proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc trunk_nets_of {clock_name} {
    global network_nets
    set found {}
    dict for {name entry} $network_nets {
        if {[dict get $entry kind] eq "trunk" && [dict get $entry clock] eq $clock_name} { lappend found $name }
    }
    return [lsort $found]
}

# The longest segment of a clock's trunk on a layer at the trunk width or wider
proc longest_wide_segment {layer clock_name} {
    global network_nets
    set longest 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach name [trunk_nets_of $clock_name] {
        set wire [[sta::sta_to_db_net [dict get $network_nets $name net]] getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                if {min($x1 - $x0, $y1 - $y0) < 2 * [$layer getWidth]} continue
                if {max($x1 - $x0, $y1 - $y0) > $longest} {
                    set longest [expr {max($x1 - $x0, $y1 - $y0)}]
                    set chosen [list $name $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    if {$longest == 0} {
        puts "FAIL fault: no wide [$layer getName] segment on the trunk of $clock_name"
        exit 1
    }
    return $chosen
}

set fault_target ""
switch -- $fault {
    "" {}
    sram_delay {
        # One SRAM clock pin is moved behind three delay cells.
        set pin_name [lindex [lsort [dict keys [dict filter $sinks value sram]]] 0]
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        set net [$iterm getNet]
        lassign [[$iterm getInst] getOrigin] x y
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        $iterm disconnect
        for {set stage 1} {$stage <= 3} {incr stage} {
            set inst [odb::dbInst_create $block $master clockcheck_delay_$stage]
            place_at $inst $x $y
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block clockcheck_delay_net_$stage]
            [$inst findITerm X] connect $net
        }
        $iterm connect $net
        set fault_target $pin_name
        puts "FAULT sram_delay $fault_target: the SRAM clock pin is behind three sg13g2_dlygate4sd3_1"
    }
    slew_buffer {
        # The trunk buffer with the most loads on core_clk becomes the weakest buffer.
        set chosen ""
        set most 0
        foreach name [trunk_nets_of core_clk] {
            set net [dict get $network_nets $name net]
            set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
            if {$loads > $most} {
                set most $loads
                set chosen $net
            }
        }
        set driver [lindex [get_pins -of_objects $chosen -filter "direction==output"] 0]
        set inst [sta::sta_to_db_inst [$driver instance]]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
        set fault_target [get_full_name $chosen]
        puts "FAULT slew_buffer $fault_target: its driver [get_full_name [$driver instance]] is now sg13g2_buf_1"
    }
    trunk_wire {
        # The widest routed trunk net of core_clk is rerouted as one Metal3 and one narrow Metal4 path.
        set chosen ""
        set widest 0
        foreach name [trunk_nets_of core_clk] {
            set net [sta::sta_to_db_net [dict get $network_nets $name net]]
            if {[$net getWire] eq "NULL"} continue
            set box [$net getTermBBox]
            if {[$box dx] + [$box dy] > $widest} {
                set widest [expr {[$box dx] + [$box dy]}]
                set chosen $net
                set fault_target $name
            }
        }
        if {$chosen eq ""} {
            puts "FAIL fault: no routed trunk wire to alter"
            exit 1
        }
        set box [$chosen getTermBBox]
        odb::dbWire_destroy [$chosen getWire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $chosen]
        $encoder newPath [$tech findLayer Metal3] ROUTED
        $encoder addPoint [$box xMin] [$box yMin]
        $encoder addPoint [$box xMax] [$box yMin]
        $encoder newPath [$tech findLayer Metal4] ROUTED
        $encoder addPoint [$box xMax] [$box yMin]
        $encoder addPoint [$box xMax] [$box yMax]
        $encoder end
        puts "FAULT trunk_wire $fault_target: rerouted on Metal3 and on Metal4 at the default width"
    }
    trunk_spacing {
        # A new signal wire runs on Metal4 beside the longest wide Metal4 segment of core_clk's
        # trunk, 0.3 um from its edge.
        set layer [$tech findLayer Metal4]
        lassign [longest_wide_segment $layer core_clk] fault_target x0 y0 x1 y1
        set offset [expr {round(0.3 * $dbu) + [$layer getWidth] / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create [odb::dbNet_create $block clockcheck_spacing_net]]
        $encoder newPath $layer ROUTED
        if {$x1 - $x0 >= $y1 - $y0} {
            $encoder addPoint $x0 [expr {$y1 + $offset}]
            $encoder addPoint $x1 [expr {$y1 + $offset}]
        } else {
            $encoder addPoint [expr {$x1 + $offset}] $y0
            $encoder addPoint [expr {$x1 + $offset}] $y1
        }
        $encoder end
        puts "FAULT trunk_spacing $fault_target: a Metal4 wire of clockcheck_spacing_net runs 0.3 um from its edge"
    }
    trunk_macro {
        # The first SRAM by name is moved so that its outline, which its abstract blocks on Metal4,
        # lies 0.3 um from the longest wide Metal4 segment of core_clk's trunk.
        lassign [longest_wide_segment [$tech findLayer Metal4] core_clk] fault_target x0 y0 x1 y1
        set sram ""
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            if {$sram eq "" || [string compare [$inst getName] [$sram getName]] < 0} { set sram $inst }
        }
        set gap [expr {round(0.3 * $dbu)}]
        set outline [$sram getBBox]
        $sram setPlacementStatus PLACED
        if {$x1 - $x0 >= $y1 - $y0} {
            place_at $sram $x0 [expr {$y0 - $gap - [$outline getDY]}]
        } else {
            place_at $sram [expr {$x0 - $gap - [$outline getDX]}] $y0
        }
        puts "FAULT trunk_macro $fault_target: [$sram getName] now lies 0.3 um from its edge"
    }
    default {
        puts "FAIL fault: unknown fault $fault"
        exit 1
    }
}
if {$fault ne ""} walk_clocks

sta::find_requireds

# Sinks and their clocks
set unreached {}
foreach pin_name [dict keys $sinks] {
    if {![dict exists $sink_clocks $pin_name]} { lappend unreached $pin_name }
}
set counts {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers [llength [dict keys [dict filter $sink_clocks value $clock_name]]]
    set srams 0
    dict for {pin clock_of} $sink_clocks {
        if {$clock_of eq $clock_name && [dict get $sinks $pin] eq "sram"} { incr srams }
    }
    lappend counts "$clock_name [expr {$registers - $srams}] registers and $srams SRAM clock pins"
}
puts "sinks ($mode): [join $counts {, }]"

# Active edge of each sink
# The transition at the pin that launches the clock-to-output arc is the one that clocks it. Its
# arrival is measured from the source edge named in the path's tag, so the SRAMs and their capture
# registers, which get the rising transition from the falling edge of core_clk through an inverter,
# count from that falling edge.
set active_cache [dict create]
proc active_transition {pin} {
    global active_cache
    set cell [[$pin instance] liberty_cell]
    set key "[$cell name]/[[$pin liberty_port] name]"
    if {![dict exists $active_cache $key]} {
        set transition ""
        foreach edge [get_timing_edges -from $pin] {
            if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
        dict set active_cache $key $transition
    }
    return [dict get $active_cache $key]
}

set edge_times [dict create]
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set edge_times [get_name $clock] ^ [ns $rise]
    dict set edge_times [get_name $clock] v [ns $fall]
}

# latency: {scene clock} -> {pin latency}
set latency [dict create]
set no_edge {}
set many_edges {}
set falling [dict create]
dict for {pin_name clock_name} $sink_clocks {
    set pin [dict get $network_pins $pin_name]
    set transition [active_transition $pin]
    if {$transition eq ""} {
        lappend no_edge $pin_name
        continue
    }
    set rf [expr {$transition in {rise ^} ? "rise" : "fall"}]
    set edges {}
    set found [dict create]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $rf max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^(?:\d+ )?(\S+) [\^v]max (\S+) ([\^v]) } [$path tag] -> scene clock_of edge]} continue
            set value [expr {[ns [$path arrival]] - [dict get $edge_times $clock_of $edge]}]
            if {$edge ni $edges} { lappend edges $edge }
            if {![dict exists $found $scene $clock_of] || $value > [dict get $found $scene $clock_of]} {
                dict set found $scene $clock_of $value
            }
        }
        $paths finish
    }
    if {[dict size $found] == 0} {
        lappend no_edge $pin_name
        continue
    }
    if {[llength $edges] > 1 || [llength [dict keys [lindex [dict values $found] 0]]] > 1} { lappend many_edges $pin_name }
    if {$edges eq "v"} { dict set falling $pin_name 1 }
    dict for {scene clocks} $found {
        dict for {clock_of value} $clocks { dict set latency [list $scene $clock_of] $pin_name $value }
    }
}
set odd [concat $unreached $no_edge $many_edges $stray_pins]
result [expr {[llength $odd] == 0}] sinks \
    "[dict size $sinks] sinks, [llength $unreached] not reached from a clock port, [llength $no_edge] without a clocking\
 arrival, [llength $many_edges] clocked by more than one edge, [llength $stray_pins] other pins on clock nets,\
 [llength $diode_pins] antenna diodes"
foreach pin_name [lrange $odd 0 7] { puts "  $pin_name" }

# Insertion delay and skew
# Late arrivals with the long-life clock derates, at every register and SRAM clock pin.
if {$mode eq "func"} {
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach corner $corners {
            if {![dict exists $latency [list $corner $clock_name]]} {
                result 0 "insertion $clock_name $corner" "no sink has an arrival"
                continue
            }
            set values [dict get $latency [list $corner $clock_name]]
            set order [lsort -real -stride 2 -index 1 $values]
            lassign [lrange $order 0 1] early_pin early
            lassign [lrange $order end-1 end] late_pin late
            set falling_values {}
            dict for {pin value} $values {
                if {[dict exists $falling $pin]} { lappend falling_values $value }
            }
            result [expr {$late <= $insertion_limit}] "insertion $clock_name $corner" \
                [format "%.3f ns (limit %.1f), latest %s" $late $insertion_limit $late_pin]
            result [expr {$late - $early <= $skew_limit}] "skew $clock_name $corner" \
                [format "%.3f ns (limit %.1f), latest %s %.3f ns, earliest %s %.3f ns" [expr {$late - $early}] \
                     $skew_limit $late_pin $late $early_pin $early]
            if {[llength $falling_values]} {
                puts [format "  %s %s: %d sinks on the falling edge from %.3f to %.3f ns after it" $clock_name $corner \
                          [llength $falling_values] [tcl::mathfunc::min {*}$falling_values] [tcl::mathfunc::max {*}$falling_values]]
            }
            foreach {pin value} [lrange [lsort -real -decreasing -stride 2 -index 1 $values] 2 9] {
                puts [format "  %.3f ns %s" $value $pin]
            }
        }
    }
}

# Clock slew
# Every pin of the network: tree cell inputs and outputs, clock gates, dummy loads and sinks.
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set slews {}
    dict for {pin_name pin} $network_pins {
        set worst 0.0
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set text [$vertex slew_scenes_string $rf [list $scene] max false 4]
                if {![string is double -strict $text]} { set text 1e9 }
                set worst [expr {max($worst, $text)}]
            }
        }
        lappend slews $pin_name $worst
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $slews]
    # The worst pins over the limit, and the worst of a planted fault's net
    set over 0
    set listed {}
    set details {}
    foreach {pin_name value} $order {
        if {$value <= $slew_limit} break
        incr over
        set net_name [get_full_name [pin_net [dict get $network_pins $pin_name]]]
        if {$over <= 8 || ($net_name eq $fault_target && $fault_target ni $listed)} {
            lappend listed $net_name
            lappend details [format "  %.3f ns %s (net %s)" $value $pin_name $net_name]
        }
    }
    lassign [lrange $order 0 1] worst_pin worst
    result [expr {$over == 0}] "slew $mode $corner" \
        [format "%d pins, %d over %.1f ns, worst %.3f ns at %s" [dict size $network_pins] $over $slew_limit $worst $worst_pin]
    foreach line $details { puts $line }
}

# Trunk report
# Wire of each clock net by layer and width, from the routed wires. A trunk net's wire below
# Metal4, or narrower than twice the minimum width on Metal4 and Metal5, counts as pin access
# where its centre line lies within access_reach of one of the net's pins (the via stack and the
# router's jog to the access point); everywhere else it breaks the trunk rule. Clipping the
# centre line keeps the figures the same however the wire is split into segments. Every other
# shape on Metal4 and Metal5 must keep the rule's spacing from a trunk's wide wire.
if {$mode eq "func"} {
    # A planted fault writes its own report, so the self-test leaves the real one alone.
    set report_name [expr {$fault eq "" ? "clock_trunk.txt" : "selftest_${fault}_trunk.txt"}]
    set report [open $out_dir/$report_name w]
    proc note {text} {
        global report
        puts $text
        puts $report $text
    }
    proc um {units} {
        global dbu
        return [expr {double($units) / $dbu}]
    }

    set trunk_layers {Metal4 Metal5}
    set access_reach 2.0
    set reach [expr {round($access_reach * $dbu)}]
    set trunk_width [dict create]
    set trunk_spacing [dict create]
    foreach name $trunk_layers {
        set layer [$tech findLayer $name]
        dict set trunk_width $name [expr {2.0 * [$layer getWidth] / $dbu}]
        dict set trunk_spacing $name [expr {2 * [$layer getSpacing]}]
    }
    # Wide trunk segments in bins of 20 um, for the spacing search
    set bin [expr {20 * $dbu}]
    set wide_bins [dict create]

    # length: {kind layer width} -> um
    set length [dict create]
    set access 0.0
    set off_layer [dict create]
    set narrow [dict create]
    set unrouted {}
    set trunk_count 0
    set leaf_count 0
    set mixed_count 0
    set without_rule 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    dict for {net_name entry} $network_nets {
        set kind [dict get $entry kind]
        set net [sta::sta_to_db_net [dict get $entry net]]
        if {$kind eq "trunk"} {
            incr trunk_count
            if {[$net getNonDefaultRule] eq "NULL"} { incr without_rule }
        } else {
            incr leaf_count
            if {[dict get $entry mixed]} { incr mixed_count }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $net_name }
            continue
        }
        set pin_boxes {}
        foreach iterm [$net getITerms] { lappend pin_boxes [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend pin_boxes [$bterm getBBox] }
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                set width [um [expr {min($x1 - $x0, $y1 - $y0)}]]
                set run [um [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]]
                set key [list $kind $layer [format %.2f $width]]
                dict set length $key [expr {([dict exists $length $key] ? [dict get $length $key] : 0.0) + $run}]
                if {$kind ne "trunk" || $run == 0} continue
                set on_layer [dict exists $trunk_width $layer]
                if {$on_layer && $width >= [dict get $trunk_width $layer] - 0.001} {
                    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
                        for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                            dict lappend wide_bins [list $layer $column $row] [list $x0 $y0 $x1 $y1 [$net getName]]
                        }
                    }
                    continue
                }

                # Centre line of the segment, and the part of it near a pin
                set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
                if {$x1 - $x0 >= $y1 - $y0} {
                    lassign [list [expr {$x0 + $half}] [expr {$x1 - $half}] [expr {($y0 + $y1) / 2}] 0] from to across along_y
                } else {
                    lassign [list [expr {$y0 + $half}] [expr {$y1 - $half}] [expr {($x0 + $x1) / 2}] 1] from to across along_y
                }
                set near {}
                foreach box $pin_boxes {
                    if {$along_y} {
                        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high side_low side_high
                    } else {
                        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high side_low side_high
                    }
                    if {$across < $side_low - $reach || $across > $side_high + $reach} continue
                    set low [expr {max($from, $low - $reach)}]
                    set high [expr {min($to, $high + $reach)}]
                    if {$high > $low} { lappend near [list $low $high] }
                }
                set covered 0
                set reached $from
                foreach span [lsort -integer -index 0 $near] {
                    lassign $span low high
                    set low [expr {max($low, $reached)}]
                    if {$high > $low} {
                        incr covered [expr {$high - $low}]
                        set reached $high
                    }
                }
                set access [expr {$access + [um $covered]}]
                set beyond [expr {$run - [um $covered]}]
                if {$beyond <= 0} continue
                if {$on_layer} {
                    dict set narrow $net_name [expr {([dict exists $narrow $net_name] ? [dict get $narrow $net_name] : 0.0) + $beyond}]
                } else {
                    dict set off_layer $net_name [expr {([dict exists $off_layer $net_name] ? [dict get $off_layer $net_name] : 0.0) + $beyond}]
                }
            }
        }
    }

    # Shapes of other nets beside the wide trunk wire: routed and special wiring, segments and the
    # vias' metal, and the cells' pins and obstructions.
    proc near_trunk {layer x0 y0 x1 y1 owner} {
        global wide_bins bin trunk_spacing close_shapes
        set space [dict get $trunk_spacing $layer]
        set seen {}
        set found 0
        for {set column [expr {($x0 - $space) / $bin}]} {$column <= ($x1 + $space) / $bin} {incr column} {
            for {set row [expr {($y0 - $space) / $bin}]} {$row <= ($y1 + $space) / $bin} {incr row} {
                set key [list $layer $column $row]
                if {![dict exists $wide_bins $key]} continue
                foreach rect [dict get $wide_bins $key] {
                    lassign $rect left bottom right top trunk
                    if {$trunk eq $owner || $rect in $seen} continue
                    lappend seen $rect
                    set dx [expr {max(0, $left - $x1, $x0 - $right)}]
                    set dy [expr {max(0, $bottom - $y1, $y0 - $top)}]
                    if {$dx * $dx + $dy * $dy >= $space * $space} continue
                    set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
                    if {![dict exists $close_shapes $trunk] || $distance < [dict get $close_shapes $trunk]} {
                        dict set close_shapes $trunk $distance
                    }
                    set found 1
                }
            }
        }
        return $found
    }
    proc via_metal {via x y} {
        # A via's bounding box is the union of its boxes about its origin.
        set boxes [$via getBoxes]
        set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set found {}
        foreach box $boxes {
            lappend found [list [[$box getTechLayer] getName] [expr {$x - $left + [$box xMin]}] \
                [expr {$y - $bottom + [$box yMin]}] [expr {$x - $left + [$box xMax]}] [expr {$y - $bottom + [$box yMax]}]]
        }
        return $found
    }
    set close_shapes [dict create]
    set close_count 0
    set neighbour_count 0
    foreach net [$block getNets] {
        set owner [$net getName]
        set shapes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lappend shapes {*}[via_metal $via [$box xMin] [$box yMin]]
                } else {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set paths [odb::dbWirePathItr]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [odb::dbWirePathShape_shape_get $path_shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} { set via [$shape getVia] }
                        lappend shapes {*}[via_metal $via [$shape xMin] [$shape yMin]]
                    } else {
                        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        set on_layers 0
        foreach entry $shapes {
            lassign $entry layer x0 y0 x1 y1
            if {![dict exists $trunk_spacing $layer]} continue
            set on_layers 1
            incr close_count [near_trunk $layer $x0 $y0 $x1 $y1 $owner]
        }
        incr neighbour_count $on_layers
    }

    # Cell pins and obstructions on the trunk layers
    # Only the SRAMs have any, and their abstracts block Metal4 over the whole macro, so a trunk
    # beside one is measured from the outline, where the macro's own metal may lie further in.
    set master_shapes [dict create]
    set cell_count 0
    set unread_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $master_shapes $master_name]} {
            set boxes [lmap box [$master getObstructions] { list "" $box }]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] { lappend boxes [list [$mterm getName] $box] }
                }
            }
            set kept {}
            foreach entry $boxes {
                lassign $entry term box
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || ![dict exists $trunk_spacing [$layer getName]]} continue
                lappend kept [list $term [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            dict set master_shapes $master_name $kept
        }
        set kept [dict get $master_shapes $master_name]
        if {![llength $kept]} continue
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            lappend unread_cells "[$inst getName] ($orient)"
            continue
        }
        incr cell_count
        set width [$master getWidth]
        set height [$master getHeight]
        set origin [$inst getBBox]
        foreach entry $kept {
            lassign $entry term layer x0 y0 x1 y1
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            set owner ""
            if {$term ne ""} {
                set iterm [$inst findITerm $term]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set owner [[$iterm getNet] getName] }
            }
            incr close_count [near_trunk $layer [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
                [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] $owner]
        }
    }

    note "Clock wire of $database"
    note "$trunk_count trunk nets ($without_rule without a non-default rule), $leaf_count leaf nets ($mixed_count of them also drive tree cells)"
    note [format "%-6s %-10s %9s %12s" net layer "width um" "length um"]
    foreach kind {trunk leaf} {
        foreach key [lsort -dictionary [dict keys $length]] {
            lassign $key key_kind layer width
            if {$key_kind ne $kind} continue
            note [format "%-6s %-10s %9s %12.1f" $kind $layer $width [dict get $length $key]]
        }
    }
    note [format "trunk pin access (below Metal4 or narrow, within %.1f um of a pin): %.1f um" $access_reach $access]
    note "trunk spacing: the shapes of $neighbour_count nets and the pins and obstructions of $cell_count cells on [join $trunk_layers /] read against the wide trunk wire"

    set off_total 0.0
    dict for {name value} $off_layer { set off_total [expr {$off_total + $value}] }
    set narrow_total 0.0
    dict for {name value} $narrow { set narrow_total [expr {$narrow_total + $value}] }
    # The nets with the most wire off the rule, and a planted fault's net
    proc trunk_result {passed item text {values {}} {order -decreasing} {value_format "%.1f um"}} {
        global report fault_target
        result $passed $item $text
        puts $report "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
        set rank 0
        foreach {name value} [lsort -real $order -stride 2 -index 1 $values] {
            incr rank
            if {$rank <= 8 || $name eq $fault_target} { note [format "  $value_format %s" $value $name] }
        }
    }
    if {!$routed} {
        trunk_result 0 "trunk routed" "the database has no routed wire, so the trunk rule cannot be measured"
    } else {
        trunk_result [expr {[llength $unrouted] == 0}] "trunk routed" \
            "[llength $unrouted] clock nets without a wire[expr {[llength $unrouted] ? ", first [lindex $unrouted 0]" : ""}]"
        trunk_result [expr {[dict size $off_layer] == 0}] "trunk layers" \
            [format "%.1f um of trunk wire off %s beyond pin access on %d nets" $off_total [join $trunk_layers /] \
                 [dict size $off_layer]] $off_layer
        trunk_result [expr {[dict size $narrow] == 0}] "trunk width" \
            [format "%.1f um of trunk wire on %s narrower than %s um beyond pin access on %d nets" $narrow_total \
                 [join $trunk_layers /] [join [lsort -unique [dict values $trunk_width]] /] [dict size $narrow]] $narrow
        # Database names back to the timer's, as the other items give them
        set timer_names [dict create]
        dict for {net_name entry} $network_nets {
            dict set timer_names [[sta::sta_to_db_net [dict get $entry net]] getName] $net_name
        }
        set closest [dict create]
        dict for {name value} $close_shapes { dict set closest [dict get $timer_names $name] [um $value] }
        set spacing_text [join [lsort -unique [lmap value [dict values $trunk_spacing] {format %.2f [um $value]}]] /]
        set unread_text [expr {[llength $unread_cells] ? ", [llength $unread_cells] rotated cells not read, first [lindex $unread_cells 0]" : ""}]
        trunk_result [expr {$close_count == 0 && ![llength $unread_cells]}] "trunk spacing" \
            [format "%d shapes of other nets or cells closer than %s um to wide trunk wire on %s, beside %d trunk nets%s" \
                 $close_count $spacing_text [join $trunk_layers /] [dict size $closest] $unread_text] $closest -increasing "%.3f um"
    }
    close $report
}

if {$failures} {
    puts "check_clock ($mode): $failures items failed"
    exit 1
}
puts "check_clock ($mode): every item passed"
