# Antenna diodes at the SRAMs

# The SRAMs' abstracts carry no wire of their own, but the wire inside an SRAM takes up to 41% of
# the kit's cumulative antenna ratio at its input pins. The router's antenna check counts neither
# that wire nor the rule that a driver protects a gate only through the metal that joins it, so a
# net that joins an SRAM pin through a higher layer can break the ratio in the GDS while the check
# passes. Every SRAM input and every gate that an SRAM output drives therefore gets a diode of its
# own beside it, on the same net: the SRAM inputs in the floorplan, the rest before global routing
# and after each repair that adds a gate behind an SRAM output.
set ::macro_diode_master sg13g2_antennanp

# A diode must stand within 40 um of its pin. Even left unprotected, 40 um of Metal2 (8 um2) is a
# fifth of the 40 um2 that the ratio of 200 allows on an SRAM input's 0.2 um2 of gate.
set ::macro_diode_reach 40.0

proc macro_diode_targets {block} {
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            if {[$iterm isInputSignal]} {
                lappend targets $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
                    lappend targets $load
                }
            }
        }
    }
    return $targets
}

# Gap between two boxes in microns, 0 where they overlap
proc macro_diode_gap {box_a box_b} {
    set dx [expr {max(0, max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax]))}]
    set dy [expr {max(0, max([$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax]))}]
    return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The diode on the target's net nearest to its pin, as {instance gap}, or an empty list
proc macro_diode_nearest {iterm {skip {}}} {
    set best {}
    set pin [$iterm getBBox]
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] ne $::macro_diode_master || [dict exists $skip [$inst getName]]} continue
        set gap [macro_diode_gap $pin [$inst getBBox]]
        if {![llength $best] || $gap < [lindex $best 1]} { set best [list $inst $gap] }
    }
    return $best
}

proc macro_diode_missing {block} {
    set missing {}
    foreach iterm [macro_diode_targets $block] {
        set nearest [macro_diode_nearest $iterm]
        if {![llength $nearest] || [lindex $nearest 1] > $::macro_diode_reach} {
            lappend missing [$iterm getName]
        }
    }
    return $missing
}

# A diode for each target without one in reach. It starts outside the SRAM edge nearest to an
# SRAM pin, or on the gate's own origin, and detailed placement moves it to a free site. A diode
# that is not yet placed covers no other target, since placement can take it out of reach.
proc macro_diode_insert {block} {
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set row_height [$master getHeight]
    set core [$block getCoreArea]
    set diodes {}
    set new [dict create]
    foreach iterm [macro_diode_targets $block] {
        set nearest [macro_diode_nearest $iterm $new]
        if {[llength $nearest] && [lindex $nearest 1] <= $::macro_diode_reach} continue
        set inst [$iterm getInst]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set edges [list \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $row_height}]] \
                [expr {[$box yMax] - $y}] [list $x [$box yMax]] \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - [$master getWidth]}] $y] \
                [expr {[$box xMax] - $x}] [list [$box xMax] $y]]
            lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] x y
        } else {
            lassign [$inst getLocation] x y
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
        set base [regsub -all {[^A-Za-z0-9_]+} "[file tail [$inst getName]]_[[$iterm getMTerm] getName]" _]
        set name [string trimright "antenna_$base" _]
        if {[string first / [$inst getName]] >= 0} {
            set name "[string range [$inst getName] 0 [string last / [$inst getName]]]$name"
        }
        set unique $name
        for {set count 1} {[$block findInst $unique] ne "NULL"} {incr count} { set unique "${name}_$count" }
        set diode [odb::dbInst_create $block $master $unique]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
        dict set new $unique 1
    }
    return $diodes
}

# Diodes at the SRAM inputs in the floorplan
# Their sites are taken before placement, in the rows outside the halo in front of each pin, so
# that no cell of the channel stands between a pin and its diode. A clock pin is left to the route
# stage, since the tree gives it another net. The pins are taken from west to east, and each gets
# the free site nearest to it over the nearest eight rows on its side.
proc macro_diode_place_at_pins {block} {
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set width [$master getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
    }
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            if {[get_property [get_pins [$iterm getName]] is_register_clock]} continue
            set pin [$iterm getBBox]
            lappend pins [list $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        }
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
    }
    set used [dict create]
    set diodes {}
    foreach entry [lsort -integer -index 1 $pins] {
        lassign $entry iterm px py
        set box [[$iterm getInst] getBBox]
        set above [expr {[$box yMax] - $py < $py - [$box yMin]}]
        set side {}
        foreach entry_row $rows {
            lassign $entry_row row x0 y0 x1 y1 pitch
            if {$px < $x0 || $px > $x1} continue
            if {$above && $y0 >= [$box yMax]} { lappend side [list [expr {$y0 - [$box yMax]}] $entry_row] }
            if {!$above && $y1 <= [$box yMin]} { lappend side [list [expr {[$box yMin] - $y1}] $entry_row] }
        }
        set best {}
        foreach candidate [lrange [lsort -integer -index 0 $side] 0 7] {
            lassign $candidate dy entry_row
            if {[llength $best] && $dy >= [lindex $best 0]} break
            lassign $entry_row row x0 y0 x1 y1 pitch
            set sites [expr {($width + $pitch - 1) / $pitch}]
            set last [expr {($x1 - $x0) / $pitch - $sites}]
            set want [expr {($px - $width / 2 - $x0) / $pitch}]
            for {set step 0} {$step <= 120} {incr step} {
                set site [expr {$want + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
                if {$site < 0 || $site > $last} continue
                set free 1
                for {set k 0} {$k < $sites} {incr k} {
                    if {[dict exists $used [$row getName],[expr {$site + $k}]]} { set free 0; break }
                }
                if {!$free} continue
                set x [expr {$x0 + $site * $pitch}]
                foreach cut $blocked {
                    if {$x < [$cut xMax] && $x + $width > [$cut xMin] && $y0 < [$cut yMax] && $y1 > [$cut yMin]} {
                        set free 0
                        break
                    }
                }
                if {!$free} continue
                set cost [expr {$dy + abs($x + $width / 2 - $px)}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $site $sites $x $y0] }
                break
            }
        }
        if {![llength $best]} { error "macro diodes: no free site in front of [$iterm getName]" }
        lassign $best cost row site sites x y
        for {set k 0} {$k < $sites} {incr k} { dict set used [$row getName],[expr {$site + $k}] 1 }
        set inst [$iterm getInst]
        set base [regsub -all {[^A-Za-z0-9_]+} "[file tail [$inst getName]]_[[$iterm getMTerm] getName]" _]
        set name [string trimright "antenna_$base" _]
        if {[string first / [$inst getName]] >= 0} {
            set name "[string range [$inst getName] 0 [string last / [$inst getName]]]$name"
        }
        set diode [odb::dbInst_create $block $master $name]
        $diode setOrient [$row getOrient]
        $diode setLocation $x $y
        $diode setPlacementStatus FIRM
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
    }
    return $diodes
}

# Every other cell is locked, so only the new diodes move.
proc macro_diode_legalize {block diodes} {
    set new [dict create]
    foreach diode $diodes { dict set new [$diode getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $new [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
}
