# Netlists and abstract of the routed block

source $::env(FLOW_VARS)
set handoff_dir $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlists
# The simulation netlist leaves out the cells without signal pins (fill and decap) and the antenna
# diodes. The timing netlist keeps the diodes, since the SPEF annotates their pins, and the one with
# supply pins keeps every cell for LVS.
set physical_only {}
set diodes {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} continue
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            lappend diodes [$master getName]
            continue
        }
        set signal_pins 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {!$signal_pins} { lappend physical_only [$master getName] }
    }
}
set counts [dict create physical 0 diode 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical_only} { dict incr counts physical }
    if {$name in $diodes} { dict incr counts diode }
}
write_verilog -remove_cells [concat $physical_only $diodes] $handoff_dir/colyton_cpe.v
write_verilog -remove_cells $physical_only $handoff_dir/colyton_cpe_diodes.v
write_verilog -include_pwr_gnd $handoff_dir/colyton_cpe_pg.v
puts "netlists: [dict get $counts physical] cells without signal pins ([join $physical_only {, }]),\
 [dict get $counts diode] antenna diodes ([join $diodes {, }])"

# Keep-out
set die [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set keepout $box }
}
if {$keepout eq ""} {
    puts stderr "handoff_layout: no keep-out obstruction at the northeast corner of the die"
    exit 1
}

# Abstract
# With -bloat_occupied_layers the tool blocks every used layer over the whole outline. The chip
# routes through the keep-out, so each of those obstructions is cut into the part south of the
# keep-out and the part west of it. TopMetal2 is left free.
proc um {units} {
    global dbu
    return [regsub {\.?0+$} [format %.3f [expr {double($units) / $dbu}]] ""]
}
set lef $handoff_dir/colyton_cpe.lef
write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef r]
set lines [split [read $channel] "\n"]
close $channel
set outline "RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
set south "RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$keepout yMin]] ;"
set west "RECT [um [$die xMin]] [um [$keepout yMin]] [um [$keepout xMin]] [um [$die yMax]] ;"
set obstruction 0
set cut 0
set text {}
foreach line $lines {
    switch -regexp -- $line {
        {^\s*OBS\s*$} { set obstruction 1 }
        {^\s*END\s*$} { set obstruction 0 }
    }
    if {$obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
        if {[regsub -all {\s+} [string trim $line] " "] ne $outline} {
            puts stderr "handoff_layout: $lef holds an obstruction other than the outline: [string trim $line]"
            exit 1
        }
        lappend text $indent$south $indent$west
        incr cut
        continue
    }
    lappend text $line
}
set channel [open $lef w]
puts -nonewline $channel [join $text "\n"]
close $channel
puts "abstract: $cut layer obstructions cut around the keep-out ([um [$keepout xMin]], [um [$keepout yMin]]) to the northeast corner"
