# Antenna diodes in front of the SRAM inputs

# They are placed after the macro placement step, which stops on any fixed cell that is not a
# macro (MPL-0050) even where every macro is placed already.
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
set diodes [macro_diode_place_at_pins [ord::get_db_block]]
puts "[llength $diodes] antenna diodes in front of the SRAM inputs"
