# After global placement: held nets released, blockages back, then scan chains

set top [ord::get_db_block]
foreach name $::held_nets {
    [$top findNet $name] setDoNotTouch 0
}
puts "placement: [llength $::held_nets] held nets released"

set property [odb::dbStringProperty_find $top lifted_blockages]
if {$property eq "NULL"} { error "blockages: nothing to restore" }
foreach box [$property getValue] {
    lassign $box x0 y0 x1 y1 soft density
    set blockage [odb::dbBlockage_create $top $x0 $y0 $x1 $y1]
    if {$soft} { $blockage setSoft }
    if {$density > 0} { $blockage setMaxDensity $density }
}
odb::dbProperty_destroy $property
puts "blockages: [llength [$top getBlockages]] restored"

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Supplies of the cells that placement and scan added
global_connect
