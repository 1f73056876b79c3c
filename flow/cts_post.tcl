# Clock tree finishing: balance, gate buffers, trunk rule, port budgets at the tree's arrival, repair

set block [ord::get_db_block]

# Balance of the tree below the taps, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# Buffer behind each clock gate
# A gate whose output drives anything but a single buffer gets one, so the weak gate cell
# drives one short net and the buffer drives the registers.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set first_load [lindex $loads 0]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[$first_load getInst] getMaster] getName]]} continue
    set origin [$inst getOrigin]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
    incr gate_buffers
}
puts "clock gates given a buffer: $gate_buffers"

# Trunk rule
# Clock nets that reach no register, macro or clock gate directly are trunk nets. They take the
# long-life rule of double width and spacing, and the global router keeps them on Metal4 and
# Metal5, since it counts the same nets as non-leaf clocks.
source $::env(CLOCK_NDR_TCL)
set rule [$block findNonDefaultRule clock_trunk]
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set leaf_nets [$net getId] 1 }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![string match sg13g2_slgcp* $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { dict set leaf_nets [$net getId] 1 }
    }
}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $leaf_nets [$net getId]]} continue
    $net setNonDefaultRule $rule
    incr trunk_nets
}
puts "clock trunk nets given the rule clock_trunk: $trunk_nets, leaf nets: [dict size $leaf_nets]"

# Port budgets at the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Data slew after the tree
# The tree builder moves each clock gate next to its registers, up to 300 um from the cell that
# drives its enable, after placement's repair has run. In run R1 those enables reached 1.9 ns of
# slew at sign-off, so the design rules are repaired again here.
repair_design_helper

# Repair
# Hold is repaired to 0.1 ns. R1 repaired to the flow's 0.03 ns and missed by 0.031 ns at sign-off,
# whose extraction and OCV read the fast corner's hold paths shorter.
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
