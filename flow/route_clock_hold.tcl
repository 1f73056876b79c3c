# Trunk wires held while the router lays the other nets (see flow/route_clock_first.tcl)

# The router reads existing wires back at the layer's default width and rips up a net whose rule
# it finds broken, which rewrote clock wires in runs E5 and E6. As in the ECO, the wire of each
# net that has the trunk rule is kept as a copy and given to the router as FIXED wiring, with a
# patch over every segment wider than the layer's default, widened on each side, and the rules
# are taken off while it runs. The ECO widens by 0.18 um (the rule's spacing of 0.42 um less the
# kit's 0.24 um beside a wide wire). Beside a line end or a short run the kit asks only 0.21 um,
# and with 0.18 or 0.19 um the router placed Via4 pads of signal nets 0.415 um from a trunk's end
# on the routing grid (runs CT7c and CT8b, clock check), so the patches here are widened by the
# rule's spacing less the kit's 0.21 um. flow/route_clock_restore.tcl puts rules and wires back
# after the router and its antenna repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/clock_wires.tcl

set bloat [expr {round(0.21 * $dbu)}]
set ::clock_first_nets [dict create]
set unrouted {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set copy [copy_wire $block $net]
    set encoding [wire_encoding $net]
    fixed_clock_wire $net $copy $bloat
    $net setNonDefaultRule NULL
    dict set ::clock_first_nets $net [list $rule [llength [$net getITerms]] $encoding $copy [wire_encoding $net]]
}
if {[llength $unrouted]} {
    error "route_clock_hold: [llength $unrouted] nets with the trunk rule have no wire, first [lrange $unrouted 0 4]"
}
puts "route_clock_hold: [dict size $::clock_first_nets] trunk wires kept and given to the router as FIXED"

# Antenna repair
# The flow repairs antennas after the router and routes again. The trunk wires passed the
# antenna check when they were routed, but held as patches they read as larger metal: in run
# CT7b the repair put diodes on three trunk nets, which their FIXED wires could not reach, and
# the router rewrote nine trunk wires. While the trunks are held, the check and the repair
# therefore see them as special nets, which they pass over. flow/route_clock_restore.tcl
# undoes this, so the flow's last antenna check reads the trunks as drawn.
proc clock_first_trunks_special {on} {
    dict for {net entry} $::clock_first_nets {
        if {$on} { $net setSpecial } else { $net clearSpecial }
    }
}
rename ::check_antennas ::clock_first_check_antennas
rename ::repair_antennas ::clock_first_repair_antennas
proc ::check_antennas {args} {
    clock_first_trunks_special 1
    catch {uplevel 1 [list ::clock_first_check_antennas {*}$args]} result options
    clock_first_trunks_special 0
    return -options $options $result
}
proc ::repair_antennas {args} {
    clock_first_trunks_special 1
    catch {uplevel 1 [list ::clock_first_repair_antennas {*}$args]} result options
    clock_first_trunks_special 0
    return -options $options $result
}
