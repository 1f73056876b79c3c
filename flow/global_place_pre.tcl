# Merger and prefetch nets out of the placer's timing repair
# The timing-driven placer's rebuffering stops (RSZ-2008, "wire step options empty") on a net with
# more loads on one point than the fanout limit of 8. Early in placement the cells of the merger
# and of the prefetch buffers gather on the corner of their region, so we hold their nets of more
# than eight loads out of that repair and release them after placement, where repair_design
# buffers them.

set block [ord::get_db_block]
set ::held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads <= 8 || $driver eq "NULL" || !([string match u_merger/* [$driver getName]] || [string match u_prefetch*/* [$driver getName]])} continue
    $net setDoNotTouch 1
    lappend ::held_nets [$net getName]
}
puts "placement: [llength $::held_nets] merger and prefetch nets of more than eight loads held from timing repair"
