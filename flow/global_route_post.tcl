# Repair after the antenna diodes

# The flow repairs timing on the global routes first and antennas after, and the antenna repair
# puts its diodes and layer jumpers on the long nets, which are the critical ones. In run R6 the
# timing repair ended at -0.163 ns and the antenna repair took the block to -1.826 ns, which the
# flow never repaired. Drive, setup and hold are repaired again here, then antennas, until no
# antenna is left or three rounds have run. A gate that the repair adds behind an SRAM output
# gets its diode (flow/macro_diodes.tcl) before each legalization.
set rounds 0
while {$rounds < 3} {
    incr rounds
    repair_design_helper
    repair_timing_helper
    global_route -start_incremental
    macro_diode_insert [ord::get_db_block]
    detailed_placement
    global_route -end_incremental
    if {![check_antennas]} break
    repair_antennas -iterations 3
    check_placement
}
global_connect
estimate_parasitics -global_routing
puts "global route repair after antennas: $rounds rounds, [llength [macro_diode_missing [ord::get_db_block]]]\
    SRAM inputs or gates driven by an SRAM without a diode within $::macro_diode_reach um"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
