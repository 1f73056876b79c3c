# Scan chains by location
#
# Chains 0 to 14 hold the core_clk registers and chain 15 the ring_clk registers alone. Registers
# on the falling edge (the SRAM capture registers) lead their chains, so that every chain shifts
# one bit a cycle without lockup latches. A synchronizer's first stage is always followed by its
# own second stage, so its output feeds nothing else and no chain ends on it.

# ORFS sources hooks inside a procedure, and these are shared with the procedures below.
global block flops follower second_stages receivers core buffer_master

set block [ord::get_db_block]
set core_chains 15
set max_length 600

# Clock source and edge of a register, traced back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return {} }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list [$port getName] $inverted] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(inv|clkinv)_} $cell]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate\w+)_} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_\w*lgcp_} $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

proc data_driver {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return "" }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

proc output_net {inst} {
    global block
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Registers by domain and edge
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} { error "scan: cannot trace the clock of [$inst getName]" }
    lassign $source port inverted
    dict set flops [$inst getName] [list $inst $port $inverted]
}

# Synchronizer first stages: a register fed by a register of the other clock, or by a constant
# (a reset synchronizer), whose output feeds exactly one register of its own clock. Other
# registers fed across the clocks (held words) are chained as plain registers, but no chain
# ends on one.
set follower {}
set receivers {}
dict for {name entry} $flops {
    lassign $entry inst port inverted
    set driver [data_driver $inst]
    set first 0
    if {$driver eq ""} continue
    set driver_cell [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $driver_cell]} {
        set first 1
    } elseif {[dict exists $flops [$driver getName]] && [lindex [dict get $flops [$driver getName]] 1] ne $port} {
        set first 1
    }
    if {!$first} continue
    lappend receivers $name
    set loads {}
    foreach pin [[output_net $inst] getITerms] {
        if {[$pin isInputSignal]} { lappend loads $pin }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"
        || ![dict exists $flops [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    dict set follower $name [[[lindex $loads 0] getInst] getName]
}
set second_stages [dict values $follower]

# Serpentine order over bands of four rows, west to east and back
proc serpentine {names} {
    global flops
    set band [expr {4 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach name $names {
        set inst [lindex [dict get $flops $name] 0]
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

# Units of the chains: a register, or a synchronizer's two stages in order
proc units {names} {
    global follower second_stages
    set result {}
    foreach name [serpentine $names] {
        if {$name in $second_stages} continue
        if {[dict exists $follower $name]} {
            lappend result [list $name [dict get $follower $name]]
        } else {
            lappend result [list $name]
        }
    }
    return $result
}

proc split_units {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set parts {}
    set part {}
    set taken 0
    set index 1
    foreach unit $units {
        lappend part $unit
        incr taken [llength $unit]
        if {$index < $count && $taken >= double($total) * $index / $count} {
            lappend parts $part
            set part {}
            incr index
        }
    }
    lappend parts $part
    while {[llength $parts] < $count} { lappend parts {} }
    return $parts
}

set core_rise {}
set core_fall {}
set ring_rise {}
dict for {name entry} $flops {
    lassign $entry inst port inverted
    if {$port eq "core_clk"} {
        if {$inverted} { lappend core_fall $name } else { lappend core_rise $name }
    } elseif {$port eq "ring_clk" && !$inverted} {
        lappend ring_rise $name
    } else {
        error "scan: $name is clocked by [expr {$inverted ? "the inverse of " : ""}]$port, which no chain takes"
    }
}

set chains {}
foreach fall [split_units [units $core_fall] $core_chains] rise [split_units [units $core_rise] $core_chains] {
    lappend chains [concat $fall $rise]
}
lappend chains [units $ring_rise]

# A chain ends on a register of its own clock's logic, never on a synchronizer or a held word.
proc chain_tail {unit} {
    global receivers
    return [expr {[llength $unit] == 1 && [lindex $unit 0] ni $receivers}]
}
set ordered_chains {}
foreach chain $chains {
    if {[llength $chain] && ![chain_tail [lindex $chain end]]} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            if {[chain_tail [lindex $chain $index]]} break
        }
        if {$index < 0} { error "scan: a chain has no register to end on" }
        set plain [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $plain]]
    }
    lappend ordered_chains [concat {*}$chain]
}

# Scan enables
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} { error "scan: scan_en drives nothing" }
dict for {name entry} $flops {
    set enable [[lindex $entry 0] findITerm SCE]
    if {[$enable getNet] ne "NULL"} { $enable disconnect }
    $enable connect $scan_en_net
}

# Stitch
set index 0
foreach chain $ordered_chains {
    if {[llength $chain] > $max_length} { error "scan: chain $index has [llength $chain] registers" }
    if {![llength $chain]} { error "scan: chain $index is empty" }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no ports for chain $index" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach name $chain {
        set inst [lindex [dict get $flops $name] 0]
        set input [$inst findITerm SCD]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        set net [output_net $inst]
    }

    # The RTL ties each scan output low until the chain exists.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        foreach pin [$old getITerms] {
            set cell [[$pin getInst] getMaster]
            if {[string match sg13g2_tie* [$cell getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy [$pin getInst]
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net

    set fall 0
    set pairs 0
    foreach name $chain {
        incr fall [lindex [dict get $flops $name] 2]
        incr pairs [dict exists $follower $name]
    }
    puts [format "scan: chain %2d  %4d registers, %3d on the falling edge, %3d synchronizer pairs, %s" \
        $index [llength $chain] $fall $pairs [lindex [dict get $flops [lindex $chain 0]] 1]]
    incr index
}

# Scan port buffers
# The flow buffers its ports before global placement, when the scan inputs drive nothing yet and
# the scan outputs are tied low, so each scan port gets its buffer here, at its pin. They are made
# in the database, since the resizer's insert_buffer stops on the parasitics of the placement in
# progress (EST-0104).
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc buffer_port {port name} {
    global block core buffer_master
    set net [$port getNet]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}_net]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $port_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    } else {
        $port disconnect
        $port connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    }
}

# A port counts as buffered when a buffer is the only cell on its net.
proc port_buffered {port} {
    set net [$port getNet]
    if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} { return 0 }
    set cell [[lindex [$net getITerms] 0] getInst]
    return [string match sg13g2_buf_* [[$cell getMaster] getName]]
}

set buffered {input 0 output 0}
foreach port [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> kind index]} continue
    if {[$port getNet] eq "NULL" || [port_buffered $port]} continue
    set direction [expr {$kind eq "in" ? "input" : "output"}]
    buffer_port $port scan_${direction}_$index
    dict incr buffered $direction
}
puts "scan: [dict get $buffered input] scan inputs and [dict get $buffered output] scan outputs buffered at their pins"
