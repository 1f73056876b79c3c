# Trunk wires and rules back after the flow's router (see flow/route_clock_hold.tcl)

# Each trunk net gets its rule and the wire that the trunk routing drew. The router must have
# left the FIXED patches as they were given, and no trunk net may have gained or lost a pin
# (an antenna diode would have no wire there): either fails the stage.
if {![info exists ::clock_first_nets]} {
    error "route_clock_restore: the trunk wires were not held by flow/route_clock_hold.tcl"
}
rename ::check_antennas {}
rename ::repair_antennas {}
rename ::clock_first_check_antennas ::check_antennas
rename ::clock_first_repair_antennas ::repair_antennas
set moved {}
set pins_changed {}
set differ {}
dict for {net entry} $::clock_first_nets {
    lassign $entry rule pins encoding copy fixed
    if {[wire_encoding $net] ne $fixed} { lappend moved [$net getName] }
    if {[llength [$net getITerms]] != $pins} { lappend pins_changed [$net getName] }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    $net setNonDefaultRule $rule
    if {[wire_encoding $net] ne $encoding} { lappend differ [$net getName] }
}
puts "route_clock_restore: [dict size $::clock_first_nets] trunk wires and rules put back;\
    rewritten by the router [llength $moved], pins changed [llength $pins_changed], different after [llength $differ]"
foreach {what names} [list "rewritten by the router" $moved "with changed pins" $pins_changed "different from the trunk routing" $differ] {
    if {[llength $names]} {
        error "route_clock_restore: [llength $names] trunk nets $what, first [lrange $names 0 4]"
    }
}
