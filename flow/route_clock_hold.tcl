# Trunk wires held while the router lays the other nets (see flow/route_clock_first.tcl)

# The router reads existing wires back at the layer's default width and rips up a net whose rule
# it finds broken, which rewrote clock wires in runs E5 and E6. As in the ECO, the wire of each
# net that has the trunk rule is kept as a copy and given to the router as FIXED wiring, with a
# patch over every segment wider than the layer's default, widened on each side, and the rules
# are taken off while it runs. The ECO widens by 0.18 um (the rule's spacing of 0.42 um less the
# kit's 0.24 um beside a wide wire). Here, where every signal net is laid beside the held trunks,
# 0.18 um left eight shapes 0.415 um from a trunk (run CT7c, clock check), so the router keeps
# about 0.235 um from a patch: the patches are widened by 0.19 um. That value has not yet been
# through a routing run. flow/route_clock_restore.tcl puts rules and wires back after the router
# and its antenna repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_first_encoding {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return NONE }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set extra {}
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set extra [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                  || $op == $odb::dbWireDecoder_SHORT} {
            set extra [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set extra [[$decoder getTechVia] getName]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set extra [[$decoder getVia] getName]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
            set extra [expr {$rule eq "NULL" ? "none" : "[[$rule getLayer] getName] [$rule getWidth]"}]
        }
        lappend ops "$op $extra"
    }
    return [join $ops |]
}

set bloat [expr {round(0.19 * $dbu)}]
set ::clock_first_nets [dict create]
set unrouted {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set holder [odb::dbNet_create $block [$net getName]_kept_wire]
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    set encoding [clock_first_encoding $net]
    set patches {}
    set first {}
    set path_iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $copy
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$first eq ""} { set first [list $layer $box 0] }
            set width [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            if {$width > [$layer getWidth]} { lappend patches [list $layer $box $bloat] }
        }
    }
    # A net with no wide segment gets its first segment as a patch, since the first path
    # carries the type.
    if {![llength $patches] && $first ne ""} { lappend patches $first }
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach patch $patches {
        lassign $patch layer box grow
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        $encoder newPath $layer FIXED
        $encoder addPoint $x $y
        $encoder addRect [expr {$x0 - $grow - $x}] [expr {$y0 - $grow - $y}] [expr {$x1 + $grow - $x}] [expr {$y1 + $grow - $y}]
    }
    $encoder end
    $wire append $copy
    $net setNonDefaultRule NULL
    dict set ::clock_first_nets $net [list $rule [llength [$net getITerms]] $encoding $copy [clock_first_encoding $net]]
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
    set failed [catch {uplevel 1 [list ::clock_first_check_antennas {*}$args]} result options]
    clock_first_trunks_special 0
    return -options $options $result
}
proc ::repair_antennas {args} {
    clock_first_trunks_special 1
    set failed [catch {uplevel 1 [list ::clock_first_repair_antennas {*}$args]} result options]
    clock_first_trunks_special 0
    return -options $options $result
}
