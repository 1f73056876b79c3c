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

# Groups of {iterm x y} in order of x, of at most size members and at most limit across
# (half the perimeter of their bounding box)
proc position_groups {placed size limit} {
    set count [expr {([llength $placed] + $size - 1) / $size}]
    set even [expr {([llength $placed] + $count - 1) / $count}]
    set groups {}
    for {set chunk 0} {$chunk < $count} {incr chunk} {
        set group {}
        foreach member [lrange $placed [expr {$chunk * $even}] [expr {($chunk + 1) * $even - 1}]] {
            lassign $member iterm x y
            if {[llength $group]} {
                set xs [concat [lmap old $group {lindex $old 1}] $x]
                set ys [concat [lmap old $group {lindex $old 2}] $y]
                set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                if {$across > $limit} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $member
        }
        lappend groups $group
    }
    return $groups
}

proc placed_loads {net} {
    set placed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $iterm $x $y]
    }
    return [lsort -integer -index 1 $placed]
}

proc centre {members} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# A buffer in front of each group of loads
proc buffer_groups {groups prefix index} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set group_index 0
    foreach members $groups {
        set pins {}
        foreach member $members {
            set iterm [lindex $member 0]
            lappend pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
        lassign [centre $members] x y
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_${index}_$group_index -net_name ${prefix}_net_${index}_$group_index
        [[lindex $members 0 0] getNet] setSigType CLOCK
        incr group_index
    }
}

# Fanout of 8 on clock nets
# The tree builder's root buffer on a gated clock of 96 registers drives 16 buffers. Its loads are
# split by position into groups of at most eight, each behind a buffer of its own.
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set placed [placed_loads $net]
    if {[llength $placed] <= 8} continue
    buffer_groups [position_groups $placed 8 inf] clock_split $split_nets
    incr split_nets
}
puts "clock balance: $split_nets clock nets split to a fanout of 8"

# Spread of leaf nets
# The tree builder's H-tree stops at eight sinks a branch however far apart they are. In run R2c the
# leaves of u_config/read_clk, about 1 mm across on default-width Metal3, reached 181 ps of slew at
# the typical corner, where sign-off allows 150 ps, while no leaf up to 640 um across went over
# 60 ps. A net that reaches a register or clock gate over more than spread_limit is split by position
# into groups no wider than that. A buffer below the taps moves to one group and a copy of it drives
# each other group, so no sink gains a stage and the long wire moves to the trunk net above. Any
# other driver gets a buffer in front of each group.
set spread_limit [expr {400 * $dbu}]

proc reaches_sink {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^sg13g2_(buf|inv|dly)} [$master getName]]} { return 1 }
    }
    return 0
}

set copied 0
set buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![reaches_sink $net]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= $spread_limit} continue
    set groups [position_groups [placed_loads $net] 8 $spread_limit]
    set driver [$net getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    set above "NULL"
    if {$inst ne "NULL" && [regexp {^sg13g2_buf} [[$inst getMaster] getName]] \
            && ![regexp {^clock_(root|branch|tap)_} [$inst getName]]} {
        set above [[$inst findITerm A] getNet]
    }
    if {$above eq "NULL" || [llength [placed_loads $above]] + [llength $groups] - 1 > 8} {
        buffer_groups $groups clock_spread $buffered
        incr buffered
        continue
    }

    # The driver takes the group nearest to it.
    lassign [$inst getLocation] driver_x driver_y
    set nearest 0
    set best inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [centre [lindex $groups $index]] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set members [lindex $groups $index]
        lassign [centre $members] x y
        if {$index == $nearest} {
            $inst setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] clock_copy_${copied}_$index]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $above
        set copy_net [odb::dbNet_create $block clock_copy_net_${copied}_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    incr copied
}
puts "clock balance: $copied spread nets split by copies of their driver, $buffered by buffers"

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

# SRAM clock lead
# An SRAM's read data is captured at the next SRAM clock edge by registers behind a buffer of
# their own, and the read takes 7.46 ns of the 8.33 ns period at the slow corner. Balanced like
# any other branch, the SRAM clock pins of run R6 came 0.6 ns after their capture registers, and
# the reads missed by 0.18 ns while the SRAM inputs kept 1.5 ns of slack or more. The balance
# therefore aims the SRAM clock pins sram_lead ahead of the registers. The skew target counts the
# SRAM pins too, and a lead of 0.4 ns gave 0.68 ns of skew on R6's placement (run CK1).
set sram_lead 0.25

proc aimed_latencies {latencies lead} {
    set aimed $latencies
    dict for {name value} $latencies {
        if {[regexp {/[AB]_CLK$} $name]} { dict set aimed $name [expr {$value + $lead}] }
    }
    return $aimed
}

proc register_latest {latencies} {
    set latest -1.0
    dict for {name value} $latencies {
        if {![regexp {/[AB]_CLK$} $name]} { set latest [expr {max($latest, $value)}] }
    }
    return $latest
}

set padding 0
foreach clock_name {core_clk ring_clk} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set latencies [sink_latencies $clock_name]
        set target [tcl::mathfunc::max {*}[dict values $latencies]]
        set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
        puts [format "clock balance %s pass %d: latest %.3f ns, earliest %.3f ns, skew %.3f ns" \
            $clock_name $pass $target $earliest [expr {$target - $earliest}]]
        set sram_latest -1.0
        dict for {name value} $latencies {
            if {[regexp {/[AB]_CLK$} $name]} { set sram_latest [expr {max($sram_latest, $value)}] }
        }
        if {$sram_latest >= 0} {
            puts [format "clock balance %s pass %d: SRAM clock pins at most %.3f ns, registers at most %.3f ns" \
                $clock_name $pass $sram_latest [register_latest $latencies]]
        }
        if {$pass == 3} break

        # Branches are padded towards the latest register, and the SRAM pins towards sram_lead
        # ahead of it.
        set target [register_latest $latencies]
        set aimed [aimed_latencies $latencies $sram_lead]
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
                set latest [subtree_latest $load $aimed memo]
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

        # The first buffer of a chain takes the branch's own wire, which on a trunk net can be a long
        # run of double-width Metal4. The kit's cumulative antenna ratio of 200 lets a sg13g2_buf_4
        # input (0.31 um2 of gate) carry only about 150 um of it, and in run R2c two of them got
        # antenna diodes after detailed routing. A sg13g2_buf_8 input (0.73 um2) carries about 360 um.
        foreach pad $pads {
            lassign $pad load stages
            set inst [$load getInst]
            lassign [$inst getLocation] x y
            set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]]
            for {set stage 0} {$stage < $stages} {incr stage} {
                incr padding
                insert_buffer -buffer_cell [expr {$stage == 0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] -load_pins $pin \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name clock_pad_$padding -net_name clock_pad_net_$padding
                [$load getNet] setSigType CLOCK
            }
        }
        puts "clock balance $clock_name pass $pass: [llength $pads] branches padded"
    }
}
puts "clock balance: $padding padding buffers"
