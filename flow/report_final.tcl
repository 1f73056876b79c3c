# Final timing of one corner and one mode

source $::env(FLOW_VARS)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set prefix $::env(REPORTS_DIR)/final_${corner}_$mode

foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty $library }
set odb $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(FINAL_ODB)]} { set odb $::env(FINAL_ODB) }
read_db $odb

# Parasitics
source scripts/handoff_routed.tcl
set routed [expr {[routed_net_count] > 0}]
if {$routed} {
    read_spef $::env(FINAL_SPEF)
    set parasitics "extracted, [file tail $::env(FINAL_SPEF)]"
} else {
    # A database before routing gets placement estimates, so a trial can be timed early.
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set parasitics "placement estimate, the database is not routed"
}

# Constraints
# The long-life set-up takes its aging derate only where the role is slow.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set summary [open $prefix.txt w]
puts $summary "$corner $mode: [file tail $odb], $parasitics"

# Drivers without parasitics
# Unused SRAM outputs and the tree builder's dummy loads drive no net, so only the others count.
if {$routed} {
    tee -quiet -variable annotation_text { report_parasitic_annotation -report_unannotated }
    set block [ord::get_db_block]
    set unannotated 0
    foreach line [split $annotation_text "\n"] {
        set name [string trim $line]
        set slash [string last / $name]
        if {$slash < 0} {
            set port [$block findBTerm $name]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { incr unannotated }
            continue
        }
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { incr unannotated }
    }
    puts $summary "$corner $mode: $unannotated drivers of a net without parasitics"
}

# Unconstrained endpoints
tee -quiet -variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
file delete ${prefix}_unconstrained.txt
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained]} {
    set channel [open ${prefix}_unconstrained.txt w]
    puts $channel $unconstrained_text
    close $channel
}
puts $summary "$corner $mode: $unconstrained unconstrained endpoints"

# Slack, summary line and worst paths
proc report_slack {side check paths} {
    global summary corner mode prefix
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violating [sta::endpoint_violation_count $side]
    puts $summary [format "%-5s %-5s %-14s WNS %8.3f ns  TNS %10.3f ns  %5d violating endpoints" \
        $corner $mode $check $worst $total $violating]
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > ${prefix}_[string map {" " _} $check].rpt
}

# Slow corner: setup aged, then unaged
# We source the long-life set-up again with a role other than slow, which is its own switch for the
# unaged data derate. Its other derates come out as before.
if {$corner eq "slow"} {
    report_slack max "setup aged" 20
    set ::env(SIGNOFF_ROLE) unaged
    source build/flow/longlife/longlife.sdc
    report_slack max "setup unaged" 10
    report_slack min "hold" 10
} else {
    report_slack min "hold" 20
    report_slack max "setup" 10
}
close $summary
