# ECO on a routed database: drive, setup, hold and port repair, then incremental routing and fill

source $::env(FLOW_VARS)
set source_odb $::env(ECO_ODB)
set source_spef $::env(ECO_SPEF)
set report_path $::env(REPORTS_DIR)/eco.txt
set spef_dir $::env(ECO_WORK)
set corners {slow fast}
set fill_cells $::env(ECO_FILL_CELLS)
set started [clock seconds]
file mkdir $spef_dir $::env(REPORTS_DIR)

# Margins
# The flow repairs hold with 0.03 ns, and that left nothing once the block was extracted and
# signed off. We ask for 0.05 ns here, and for 0.02 ns of setup, to cover the nets that are
# timed on placement estimates during repair and extracted only at the end.
set setup_margin 0.02
set hold_margin 0.05
# As the mode SDCs set it
set fanout_limit 8

proc note {text} {
    global started
    puts [format "eco %6.1f min: %s" [expr {([clock seconds] - $started) / 60.0}] $text]
}

# Design and constraints
# Sign-off's functional mode is repaired, not the flow's SDC: that one leaves scan_en free
# with no budget, which gives hold misses on paths that no sign-off mode times.
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
}
read_db $source_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/routing_resources.tcl
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl

# Parasitics
# The platform's rules are nominal only. As in the hand-off extraction, every capacitance is
# scaled through the unit line, up 12% for the slow corner and down 12% for the fast one.
# Extraction rewrites the wires of every net in its own order, and the detailed router reads
# wires in that order back with false segments that short whole rows of tracks, or break the
# connectivity of nets that it never touched (128 in a second ECO on an extracted database,
# DRT-0206, run E4). The routed block is therefore extracted in a session of its own, from a copy
# of the database, so the wires of this session are never rewritten.
proc read_scaled {nominal name} {
    global spef_dir
    set channel [open $nominal r]
    set text [read $channel]
    close $channel
    if {[string first "*C_UNIT 1 PF" $text] < 0} { error "$nominal has no *C_UNIT 1 PF line" }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef $spef_dir/${name}_$corner.spef
        set channel [open $spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner $spef
    }
}

proc extract {name} {
    global spef_dir
    set copy $spef_dir/$name.odb
    set nominal $spef_dir/${name}_nominal.spef
    write_db $copy
    set script $spef_dir/$name.tcl
    set channel [open $script w]
    puts $channel "read_db $copy"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
    puts $channel "write_spef $nominal"
    close $channel
    exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script > $spef_dir/$name.log 2>@1
    read_scaled $nominal $name
    file delete $nominal $copy
}

# Figures
# Slew and capacitance come from the timer, fanout from the netlist, since the timer's own
# fanout check crashes in this build. Clock nets are counted apart: the ECO leaves them alone.
proc clock_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# The timer prints a flattened register's name with bare brackets, which the database escapes
# (u_bank2/read_capture\[31\]$_DFF_P_), so an instance pin is looked up through the timer.
proc pin_net {name} {
    global block
    if {[string first / $name] < 0} {
        set port [$block findBTerm $name]
        return [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return NULL }
    set iterm [sta::sta_to_db_pin $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc limit_violators {check} {
    tee -quiet -variable text [list report_check_types $check -violators -no_line_splits]
    set found {data {} clock {}}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} continue
        dict lappend found [expr {[clock_net [pin_net $pin]] ? "clock" : "data"}] "$pin $slack"
    }
    return $found
}

# The timer's violator list leaves out a pin that is over its capacitance limit by less than
# about a femtofarad: in run R18 it listed nothing while u_table0/u_sram/A_DOUT[5] stood at
# 64.29 fF against 64, the figure that sign-off reads from the same extraction. The worst pins are
# therefore listed with their figures and compared here, against the limit less a share of it.
proc capacitance_violators {margin} {
    set count 2000
    tee -quiet -variable text [list report_check_types -max_capacitance -max_count $count -no_line_splits -digits 6]
    set found {data {} clock {}}
    set listed 0
    set largest 0.0
    set last 0.0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $line -> pin limit load last]} continue
        incr listed
        set largest [expr {max($largest, $limit)}]
        set slack [expr {$limit * (1.0 - $margin) - $load}]
        if {$slack >= 0} continue
        dict lappend found [expr {[clock_net [pin_net $pin]] ? "clock" : "data"}] "$pin [format %.5f $slack]"
    }
    # The list is in order of slack, so a full one must reach past the margin of every limit in it.
    if {$listed == 0 || ($listed == $count && $last < $margin * $largest)} {
        error "capacitance check: $listed pins listed, the last at a slack of $last"
    }
    return $found
}

# Tie cells and ports under case analysis drive constants, which no limit applies to. Antenna
# diodes are no loads either.
proc constant_net {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { set driver [$port getName] }
    }
    if {$driver eq ""} { return 0 }
    set pin [sta::find_pin $driver]
    return [expr {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc fanout_violators {} {
    global block fanout_limit
    set found {data {} clock {}}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { incr loads }
        }
        if {$loads <= $fanout_limit || [constant_net $net]} continue
        dict lappend found [expr {[clock_net $net] ? "clock" : "data"}] "[$net getName] $loads"
    }
    return $found
}

# An output port counts as buffered when a buffer drives it, as sign-off counts it.
proc unbuffered_ports {} {
    global block
    set found {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [constant_net $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        if {![string match sg13g2_buf_* $driver]} { lappend found [$port getName] }
    }
    return $found
}

proc path_violators {corner side} {
    tee -quiet -variable text [list report_checks -corner $corner -path_delay $side -format end -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1 -digits 3]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) .*\s(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} { lappend found "$pin $slack" }
    }
    return $found
}

proc measure {} {
    set figures [dict create]
    dict set figures setup_wns [sta::worst_slack -corner slow -max]
    dict set figures setup_tns [sta::total_negative_slack -corner slow -max]
    dict set figures setup_paths [path_violators slow max]
    dict set figures hold_wns [sta::worst_slack -corner fast -min]
    dict set figures hold_tns [sta::total_negative_slack -corner fast -min]
    dict set figures hold_paths [path_violators fast min]
    dict set figures slew [limit_violators -max_slew]
    dict set figures cap [capacitance_violators 0.0]
    dict set figures fanout [fanout_violators]
    dict set figures ports [unbuffered_ports]
    return $figures
}

proc listing {items} {
    set text ""
    foreach item [lrange $items 0 19] { append text "\n    $item" }
    if {[llength $items] > 20} { append text "\n    and [expr {[llength $items] - 20}] more" }
    return $text
}

# Netlist snapshot
# Cells by master and place, and nets by the pins they join, so that the edits can be found.
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        foreach port [$net getBTerms] { lappend pins [$port getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

note "reading [file tail $source_spef]"
remove_fillers
read_scaled $source_spef before
set before [measure]
lassign [snapshot] cells_before nets_before
note "before: setup [format %.3f [dict get $before setup_wns]] ns, hold [format %.3f [dict get $before hold_wns]] ns"

# Clock network
# Clock nets are kept out of the edits, and so are the registers: a resized register would
# move its clock pin and send its leaf net back to the router. A dont_touch register would
# also refuse a buffer at its data pin, so its master is barred instead.
set released {}
foreach net [$block getNets] {
    if {[clock_net $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend released $net
    }
}
set register_masters [lsort -unique [lmap register [all_registers -cells] { get_property $register ref_name }]]
set_dont_use $register_masters
note "[llength $released] clock nets held, registers barred from resizing: $register_masters"
set size_barred [concat $::env(ECO_DONT_USE) $register_masters]

# Edits
# Nets that the edits change get placement estimates, and the others keep their extracted
# parasitics. Global routes would serve better, but those read back from the database's guides
# reach only some of a net's pins (RSZ-0074).
est::set_parasitics_src placement

# Port buffers
# A port that a register drives directly gets a buffer at its pin, made in the database like the
# flow's scan port buffers. It is held through the repairs below, and detailed placement puts it
# on a free site.
proc buffer_ports {} {
    global block released
    set port_master [[ord::get_db] findMaster sg13g2_buf_2]
    set core [$block getCoreArea]
    set port_buffers [unbuffered_ports]
    foreach name $port_buffers {
        set port [$block findBTerm $name]
        set net [$port getNet]
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
        set buffer [odb::dbInst_create $block $port_master [regsub -all {\W+} $name _]buffer]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $port disconnect
        set port_net [odb::dbNet_create $block $name]
        $port connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        $buffer setDoNotTouch 1
        lappend released $buffer
    }
    note "[llength $port_buffers] output ports buffered: $port_buffers"
}

# SRAM read registers at their pins
# Each SRAM output drives one capture register, which the wrappers mean to stand at the pin: a
# bank's read leaves about 0.45 ns for wire and skew, and the read's access time grows by about
# 2.2 ps per fF of load. The placer left them up to 317 um from their pins, drawn towards the
# prefetch buffers and the lane logic. In run R18, u_table0/read_capture[5] stood 295 um from its
# pin, with 64.3 fF on an output limited to 64 fF, and the worst bank read missed setup by 8 ps
# with 35 fF. A capture register further than read_reach from its pin is therefore moved in front
# of the pin with the tie cell of its reset, and legalization puts each on the nearest free site
# within the register's placement region. Its antenna diodes then follow it, so that they stay
# beside the gate that they protect.
set read_reach 20.0

proc read_registers_to_pins {} {
    global block read_reach register_masters
    set micron [$block getDbUnitsPerMicron]
    set leaves {}
    set followers {}
    set farthest 0.0
    lassign [snapshot] cells_then
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        foreach output [$sram getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} continue
            set registers {}
            set diodes {}
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                    lappend diodes $inst
                    continue
                }
                incr loads
                if {[[$inst getMaster] getName] in $register_masters} { lappend registers $iterm }
            }
            if {$loads != 1 || [llength $registers] != 1} continue
            set data [lindex $registers 0]
            set register [$data getInst]
            lassign [$output getAvgXY] found px py
            lassign [$data getAvgXY] found dx dy
            set distance [expr {double(abs($dx - $px) + abs($dy - $py)) / $micron}]
            if {$distance <= $read_reach} continue
            set farthest [expr {max($farthest, $distance)}]

            # In front of the pin, on the SRAM edge that holds it
            set master [$register getMaster]
            set x [expr {$px - [$master getWidth] / 2}]
            if {[$box yMax] - $py < $py - [$box yMin]} {
                set y [$box yMax]
            } else {
                set y [expr {[$box yMin] - [$master getHeight]}]
            }
            set cells [list $register]
            foreach iterm [$register getITerms] {
                set other [$iterm getNet]
                if {![$iterm isInputSignal] || $other eq "NULL" || [llength [$other getITerms]] != 2} continue
                foreach tie [$other getITerms] {
                    if {[string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} { lappend cells [$tie getInst] }
                }
            }
            foreach cell $cells {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            lappend followers [list $register $diodes]
            lappend leaves [[[$register findITerm CLK] getNet] getName]
        }
    }
    legalize $cells_then

    lassign [snapshot] cells_then
    foreach entry $followers {
        lassign $entry register diodes
        lassign [$register getLocation] x y
        foreach diode $diodes {
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
    }
    legalize $cells_then
    note [format "%d SRAM read registers moved to their pins, the farthest from %.1f um" [llength $followers] $farthest]
    return [lsort -unique $leaves]
}

# Distance from its SRAM pin of every load on an SRAM output, diodes among them
proc read_register_distances {} {
    global block
    set micron [$block getDbUnitsPerMicron]
    set distances {}
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        foreach output [$sram getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} continue
            lassign [$output getAvgXY] found px py
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                lappend distances [expr {double(abs($x - $px) + abs($y - $py)) / $micron}]
            }
        }
    }
    return $distances
}

# Drive, setup and hold
# The repair removes no buffers. Removing one merges the global routes of two nets, and routes
# read back from guides often miss the pin where they join (GRT-0703).
proc repair_block {} {
    global setup_margin hold_margin
    repair_design -verbose
    note "drive repaired"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    note "setup repaired"
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    note "hold repaired"
}

# Sizing on the routed extraction
# The repairs above time the nets that they make on Steiner estimates, and those read worse once
# routed: pass 1 of run E7 estimated +0.023 ns and routed -0.254, and a second repair of the same
# kind, on pass 1's extraction, estimated -0.060 and routed -0.248. A resized cell keeps its
# wires, so a resize reads off the extraction as it will route, but for its own pin access. On
# E7's layout one inverter of the worst path, sized up from 1 to 4 in the timer, took that path
# from -0.248 to +0.163 ns (run X1). The last pass therefore only resizes, but for buffers at
# drivers that have no stronger size. Data slew misses go first: each round puts the driver of
# every net over the limit one size up in its family.
proc stronger_cell {master} {
    global size_barred
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { return "" }
    set best ""
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {![regexp {_([0-9]+)$} $name -> other] || "${family}_$other" ne $name} continue
        if {$other <= $size || $name in $size_barred} continue
        if {$best eq "" || $other < [lindex $best 1]} { set best [list $name $other] }
    }
    return [lindex $best 0]
}

# The data nets over the slew limit less a margin, or over their driver's capacitance limit less
# a share of it, each once. The margins cover a net that a later pass routes again as a
# neighbour: in run R13 the last pass left one inverter's net of seven loads at 1.002 ns, which
# the pass before had read just under the limit. A net over the capacitance limit takes the same
# repair, a stronger driver or a buffer at the driver, which is the only repair for an SRAM output.
set slew_margin 0.03
set capacitance_margin 0.03

proc slew_nets {} {
    global slew_margin capacitance_margin
    set_max_transition [expr {$::longlife_data_transition - $slew_margin}] [current_design]
    set violators [limit_violators -max_slew]
    set_max_transition $::longlife_data_transition [current_design]
    set over_capacitance [capacitance_violators $capacitance_margin]
    set nets {}
    foreach entry [concat [dict get $violators data] [dict get $over_capacitance data]] {
        set net [pin_net [lindex $entry 0]]
        if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    return $nets
}

proc size_for_slew {} {
    global register_masters
    set resized 0
    for {set round 1} {$round <= 4} {incr round} {
        set drivers {}
        foreach net [slew_nets] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
            }
        }
        set changed 0
        foreach inst [lsort -unique $drivers] {
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || $master in $register_masters} continue
            set stronger [stronger_cell $master]
            set cell [sta::find_instance [$inst getName]]
            if {$stronger eq "" || $cell eq "NULL"} continue
            replace_cell $cell $stronger
            incr changed
        }
        incr resized $changed
        note "slew sizing round $round: $changed drivers one size up"
        if {!$changed} break
    }
    return $resized
}

# A driver with no stronger size, such as the readers' a22oi_1 on their long single-load nets
# to the merger, or a register, gets a buffer at its output pin instead. The repair's own drive
# check leaves those nets: on E7's layout it found 12 of them over the limit and changed one
# (run X1). The buffer's two nets are estimated, which for a net of two pins is near its route.
proc buffer_for_slew {} {
    global block
    set micron [$block getDbUnitsPerMicron]
    set buffered 0
    foreach net [slew_nets] {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || [$net isDoNotTouch]} continue
        lassign [$driver getAvgXY] found x y
        if {!$found} continue
        incr buffered
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
    }
    note "slew buffers: $buffered nets"
    return $buffered
}

# Setup is then taken by resizing alone, one cell at a time in the timer, which keeps the
# extracted parasitics of the resized cell's nets. The resizer's own repair, with resizing and
# pin swaps only, estimated +0.023 ns in run E8 and routed -0.251 (the cause was not isolated; a
# pin swap sends nets to other pins, which the router then lays anew). This loop offers each
# cell on a failing path the next size up in its family, and keeps it only where the total
# negative slack improves, the worst slack gets no worse and hold at fast stays at its margin or
# where it was. On E8's layout it took setup from -0.251 to +0.035 ns with 13 cells (run X2).
# A larger cell also loads its input net more, so a resize that adds a pin over the slew limit
# is undone as well.
proc size_paths {rounds} {
    global register_masters hold_margin
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max 0 -corner slow]
        if {![llength $paths]} break
        # The paths go stale with the first resize, so their cells are collected first.
        set cells [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                dict set cells [get_full_name $cell] $cell
            }
        }
        set tried 0
        set changed 0
        foreach cell [dict values $cells] {
            set master [get_property $cell ref_name]
            if {$master in $register_masters || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
            set stronger [stronger_cell $master]
            if {$stronger eq ""} continue
            set wns [sta::worst_slack -corner slow -max]
            set tns [sta::total_negative_slack -corner slow -max]
            set hold [sta::worst_slack -corner fast -min]
            set slews [sta::max_slew_violation_count]
            replace_cell $cell $stronger
            incr tried
            if {[sta::worst_slack -corner slow -max] >= $wns
                && [sta::total_negative_slack -corner slow -max] > $tns + 1e-4
                && [sta::worst_slack -corner fast -min] >= min($hold, $hold_margin)
                && [sta::max_slew_violation_count] <= $slews} {
                incr changed
            } else {
                replace_cell $cell $master
            }
        }
        incr kept $changed
        note "path sizing round $round: $tried cells tried, $changed kept,\
            setup [format %.3f [sta::worst_slack -corner slow -max]] ns"
        if {!$changed} break
    }
    return $kept
}

proc repair_sizes {} {
    set resized [size_for_slew]
    set buffered [buffer_for_slew]
    set sized [size_paths 6]
    note "sizes repaired: $resized drivers up and $buffered buffers for slew, $sized cells up for setup"
}

# Legalization
# Cells that are where the snapshot had them are locked, so only new and resized cells move.
proc legalize {cells_then} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_then $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now eq [dict get $cells_then $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Changes since a snapshot
# A net is changed when its pins changed, or when a cell on it was added, resized or moved.
proc changes {cells_then nets_then} {
    global block
    lassign [snapshot] cells_now nets_now
    set changed_cells {}
    dict for {name place} $cells_now {
        if {![dict exists $cells_then $name] || [dict get $cells_then $name] ne $place} { lappend changed_cells $name }
    }
    set removed_cells {}
    dict for {name place} $cells_then {
        if {![dict exists $cells_now $name]} { lappend removed_cells $name }
    }
    set changed_nets [dict create]
    dict for {name pins} $nets_now {
        if {![dict exists $nets_then $name] || [dict get $nets_then $name] ne $pins} { dict set changed_nets $name 1 }
    }
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed_nets [$net getName] 1 }
        }
    }
    return [list $changed_cells $removed_cells $changed_nets]
}

# Neighbour nets
# A kept wire of another net over a cell that was added, resized or moved blocks that cell's
# pins, and the router clears such conflicts only slowly, since it leaves kept wires alone in
# its first passes. Signal nets with wire on Metal1 or Metal2, or a via down to them, within
# half a micron of such a cell are therefore routed again as well.
# Clock leaf nets, which have no rule and are not held (see Detailed routing), are treated alike.
proc lower_shape {shape} {
    if {![$shape isVia]} {
        return [expr {[[$shape getTechLayer] getName] in {Metal1 Metal2}}]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [expr {[[$via getBottomLayer] getName] in {Metal1 Metal2}}]
}

proc over_changed_cell {shape bins bin_size} {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach area [dict get $bins $bx,$by] {
                lassign $area ax0 ay0 ax1 ay1
                if {$x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0} { return 1 }
            }
        }
    }
    return 0
}

proc neighbour_nets {changed_cells rerouted} {
    global block
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set bin_size [expr {10 * [$block getDbUnitsPerMicron]}]
    set bins [dict create]
    foreach name $changed_cells {
        set box [[$block findInst $name] getBBox]
        set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lassign $area x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                dict lappend bins $bx,$by $area
            }
        }
    }
    set found {}
    set path_iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set leaf [expr {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"}]
        if {([$net getSigType] ne "SIGNAL" && !$leaf) || [dict exists $rerouted [$net getName]]
            || [$net getWire] eq "NULL"} continue
        set hit 0
        $path_iterator begin [$net getWire]
        while {!$hit && [$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[lower_shape $shape] && [over_changed_cell $shape $bins $bin_size]} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} { lappend found [$net getName] }
    }
    return $found
}

# Detailed routing
# The settings of the flow's own run. The layers (Metal2 to Metal5) come from the global route
# settings above.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report

# The router reads the clock nets' double-width wires back with their non-default rule as 456
# spacing violations on Metal4 and Metal5 in the flow's clean database (3 without the rule, run
# D1), and rips those nets up. The wires it writes back for them lose segments: 123 clock nets
# had no wire capacitance after R8's ECO. The rules are therefore taken off the nets while the
# router runs and put back after it. The wires keep their width in the database, which their path
# rules carry, but the router reads every segment at the layer's default width.
# Even so the router rewrites a few clock nets. In run E5 it broke the two clock port nets
# (core_clk lost its Metal4 run from the port to the root buffers), and with those kept it broke
# three nets that it had rerouted for the rule-free violations (run E6). The ECO changes no clock
# net, so the wire of every clock net is copied once, before the first pass, and each routing
# puts these copies back in place of the router's wires. In run E7 the copies were taken at each
# routing instead, and three clock nets in one spot came back rerouted at the default width;
# a copy taken before anything has run cannot carry such a change. A net that gained a pin
# since the start, such as an antenna diode, is left to the router. Each put-back wire is
# compared with the net's encoding from the start, and the report fails on any difference.
# The layout was still not clean: since the router saw the trunks' 0.4 um segments as 0.2 um ones,
# it routed other nets beside them at the default spacing, and a clock net that it had moved came
# back over two nets laid in its place. Sign-off of E8's layout (run R9) found 309 Metal4 and
# Metal5 spacing violations beside clock wires and one short. Routing with the clock nets as
# special wiring at their drawn widths (run E10, runs/e10_clock_special_wiring.patch) began
# at 6,091 violations and stood at 39 after eight iterations, and is not applied.
# The router does read a wire's patch rectangles at their size, and it leaves a net alone whose
# first path is of type FIXED. While it runs, each kept clock wire is therefore given to it as
# FIXED, with a patch over every segment wider than the layer's default. On R8's database the
# router read this with no violation and changed none of the 2,774 clock wires (run T8). The
# patch is widened by 0.21 um on each side, the trunk rule's spacing of 0.42 um less the kit's
# 0.21 um beside a line end or a short run, as in the route stage (flow/route_clock_hold.tcl).
# With 0.18 um the router put signal vias 0.39 to 0.415 um from a trunk's end.
source $::env(PROJECT_DIR)/flow/clock_wires.tcl

set trunk_bloat [expr {round(0.21 * [$block getDbUnitsPerMicron])}]

# Only the nets with a rule, the trunks and the tree's upper levels, are held this way. The
# leaf nets are drawn at the default width and the router may read and route them again like any
# signal net. Held as FIXED wiring in run R13, one leaf net kept its Metal2 run over the output
# pin of a buffer that the ECO had sized up, and the router dropped that net's Via1 and Metal2
# onto it without a violation (a short at sign-off). Once the router has read a net as FIXED, it
# also never routes it again in the same session: in run E14 three leaf nets released as
# neighbours after the first routing were left without a wire.
set clock_wires [dict create]
set leaf_wires [dict create]
foreach net [$block getNets] {
    if {![clock_net $net] || [$net getWire] eq "NULL"} continue
    if {[$net getNonDefaultRule] eq "NULL"} {
        dict set leaf_wires $net [wire_encoding $net]
        continue
    }
    set copy [copy_wire $block $net]
    dict set clock_wires $net [list [llength [$net getITerms]] [wire_encoding $net] $copy]
}
note "[dict size $clock_wires] clock net wires with a rule kept, [dict size $leaf_wires] leaf nets left to the router"
set clock_wires_changed {}
set clock_wires_moved {}
set clock_wires_differ {}

proc route {} {
    global drc_report block clock_wires clock_wires_changed clock_wires_moved clock_wires_differ trunk_bloat
    set ruled {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend ruled $net $rule
            $net setNonDefaultRule NULL
        }
    }
    # Clock wires that differ from the start before the router runs: none should.
    set changed {}
    set fixed [dict create]
    dict for {net entry} $clock_wires {
        lassign $entry pins encoding copy
        if {$pins != [llength [$net getITerms]]} continue
        if {[wire_encoding $net] ne $encoding} { lappend changed [$net getName] }
        fixed_clock_wire $net $copy $trunk_bloat
        dict set fixed $net [wire_encoding $net]
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    foreach {net rule} $ruled { $net setNonDefaultRule $rule }
    set moved {}
    dict for {net encoding} $fixed {
        if {[wire_encoding $net] ne $encoding} { lappend moved [$net getName] }
    }
    set restored 0
    set differ {}
    dict for {net entry} $clock_wires {
        lassign $entry pins encoding copy
        if {$pins != [llength [$net getITerms]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        $wire append $copy
        incr restored
        if {[wire_encoding $net] ne $encoding} { lappend differ [$net getName] }
    }
    lappend clock_wires_changed {*}$changed
    lappend clock_wires_moved {*}$moved
    lappend clock_wires_differ {*}$differ
    note "clock wires put back: $restored; changed before routing: [llength $changed][listing $changed];\
        rewritten by the router: [llength $moved][listing $moved]; different after: [llength $differ][listing $differ]"
}

# Passes
# Each pass repairs, legalizes only what it changed and routes that again. The first times the
# nets that it changes on placement estimates, which take the straight Steiner length, while the
# merger nets around the SRAM rows were routed up to 2.6 times their half perimeter (run E3). The
# later passes work on the extraction of the routed block, so they see those nets as routed, and
# only resize (see Sizing on the routed extraction). There are up to three of them, since E9's
# one sizing pass routed at -0.058 ns with four slew pins on two nets, which only an extraction
# after it shows, and E14's second estimated +0.024 ns and routed -0.040 ns. Every pass but the
# last is extracted, and the passes stop at the first that routes clean.
set passes 4
set rerouted_all [dict create]
set neighbours 0
set touched_clock {}
set leaves_released {}
set read_leaves {}
set read_distances_before [read_register_distances]
set antenna_rounds 0
set pass_lines {}
for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [snapshot] cells_pass nets_pass
    foreach object $released { $object setDoNotTouch 1 }
    global_route -start_incremental
    if {$pass == 1} {
        buffer_ports
        set read_leaves [read_registers_to_pins]
        repair_block
    } else {
        repair_sizes
    }
    set diodes [macro_diode_insert $block]
    note "pass $pass: [llength $diodes] antenna diodes at the SRAMs inserted"
    legalize $cells_pass

    # The hold ends before routing, since the antenna repair must be free to put a diode on any
    # net. In run G1's ECO it stopped on a held clock net (ODB-0373).
    foreach object $released { $object setDoNotTouch 0 }
    check_placement
    lassign [changes $cells_pass $nets_pass] changed_cells removed_cells rerouted
    set near [neighbour_nets $changed_cells $rerouted]
    set near_leaves {}
    foreach name $near {
        dict set rerouted $name 1
        if {[clock_net [$block findNet $name]]} { lappend near_leaves $name }
    }
    lappend leaves_released {*}$near_leaves
    incr neighbours [llength $near]
    note "pass $pass: [llength $near] neighbour nets with wire over changed cells, clock leaf nets among them\
        [llength $near_leaves][listing $near_leaves]"
    foreach name [dict keys $rerouted] {
        set net [$block findNet $name]
        if {[clock_net $net] && $name ni $leaves_released && $name ni $read_leaves} { lappend touched_clock $name }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set rerouted_all $name 1
    }
    global_route -end_incremental
    note "pass $pass: [dict size $rerouted] nets to route again, [llength $changed_cells] cells added or changed,\
        [llength $removed_cells] removed"
    set estimated [measure]
    note "pass $pass estimated: setup [format %.3f [dict get $estimated setup_wns]] ns at\
        [llength [dict get $estimated setup_paths]] endpoints, hold [format %.3f [dict get $estimated hold_wns]] ns,\
        [llength [dict get $estimated slew data]] data pins over the slew limit[listing [dict get $estimated slew data]]"

    if {![dict size $rerouted]} {
        lappend pass_lines [format "pass %d: nothing left that the repair could change" $pass]
        break
    }
    route
    note "pass $pass routed"
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        route
        incr rounds
    }
    incr antenna_rounds $rounds
    note "pass $pass: $rounds antenna repair rounds"
    set line [format "pass %d: %d cells added or changed, %d nets routed again, estimated setup %.3f ns, hold %.3f ns" \
        $pass [llength $changed_cells] [dict size $rerouted] [dict get $estimated setup_wns] [dict get $estimated hold_wns]]
    if {$pass == $passes} {
        lappend pass_lines $line
        break
    }

    extract pass$pass
    set routed [measure]
    append line [format ", routed setup %.3f ns at %d endpoints, hold %.3f ns, %d data slew pins" \
        [dict get $routed setup_wns] [llength [dict get $routed setup_paths]] [dict get $routed hold_wns] \
        [llength [dict get $routed slew data]]]
    lappend pass_lines $line
    note $line
    if {[dict get $routed setup_wns] >= 0 && [dict get $routed hold_wns] >= 0 && ![llength [dict get $routed slew data]] \
            && ![llength [dict get $routed cap data]]} break
}
lassign [snapshot] cells_after
lassign [changes $cells_before $nets_before] changed_cells removed_cells
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set diodes_missing [macro_diode_missing $block]

# Fill and supplies
filler_placement $fill_cells
global_connect
set placement_errors [catch { check_placement } placement_message]

# Clock wires as written: each clock net whose pins are those of the start keeps its wire.
set leaves_rewritten 0
dict for {net encoding} $leaf_wires {
    if {[wire_encoding $net] ne $encoding} { incr leaves_rewritten }
}
set clock_wires_final {}
set clock_wires_left 0
dict for {net entry} $clock_wires {
    lassign $entry pins encoding
    if {$pins != [llength [$net getITerms]]} {
        incr clock_wires_left
    } elseif {[wire_encoding $net] ne $encoding} {
        lappend clock_wires_final [$net getName]
    }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# After
extract after
set after [measure]
note "after: setup [format %.3f [dict get $after setup_wns]] ns, hold [format %.3f [dict get $after hold_wns]] ns"
set setup_report $::env(REPORTS_DIR)/eco_setup.rpt
tee -quiet -file $setup_report [list report_checks -corner slow -path_delay max -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3]

set drc_count 0
if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set drc_count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
}
set unrouted [expr {![design_is_routed]}]

# Report
set added [dict create]
set resized 0
foreach name $changed_cells {
    set master [lindex [dict get $cells_after $name] 0]
    if {![dict exists $cells_before $name]} {
        dict incr added $master
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        incr resized
    }
}
set failures {}
proc check {passed item text} {
    global failures
    if {!$passed} { lappend failures "FAIL $item: $text" }
}
check [expr {[dict get $after setup_wns] >= 0}] "setup slow" \
    "WNS [format %.3f [dict get $after setup_wns]] ns at [llength [dict get $after setup_paths]] endpoints[listing [dict get $after setup_paths]]"
check [expr {[dict get $after hold_wns] >= 0}] "hold fast" \
    "WNS [format %.3f [dict get $after hold_wns]] ns at [llength [dict get $after hold_paths]] endpoints[listing [dict get $after hold_paths]]"
foreach kind {slew cap fanout} {
    set pins [dict get $after $kind data]
    check [expr {[llength $pins] == 0}] "$kind" "[llength $pins] data pins or nets over the limit[listing $pins]"
}
set ports [dict get $after ports]
check [expr {[llength $ports] == 0}] "port buffers" "[llength $ports] output ports without a buffer[listing $ports]"
check [expr {[llength $touched_clock] == 0}] "clock nets" "[llength $touched_clock] clock nets rerouted[listing $touched_clock]"
set moved [lsort -unique $clock_wires_moved]
check [expr {[llength $moved] == 0}] "clock wires rewritten" \
    "[llength $moved] fixed clock wires rewritten by the router, which then holds other wires than the database[listing $moved]"
check [expr {[llength $clock_wires_final] == 0}] "clock wires" \
    "[llength $clock_wires_final] clock nets with a wire other than at the start[listing $clock_wires_final]"
check [expr {$drc_count == 0}] "routing" "$drc_count violations of the detailed router, see [file tail $drc_report]"
check [expr {$antenna_nets == 0}] "antennas" "$antenna_nets nets over the antenna ratio"
check [expr {[llength $diodes_missing] == 0}] "diodes at the SRAMs" \
    "[llength $diodes_missing] SRAM inputs or gates driven by an SRAM without a diode within $::macro_diode_reach um[listing $diodes_missing]"
check [expr {!$unrouted}] "unrouted" "nets left unrouted"
check [expr {!$placement_errors}] "placement" $placement_message

set channel [open $report_path w]
puts $channel "ECO of [file tail [file dirname $source_odb]]/[file tail $source_odb]: func mode, setup at slow and hold at fast,"
puts $channel "capacitance scaled by 1.12 and 0.88, hold margin $hold_margin ns, setup margin $setup_margin ns"
puts $channel "parasitics before from [file tail $source_spef], after from extraction of the routed block"
puts $channel ""
puts $channel [format "%-32s %12s %12s" "" before after]
foreach {label key} {"setup WNS, slow (ns)" setup_wns "setup TNS, slow (ns)" setup_tns "hold WNS, fast (ns)" hold_wns \
                     "hold TNS, fast (ns)" hold_tns} {
    puts $channel [format "%-32s %12.3f %12.3f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {label key} {"setup endpoints, slow" setup_paths "hold endpoints, fast" hold_paths} {
    puts $channel [format "%-32s %12d %12d" $label [llength [dict get $before $key]] [llength [dict get $after $key]]]
}
foreach kind {slew cap fanout} {
    foreach net_kind {data clock} {
        puts $channel [format "%-32s %12d %12d" "$kind over the limit, $net_kind" \
            [llength [dict get $before $kind $net_kind]] [llength [dict get $after $kind $net_kind]]]
    }
}
puts $channel [format "%-32s %12d %12d" "output ports without a buffer" [llength [dict get $before ports]] [llength $ports]]
puts $channel ""
puts $channel "cells added [tcl::mathop::+ 0 {*}[dict values $added]], resized $resized, removed [llength $removed_cells]"
dict for {master count} [lsort -stride 2 -index 0 $added] { puts $channel "    $master $count" }
puts $channel "nets routed again [dict size $rerouted_all], neighbours among them $neighbours (clock leaf nets\
    [llength [lsort -unique $leaves_released]]), other clock nets among them [llength $touched_clock]"
puts $channel "clock leaf nets [dict size $leaf_wires], with another wire after the ECO $leaves_rewritten,\
    of SRAM read registers moved to their pins [llength $read_leaves]"
set read_distances_after [read_register_distances]
puts $channel [format "SRAM output loads %d, farthest from the SRAM pin %.1f um before and %.1f um after, mean %.1f and %.1f um" \
    [llength $read_distances_after] [tcl::mathfunc::max {*}$read_distances_before] [tcl::mathfunc::max {*}$read_distances_after] \
    [expr {[tcl::mathop::+ {*}$read_distances_before] / [llength $read_distances_before]}] \
    [expr {[tcl::mathop::+ {*}$read_distances_after] / [llength $read_distances_after]}]]
puts $channel "clock net wires with a rule kept [dict size $clock_wires], left to the router for a new pin $clock_wires_left,\
    changed before routing [llength [lsort -unique $clock_wires_changed]], rewritten by the router\
    [llength [lsort -unique $clock_wires_moved]], different after routing [llength [lsort -unique $clock_wires_differ]],\
    different as written [llength $clock_wires_final]"
foreach line $pass_lines { puts $channel $line }
puts $channel "detailed router violations $drc_count, antenna repair rounds $antenna_rounds, antenna nets $antenna_nets"
puts $channel "SRAM inputs and gates driven by an SRAM [llength [macro_diode_targets $block]], without a diode within\
    $::macro_diode_reach um [llength $diodes_missing]"
puts $channel "worst setup paths after the ECO in [file tail $setup_report]"
puts $channel [format "run time %.1f min on %d threads" [expr {([clock seconds] - $started) / 60.0}] [ord::thread_count]]
puts $channel ""
if {[llength $failures]} {
    puts $channel [join $failures "\n"]
} else {
    puts $channel "PASS every violation that the ECO repairs is gone"
}
close $channel
puts [exec cat $report_path]
