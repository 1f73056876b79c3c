# Clock trunks routed first, with Metal2 and Metal3 closed away from their pins

# The trunk rule asks for trunk wire on Metal4 and Metal5 only, beyond pin access. The global
# router keeps the trunk nets there (set_routing_layers -clock), but their guides reach Metal2
# and Metal3 in every routing cell that holds one of their pins, and the detailed router, which
# costs a via more than a short run, joins nearby pins on those layers and steps down to Metal3
# under the Metal5 straps: 3,905.6 um beyond pin access on 624 trunk nets in runs R8 to R12.
# The router has no layer range for a net, so the nets with the trunk rule are routed here on
# their own, in a session between global and detailed routing, with Metal2 and Metal3 closed
# by obstructions everywhere but within 1.0 um of their own pins (their via stacks and access
# jogs), and the windows of different nets kept apart. The session reads the global route
# database and writes it back with the trunk wires.
#
# Every other net is held out of this routing: its guides are set aside, and it gets a FIXED
# wire that copies one shape of its first cell pin. With the FIXED wire alone and the guides in
# place, the router assigned tracks to every net; whether the guides alone would do was not
# tried. Taking the other nets off their pins or marking them special crashed the router
# (reading ports, and writing access points). Guides, wires and obstructions are as before when
# the database is written, each counted. The stage after this routes every other net with the
# trunks held as they are drawn (flow/route_clock_hold.tcl and flow/route_clock_restore.tcl).

source $::env(FLOW_VARS)
set database $::env(RESULTS_DIR)/5_1_grt.odb
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
    puts "FAIL route_clock_first: $text"
    exit 1
}

# Nets
set trunks {}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunks $net
    } elseif {[llength [$net getITerms]]} {
        lappend held $net
    }
}
if {![llength $trunks]} { fail "no net has the trunk rule" }
foreach net [concat $trunks $held] {
    if {[$net getWire] ne "NULL"} { fail "net [$net getName] is routed already" }
}

# Other nets held by a FIXED copy of one shape of their first cell pin. The copy lies exactly on
# the pin, so it adds no metal. (With a 0.08 um square at the pin box's centre instead, under the
# width rule, the router's first iteration made no progress in ten minutes.) Cells here stand
# only in R0 and MX.
proc pin_shape {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { fail "[$inst getName] stands in $orient" }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            if {$orient eq "R0"} {
                return [list $layer [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
                            [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
            }
            return [list $layer [expr {$ox + [$box xMin]}] [expr {$oy - [$box yMax]}] \
                        [expr {$ox + [$box xMax]}] [expr {$oy - [$box yMin]}]]
        }
    }
    fail "[$iterm getName] has no pin shape on a routing layer"
}
set guides {}
foreach net $held {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    lassign [pin_shape [lindex [$net getITerms] 0]] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer FIXED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
}
puts "route_clock_first: [llength $trunks] nets with the trunk rule routed first, [llength $held] other nets held"

# Windows of 1.0 um round each trunk pin. On R12's global route a margin of 1.5 um left
# 3,826.8 um of trunk wire on Metal2 and Metal3 and 1.0 um left 2,122.8 um, both with no
# violation in the end; 0.5 um left 301 violations after the router's sixth iteration, where it
# was stopped (run CT7).
set reach [expr {round(1.0 * $dbu)}]
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
set owner {}
set bin [expr {10 * $dbu}]
foreach net $trunks {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
        set i [llength $owner]
        lappend owner $net
        set pin($i) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set area($i) [list [expr {max($cx0, [$box xMin] - $reach)}] [expr {max($cy0, [$box yMin] - $reach)}] \
                            [expr {min($cx1, [$box xMax] + $reach)}] [expr {min($cy1, [$box yMax] + $reach)}]]
        lassign $area($i) x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} { lappend bucket($bx,$by) $i }
        }
    }
}

# Windows of different trunk nets kept apart by a strip of obstruction 0.1 um wide, cut halfway
# between the two pins along the axis where they stand further apart, but never into a pin.
# Open to every trunk net, the windows let a net run on Metal2 or Metal3 through a neighbour's
# window where pins of several nets stand close (run CT7c: 455.0 um beyond pin access on 194
# nets, all of it in other nets' windows). Pins that overlap or touch keep a shared window.
set strip [expr {round(0.1 * $dbu)}]
set half [expr {$strip / 2}]
set split 0
set joined 0
set judged [dict create]
foreach key [array names bucket] {
    set members $bucket($key)
    foreach i $members {
        foreach j $members {
            if {$j <= $i || [lindex $owner $i] eq [lindex $owner $j] || [dict exists $judged $i,$j]} continue
            dict set judged $i,$j 1
            lassign $area($i) ax0 ay0 ax1 ay1
            lassign $area($j) bx0 by0 bx1 by1
            if {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) >= $strip} continue
            lassign $pin($i) px0 py0 px1 py1
            lassign $pin($j) qx0 qy0 qx1 qy1
            set gx [expr {max($qx0 - $px1, $px0 - $qx1)}]
            set gy [expr {max($qy0 - $py1, $py0 - $qy1)}]
            if {$gx <= 0 && $gy <= 0} {
                incr joined
                continue
            }
            if {$gx >= $gy && $px1 <= $qx0} {
                set middle [expr {($px1 + $qx0) / 2}]
                set ax1 [expr {min($ax1, max($px1, $middle - $half))}]
                set bx0 [expr {max($bx0, min($qx0, $middle + $half))}]
            } elseif {$gx >= $gy} {
                set middle [expr {($qx1 + $px0) / 2}]
                set bx1 [expr {min($bx1, max($qx1, $middle - $half))}]
                set ax0 [expr {max($ax0, min($px0, $middle + $half))}]
            } elseif {$py1 <= $qy0} {
                set middle [expr {($py1 + $qy0) / 2}]
                set ay1 [expr {min($ay1, max($py1, $middle - $half))}]
                set by0 [expr {max($by0, min($qy0, $middle + $half))}]
            } else {
                set middle [expr {($qy1 + $py0) / 2}]
                set by1 [expr {min($by1, max($qy1, $middle - $half))}]
                set ay0 [expr {max($ay0, min($py0, $middle + $half))}]
            }
            set area($i) [list $ax0 $ay0 $ax1 $ay1]
            set area($j) [list $bx0 $by0 $bx1 $by1]
            if {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) < $strip} { incr joined } else { incr split }
        }
    }
}
set windows {}
for {set i 0} {$i < [llength $owner]} {incr i} { lappend windows $area($i) }
puts "route_clock_first: $split window pairs of different trunk nets kept apart, $joined left touching"

# Obstructions on Metal2 and Metal3: the core less the windows, as horizontal slabs between the
# windows' edges, each gap grown upward while it stays the same
set edges [list $cy0 $cy1]
foreach window $windows { lappend edges [lindex $window 1] [lindex $window 3] }
set edges [lsort -integer -unique $edges]
set by_start [lsort -integer -index 1 $windows]
set next 0
set active {}
set open [dict create]
set rects {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set ya [lindex $edges $i]
    while {$next < [llength $by_start] && [lindex $by_start $next 1] <= $ya} {
        lappend active [lindex $by_start $next]
        incr next
    }
    set active [lmap window $active { expr {[lindex $window 3] > $ya ? $window : [continue]} }]
    set x $cx0
    set now [dict create]
    foreach span [lsort -integer -index 0 [lmap window $active { list [lindex $window 0] [lindex $window 2] }]] {
        lassign $span a b
        if {$a > $x} { dict set now [list $x $a] {} }
        set x [expr {max($x, $b)}]
    }
    if {$x < $cx1} { dict set now [list $x $cx1] {} }
    foreach gap [dict keys $now] {
        dict set now $gap [expr {[dict exists $open $gap] ? [dict get $open $gap] : $ya}]
    }
    dict for {gap y0} $open {
        if {![dict exists $now $gap]} { lappend rects [list {*}$gap $y0 $ya] }
    }
    set open $now
}
dict for {gap y0} $open { lappend rects [list {*}$gap $y0 $cy1] }
set obstructions {}
foreach name {Metal2 Metal3} {
    set layer [$tech findLayer $name]
    foreach rect $rects {
        lassign $rect xa xb ya yb
        lappend obstructions [odb::dbObstruction_create $block $layer $xa $ya $xb $yb]
    }
}
puts "route_clock_first: [llength $windows] pin windows, [llength $rects] obstructions on each of Metal2 and Metal3"

# Trunk routing, with the flow's antenna repair loop
set drc_report $::env(REPORTS_DIR)/5_1_clock_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_1_clock_antennas.log]
set channel [open $drc_report]
set report [read $channel]
close $channel
set count [llength [regexp -all -inline -line {^violation type} $report]]

# A violation between one trunk net and the obstructions alone is gone once the obstructions are
# removed below, so it is listed and not failed. Its wire lies outside the net's own window and
# counts in the trunk layer report if it is on Metal2 or Metal3. In R16 one trunk net crossed the
# strip between the input and output pins of its own clock buffer, 0.675 um apart, and removing
# that strip and routing again left the same crossing.
set obstruction_only 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
    if {[regexp {obstruction:} $sources] && ![regexp {inst:|iterm:|bterm:} $sources] &&
        [llength [regexp -all -inline {net:\S+} $sources]] == 1} {
        incr obstruction_only
        puts "route_clock_first: against the obstructions alone: $sources"
    }
}
puts "route_clock_first: trunk routing left $count routing violations, $obstruction_only of them against the\
    obstructions alone; antenna repair rounds $rounds, antenna violations left $antenna_nets"
if {$count > $obstruction_only} {
    fail "[expr {$count - $obstruction_only}] routing violations on the trunk nets, see $drc_report"
}
if {$antenna_nets} { fail "antenna violations on the trunk nets, see $::env(REPORTS_DIR)/5_1_clock_antennas.log" }
foreach net $trunks {
    if {[$net getWire] eq "NULL"} { fail "trunk net [$net getName] has no wire" }
}

# Holding copies and obstructions removed
set cleared 0
foreach net $held {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
if {$cleared != [llength $held]} { fail "$cleared of [llength $held] holding copies found" }
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach guide $guides {
    lassign $guide net layer via_layer x0 y0 x1 y1 congested jumper term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
}
set restored 0
foreach net $held { incr restored [llength [$net getGuides]] }
if {$restored != [llength $guides]} { fail "$restored of [llength $guides] guides put back" }
puts "route_clock_first: holding copies and obstructions removed, $restored guides of the other nets put back"

# Trunk wire by layer
set length [dict create]
foreach name {Metal2 Metal3 Metal4 Metal5} { dict set length $name 0.0 }
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunks {
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set name [[$shape getTechLayer] getName]
            if {![dict exists $length $name]} continue
            set run [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])
                           - min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            dict set length $name [expr {[dict get $length $name] + double($run) / $dbu}]
        }
    }
}
puts "route_clock_first: trunk wire [join [lmap {name value} $length { format {%s %.1f um} $name $value }] {, }]"

write_db $database.new
file rename -force $database.new $database
