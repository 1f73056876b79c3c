# Abstract against the routed layout: keep-out open, obstructions, pins as built, supply pins
#
# HANDOFF_LEF_FAULT plants a fault in a copy of the abstract, selftest_<fault>.lef in HANDOFF_WORK,
# and checks that copy instead: keepout_obs, full_outline, pin_moved, topmetal2, or keepout_cell,
# which moves a cell of the loaded layout into the keep-out.

source $::env(FLOW_VARS)
set handoff_dir $::env(HANDOFF_DIR)
set lef $handoff_dir/colyton_cpe.lef
set fault [expr {[info exists ::env(HANDOFF_LEF_FAULT)] ? $::env(HANDOFF_LEF_FAULT) : ""}]
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set failures 0
proc result {passed item text {details {}}} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
    foreach line [lrange $details 0 9] { puts "  $line" }
    if {!$passed} { incr failures }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

proc um {units} {
    global dbu
    return [format %.3f [expr {double($units) / $dbu}]]
}

proc box_text {box} {
    return "([um [lindex $box 0]], [um [lindex $box 1]]) to ([um [lindex $box 2]], [um [lindex $box 3]])"
}

# Keep-out
set keepout ""
set keepout_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keepout_layers [[$box getTechLayer] getName]
    }
}
if {$keepout eq ""} {
    puts "FAIL keepout: no keep-out obstruction at the northeast corner of the die"
    exit 1
}
puts "keep-out [box_text $keepout] on [join $keepout_layers { }]"

# Planted faults
if {$fault ne ""} {
    set channel [open $lef r]
    set text [read $channel]
    close $channel
    set inside "[um [expr {[lindex $keepout 0] + 50 * $dbu}]] [um [expr {[lindex $keepout 1] + 50 * $dbu}]]\
 [um [expr {[lindex $keepout 0] + 60 * $dbu}]] [um [expr {[lindex $keepout 1] + 60 * $dbu}]]"
    set planted 0
    switch -- $fault {
        keepout_obs {
            set planted [regsub {(\n\s*OBS\s*\n)} $text "\\1    LAYER Metal3 ;\n     RECT  $inside ;\n" text]
        }
        full_outline {
            set planted [regsub -all {(LAYER \S+ ;\n\s*RECT\s+0 0 )\S+ \S+( ;)\n\s*RECT 0 [^\n]*} $text \
                "\\1[um [$die xMax]] [um [$die yMax]]\\2" text]
        }
        pin_moved {
            if {[regexp -indices {PIN hit_valid\n(?:[^\n]*\n)*?\s*RECT\s+(\S+ \S+ \S+ \S+) ;} $text -> coordinates]} {
                lassign [string range $text {*}$coordinates] x0 y0 x1 y1
                set text [string replace $text {*}$coordinates "[expr {$x0 - 20}] $y0 [expr {$x1 - 20}] $y1"]
                set planted 1
            }
        }
        keepout_cell {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getType] eq "CORE"} {
                    $inst setLocation [expr {[lindex $keepout 0] + 50 * $dbu}] [expr {[lindex $keepout 1] + 50 * $dbu}]
                    set planted 1
                    break
                }
            }
        }
        topmetal2 {
            set middle "[um [expr {[$die xMax] / 2}]] [um [expr {[$die yMax] / 2}]]\
 [um [expr {[$die xMax] / 2 + 10 * $dbu}]] [um [expr {[$die yMax] / 2 + 10 * $dbu}]]"
            set planted [regsub {(PIN VDD\n(?:[^\n]*\n)*?\s*PORT\s*\n)} $text \
                "\\1      LAYER TopMetal2 ;\n        RECT  $middle ;\n" text]
        }
        default {
            puts "FAIL fault: unknown fault $fault"
            exit 1
        }
    }
    if {!$planted} {
        puts "FAIL fault: $fault found nothing to alter in $lef"
        exit 1
    }
    file mkdir $::env(HANDOFF_WORK)
    set lef $::env(HANDOFF_WORK)/selftest_$fault.lef
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    puts "FAULT $fault: planted in $lef"
}

# Abstract as written
# Each shape becomes a list of layer and box in database units, with its pin or OBS.
set channel [open $lef r]
set lines [split [read $channel] "\n"]
close $channel
set size ""
set pins [dict create]
set obstructions {}
set unread {}
set owner ""
set layer ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN {
            set owner [lindex $words 1]
            dict set pins $owner [dict create use "" direction "" shapes {}]
        }
        USE { if {$owner ni {"" OBS}} { dict set pins $owner use [lindex $words 1] } }
        DIRECTION { if {$owner ni {"" OBS}} { dict set pins $owner direction [lindex $words 1] } }
        OBS { set owner OBS }
        LAYER { set layer [lindex $words 1] }
        RECT {
            set box [lmap value [lrange $words end-4 end-1] { expr {round($value * $dbu)} }]
            if {$owner eq "OBS"} {
                lappend obstructions [list $layer $box]
            } elseif {$owner ne ""} {
                dict with pins $owner { lappend shapes [list $layer $box] }
            } else {
                lappend unread [string trim $line]
            }
        }
        POLYGON { lappend unread [string trim $line] }
        END { if {[lindex $words 1] eq $owner || ($owner eq "OBS" && [llength $words] == 1)} { set owner "" } }
    }
}
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set size_units [lmap value $size { expr {round($value * $dbu)} }]
result [expr {$size_units eq [list [$die dx] [$die dy]]}] size "SIZE [join $size { by }], die [um [$die dx]] by [um [$die dy]] um"
result [expr {![llength $unread]}] shapes "[llength $unread] shapes outside a pin or OBS, or not rectangles" $unread

# Keep-out open
set inside {}
dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] {
        if {[overlaps [lindex $shape 1] $keepout]} { lappend inside "pin $name [lindex $shape 0] [box_text [lindex $shape 1]]" }
    }
}
foreach shape $obstructions {
    if {[overlaps [lindex $shape 1] $keepout]} { lappend inside "OBS [lindex $shape 0] [box_text [lindex $shape 1]]" }
}
result [expr {![llength $inside]}] keepout.open "[llength $inside] shapes of the abstract reach into the keep-out" $inside

# Nothing drawn in the keep-out
set drawn {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        lappend drawn "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [llength [$wire getBBox]] == 4 && [overlaps [$wire getBBox] $keepout]} {
        lappend drawn "wire of [$net getName]"
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
                lappend drawn "special wire of [$net getName]"
            }
        }
    }
}
result [expr {![llength $drawn]}] keepout.layout "[llength $drawn] instance outlines or wires of the database in the keep-out" $drawn

# Obstructions
# Each layer of the keep-out must be blocked exactly over the outline less the keep-out.
set wanted [expr {[area $outline] - [area $keepout]}]
set layers {}
foreach shape $obstructions { dict lappend layers [lindex $shape 0] [lindex $shape 1] }
set wrong {}
foreach layer $keepout_layers {
    set boxes [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : {}}]
    set covered 0
    set fits 1
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < [lindex $outline 0] || $y0 < [lindex $outline 1] || $x1 > [lindex $outline 2] || $y1 > [lindex $outline 3]} { set fits 0 }
        set covered [expr {$covered + [area $box]}]
    }
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
            if {[overlaps [lindex $boxes $i] [lindex $boxes $j]]} { set fits 0 }
        }
    }
    if {!$fits || $covered != $wanted} {
        lappend wrong [format "%s: %.1f um2 blocked in %d rectangles, %.1f um2 wanted" $layer \
            [expr {double($covered) / $dbu / $dbu}] [llength $boxes] [expr {double($wanted) / $dbu / $dbu}]]
    }
}
dict for {layer boxes} $layers {
    if {$layer ni $keepout_layers} { lappend wrong "$layer: blocked, but the keep-out does not name it" }
}
result [expr {![llength $wrong]}] obstructions \
    "[dict size $layers] layers blocked, each over the outline less the keep-out ([join $keepout_layers { }])" $wrong

# TopMetal2
set top {}
dict for {name pin} $pins {
    foreach shape [dict get $pin shapes] { if {[lindex $shape 0] eq "TopMetal2"} { lappend top "pin $name" } }
}
foreach shape $obstructions { if {[lindex $shape 0] eq "TopMetal2"} { lappend top "OBS" } }
result [expr {![llength $top]}] topmetal2 "[llength $top] shapes on TopMetal2" $top

# Pins as built
# Every port's shapes must be in the abstract on the same layers and at the same places.
set differ {}
set sides [dict create]
set edge_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set built {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend built [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {![dict exists $pins $name]} {
        lappend differ "$name: not in the abstract"
        continue
    }
    set written [dict get $pins $name shapes]
    if {[lsort $built] ne [lsort $written]} {
        lappend differ "$name: built [lsort $built], abstract [lsort $written]"
    }
    set use [expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getSigType] : "SIGNAL"}]
    if {[dict get $pins $name use] ne $use} { lappend differ "$name: USE [dict get $pins $name use], built $use" }
    if {[dict get $pins $name direction] ne [$bterm getIoType]} {
        lappend differ "$name: DIRECTION [dict get $pins $name direction], built [$bterm getIoType]"
    }
    if {$use ne "SIGNAL"} continue
    foreach shape $written {
        lassign [lindex $shape 1] x0 y0 x1 y1
        set side [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : \
            $y1 == [$die yMax] ? "north" : ""}]
        if {$side eq ""} {
            lappend edge_misses "$name [lindex $shape 0] [box_text [lindex $shape 1]]"
        } else {
            dict incr sides "$side [lindex $shape 0]"
        }
    }
}
dict for {name pin} $pins {
    if {[$block findBTerm $name] eq "NULL"} { lappend differ "$name: in the abstract, but no port of the block" }
}
result [expr {![llength $differ]}] pins.built "[dict size $pins] pins in the abstract, [llength [$block getBTerms]] ports built" $differ
set counts [lmap {side count} $sides { format "%d %s" $count $side }]
result [expr {![llength $edge_misses]}] pins.sides "signal pin shapes by edge and layer: [join $counts {, }]" $edge_misses

# Supply pins
set supply {}
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
        lappend supply "$name: no pin with USE $use"
        continue
    }
    set layers [lsort -unique [lmap shape [dict get $pins $name shapes] { lindex $shape 0 }]]
    if {$layers ne "TopMetal1"} { lappend supply "$name: shapes on [join $layers { }]" }
    puts "  $name: [llength [dict get $pins $name shapes]] shapes on [join $layers { }]"
}
result [expr {![llength $supply]}] supply.pins "VDD and VSS on TopMetal1 only" $supply

if {$failures} {
    puts "handoff_lef_check: $failures items failed on $lef"
    exit 1
}
puts "handoff_lef_check: every item passed on $lef"
