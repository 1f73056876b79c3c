# Clock wires held through a detailed routing run: shared by the ECO (flow/eco.tcl) and the
# route stage (flow/route_clock_hold.tcl)

# A wire's encoding as text, so that a wire can be compared with itself before and after a run.
proc wire_encoding {net} {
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

# A detached copy of a net's wire, which later routing cannot change.
proc copy_wire {block net} {
    set holder [odb::dbNet_create $block [$net getName]_kept_wire]
    set copy [odb::dbWire_create $holder]
    $copy append [$net getWire]
    $copy detach
    odb::dbNet_destroy $holder
    return $copy
}

# The router reads existing wires at the layer's default width, but it reads a wire's patch
# rectangles at their size, and leaves a net alone whose first path is FIXED. The net's wire
# becomes a FIXED patch over every segment wider than the layer's default, widened by bloat
# (database units) on each side, followed by the copy. A net with no wide segment gets its first
# segment as a patch, since the first path carries the type.
proc fixed_clock_wire {net copy bloat} {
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
    if {![llength $patches] && $first ne ""} { lappend patches $first }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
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
        $encoder addRect [expr {$x0 - $grow - $x}] [expr {$y0 - $grow - $y}] \
            [expr {$x1 + $grow - $x}] [expr {$y1 + $grow - $y}]
    }
    $encoder end
    $wire append $copy
}
