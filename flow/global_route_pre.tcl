# Before global routing: routing resources and the diodes at the SRAMs

source $::env(PROJECT_DIR)/flow/routing_resources.tcl
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl

set block [ord::get_db_block]
set diodes [macro_diode_insert $block]
macro_diode_legalize $block $diodes
set missing [macro_diode_missing $block]
puts "antenna diodes at the SRAMs: [llength $diodes] inserted, [llength $missing] targets without one within\
    $::macro_diode_reach um"
if {[llength $missing]} { error "targets without an antenna diode in reach: [lrange $missing 0 19]" }
