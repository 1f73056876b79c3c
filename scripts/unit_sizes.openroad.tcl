# Cells added or removed by each stage of a flow run, and the cells of each unit
# Run with: RESULTS=<results folder> openroad -no_init -exit scripts/unit_sizes.openroad.tcl

set results $::env(RESULTS)
set stages {1_synth 2_1_floorplan 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 3_5_place_dp
            4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final}
if {[info exists ::env(STAGES)]} { set stages $::env(STAGES) }
set unit_stages {1_synth 3_5_place_dp 6_final}
if {[info exists ::env(UNIT_STAGES)]} { set unit_stages $::env(UNIT_STAGES) }
set kinds {logic flop scan_flop clock_gate buffer port tie clock hold antenna fill macro}

# CTS escapes the slashes of the net names that it copies into buffer names, so a name is split
# only at the slashes that are not escaped.
proc path {name} {
    return [split [string map {\\/ \x01} $name] /]
}

# Kind of an instance, from its master, its name and its input net
proc kind {inst master} {
    set leaf [lindex [path [$inst getName]] end]
    switch -regexp -- $master {
        {^RM_}                  { return macro }
        {^sg13g2_(fill|decap)}  { return fill }
        {^sg13g2_antenna}       { return antenna }
        {^sg13g2_tie}           { return tie }
        {^sg13g2_slgcp}         { return clock_gate }
        {^sg13g2_dlygate}       { return hold }
        {^sg13g2_sdf}           { return scan_flop }
        {^sg13g2_(df|dl[lh])}   { return flop }
    }
    if {![regexp {^sg13g2_(buf|inv)} $master]} { return logic }
    if {[regexp {^hold\d+$} $leaf]} { return hold }
    if {[regexp {^clk(buf|load)} $leaf]} { return clock }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock }
    }
    if {[string match sg13g2_inv* $master]} { return logic }
    if {[regexp {^(input|output)\d+$} $leaf]} { return port }
    return buffer
}

# Unit of an instance, from its hierarchical name
proc unit {name} {
    set path [path $name]
    if {[llength $path] == 1} { return top }
    switch -regexp -- [lindex $path 0] {
        {^u_lane\d$}   { return [expr {[lindex $path 1] eq "u_front" ? "lane_front" : "lane_back"}] }
        {^u_slots$}    { return slot_table }
        {^u_prefetch}  { return prefetch }
        {^u_merger$}   { return merger }
        {^u_config$}   { return config }
        {^u_ring$}     { return ring_node }
        default        { return wrappers }
    }
}

proc add {dictionary key value} {
    upvar $dictionary values
    if {![dict exists $values $key]} { dict set values $key 0 }
    dict set values $key [expr {[dict get $values $key] + $value}]
}

set previous {}
set previous_area {}
set stage_lines {}
set unit_lines {}
foreach stage $stages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $results/$stage.odb
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]

    set current {}
    set area_of {}
    set count {}
    set area {}
    set units {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        set kind [kind $inst $master_name]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set current [$inst getName] [list $master_name $kind]
        dict set area_of $master_name $cell_area
        add count $kind 1
        add area $kind $cell_area
        if {$stage in $unit_stages && $kind ni {macro fill antenna}} {
            set unit [unit [$inst getName]]
            add units "$unit cells" 1
            add units "$unit area" $cell_area
            add units "$unit $kind" 1
        }
    }

    # Changes since the previous stage
    set added {}
    set removed {}
    set resized 0
    set resized_area 0.0
    dict for {name entry} $current {
        lassign $entry master kind
        if {![dict exists $previous $name]} {
            add added "$kind cells" 1
            add added "$kind area" [dict get $area_of $master]
            continue
        }
        set old [lindex [dict get $previous $name] 0]
        if {$old ne $master} {
            incr resized
            set resized_area [expr {$resized_area + [dict get $area_of $master] - [dict get $previous_area $old]}]
        }
    }
    dict for {name entry} $previous {
        if {[dict exists $current $name]} continue
        lassign $entry master kind
        add removed "$kind cells" 1
        add removed "$kind area" [dict get $previous_area $master]
    }

    set cells 0
    set cell_area 0.0
    foreach kind $kinds {
        if {$kind in {macro fill} || ![dict exists $count $kind]} continue
        incr cells [dict get $count $kind]
        set cell_area [expr {$cell_area + [dict get $area $kind]}]
    }
    lappend stage_lines [format "%-18s %8d cells %10.0f um2 (fill, macros aside)" $stage $cells $cell_area]
    foreach kind $kinds {
        set parts {}
        foreach {label changes sign} [list added $added + removed $removed -] {
            if {[dict exists $changes "$kind cells"]} {
                lappend parts [format "%s%d (%s%.0f um2)" $sign [dict get $changes "$kind cells"] \
                    $sign [dict get $changes "$kind area"]]
            }
        }
        if {[llength $parts]} { lappend stage_lines [format "    %-11s %s" $kind [join $parts ", "]] }
    }
    if {$resized} {
        lappend stage_lines [format "    %-11s %d cells changed master, %+.0f um2" resized $resized $resized_area]
    }

    if {$stage in $unit_stages} {
        lappend unit_lines "" "$stage"
        lappend unit_lines [format "%-12s %7s %10s %7s %7s %7s %7s %7s %7s" unit cells area_um2 flops ties \
            buffers clock hold port]
        foreach unit {lane_front lane_back slot_table prefetch merger config ring_node wrappers top} {
            if {![dict exists $units "$unit cells"]} continue
            set row {}
            foreach kind {flop tie buffer clock hold port} {
                set number 0
                if {[dict exists $units "$unit $kind"]} { set number [dict get $units "$unit $kind"] }
                if {$kind eq "flop" && [dict exists $units "$unit scan_flop"]} {
                    incr number [dict get $units "$unit scan_flop"]
                }
                lappend row $number
            }
            lappend unit_lines [format "%-12s %7d %10.0f %7d %7d %7d %7d %7d %7d" $unit \
                [dict get $units "$unit cells"] [dict get $units "$unit area"] {*}$row]
        }
    }

    set previous $current
    set previous_area $area_of
    odb::dbDatabase_destroy $db
}

set lines [concat [list "Stages of $results"] $stage_lines [list "" "Units, all copies (fill, antenna diodes, macros aside)"] \
    $unit_lines]
foreach line $lines { puts $line }
if {[info exists ::env(TABLE)]} {
    set channel [open $::env(TABLE) w]
    puts $channel [join $lines \n]
    close $channel
}
