# Clock balance: the tap buffers take the place of the tree roots, and early branches are delayed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tap as root
# The tree builder puts a root buffer behind each tap, which only adds a stage, since the tap
# stands at about the same place and is as strong. It goes where the tap can take its loads
# within the fanout of 8.
set roots {}
foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} continue
    set tap_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    foreach load $loads {
        if {[$load getName] ne "clkbuf_0_[$tap_net getName]"} continue
        set below 0
        foreach iterm [[[$load findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { incr below }
        }
        if {[llength $loads] - 1 + $below <= 8} { lappend roots [$load getName] }
    }
}
if {[llength $roots]} {
    remove_buffers {*}$roots
}
puts "clock balance: [llength $roots] tree roots behind taps removed"

# Fanout of 8 on clock nets
# The tree builder's root buffer on a gated clock of 96 registers drives 16 buffers. Its loads are
# split by position into groups of at most eight, each behind a buffer of its own.
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            lappend pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
            -buffer_name clock_split_${split_nets}_$group -net_name clock_split_net_${split_nets}_$group
        [[lindex $members 0 0] getNet] setSigType CLOCK
    }
    incr split_nets
}
puts "clock balance: $split_nets clock nets split to a fanout of 8"

# Latency of every sink of a clock at the slow corner
# Measured from the clock edge that the path's tag names, so the SRAMs and their capture
# registers count from the falling edge.
proc sink_latencies {clock_name} {
    sta::find_requireds
    set sinks {}
    foreach pin [all_registers -clock_pins] { lappend sinks $pin }
    foreach pin [get_pins -hierarchical {*/A_CLK */B_CLK}] {
        if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} { lappend sinks $pin }
    }
    set clock [get_clocks $clock_name]
    lassign [$clock waveform] rise fall
    set edge_time [dict create ^ [expr {$rise * 1e9}] v [expr {$fall * 1e9}]]
    set result [dict create]
    foreach pin $sinks {
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^(?:\d+ )?(\S+) [\^v]max (\S+) ([\^v]) } [$path tag] -> scene clock_of edge]} continue
                if {$clock_of ne $clock_name} continue
                if {$scene ne "slow"} continue
                set value [expr {[$path arrival] * 1e9 - [dict get $edge_time $edge]}]
                set name [get_full_name $pin]
                if {![dict exists $result $name] || $value > [dict get $result $name]} {
                    dict set result $name $value
                }
            }
            $paths finish
        }
    }
    return $result
}

# Latest sink below each tree cell input, over the database's nets
proc subtree_latest {iterm latencies memo_name} {
    upvar $memo_name memo
    set inst [$iterm getInst]
    set key [$inst getName]
    if {[dict exists $memo $key]} { return [dict get $memo $key] }
    set latest -1.0
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|dly)} $master]} {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set latest [expr {max($latest, [subtree_latest $load $latencies memo])}]
            }
        }
    } else {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set name [string map {\\ ""} $name]
        if {[dict exists $latencies $name]} { set latest [dict get $latencies $name] }
    }
    dict set memo $key $latest
    return $latest
}

# Padding
# From the top of each clock's tree down, a branch whose latest sink is more than the margin ahead
# of the clock's latest gets buffers in front of it, and is not entered further. The rest are
# entered. Two passes with the timer updated in between take up the error of the first estimate
# of a stage's delay, the second with twice the margin, since it would otherwise pad hundreds of
# small branches. core_clk starts at its taps, ring_clk at its port.
set margin 0.10
set stage_delay 0.13
set padding 0
foreach clock_name {core_clk ring_clk} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set latencies [sink_latencies $clock_name]
        set target [tcl::mathfunc::max {*}[dict values $latencies]]
        set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
        puts [format "clock balance %s pass %d: latest %.3f ns, earliest %.3f ns, skew %.3f ns" \
            $clock_name $pass $target $earliest [expr {$target - $earliest}]]
        if {$pass == 3} break

        set memo [dict create]
        set todo {}
        if {$clock_name eq "core_clk"} {
            foreach inst [$block getInsts] {
                if {[string match clock_tap_* [$inst getName]]} { lappend todo [[$inst findITerm X] getNet] }
            }
        } else {
            lappend todo [[$block findBTerm $clock_name] getNet]
        }
        set pads {}
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set latest [subtree_latest $load $latencies memo]
                if {$latest < 0} continue
                set deficit [expr {$target - $latest}]
                if {$deficit > $margin * $pass} {
                    lappend pads [list $load [expr {max(1, round($deficit / $stage_delay))}]]
                    continue
                }
                set inst [$load getInst]
                if {![regexp {^sg13g2_(buf|inv|slgcp|dly)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
                }
            }
        }

        foreach pad $pads {
            lassign $pad load stages
            set inst [$load getInst]
            lassign [$inst getLocation] x y
            set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]]
            for {set stage 0} {$stage < $stages} {incr stage} {
                incr padding
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clock_pad_$padding -net_name clock_pad_net_$padding
                [$load getNet] setSigType CLOCK
            }
        }
        puts "clock balance $clock_name pass $pass: [llength $pads] branches padded"
    }
}
puts "clock balance: $padding padding buffers"
