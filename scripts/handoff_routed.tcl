# Routed nets of the loaded block

proc routed_net_count {} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    return $routed
}
