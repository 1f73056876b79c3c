# Parasitics of the routed block, one SPEF a corner

source $::env(FLOW_VARS)
source scripts/handoff_routed.tcl
set handoff_dir $::env(HANDOFF_DIR)
set odb $::env(RESULTS_DIR)/6_final.odb
read_db $odb

set routed [routed_net_count]
if {!$routed} {
    puts stderr "handoff_extract: $odb has no routed net"
    exit 1
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $handoff_dir/colyton_cpe_typ.spef
write_spef $nominal

# Corner copies
# The platform's rules are nominal only, and the typical corner takes them as they are. We scale
# every capacitance through the unit line, by the spread that sign-off puts on these rules: up 12%
# for the slow corner and down 12% for the fast one.
set channel [open $nominal r]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} {
    puts stderr "handoff_extract: $nominal has no *C_UNIT 1 PF line"
    exit 1
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set channel [open $handoff_dir/colyton_cpe_$corner.spef w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
}
puts "extracted $routed routed nets into colyton_cpe_slow.spef, colyton_cpe_typ.spef and colyton_cpe_fast.spef"
