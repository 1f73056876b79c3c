# Cells and area of one unit, synthesized as its own top with the flow's synthesis steps
# Run by scripts/unit_sizes.sh, one yosys process per unit: UNIT=<module> yosys -q -c <this file>

yosys -import

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set slots [expr {[info exists ::env(SLOTS)] ? $::env(SLOTS) : 16}]
set top $::env(UNIT)
set platform_dir $flow_home/platforms/ihp-sg13g2
set extra_map $flow_home/platforms/common/lcu_kogge_stone.v

# Libraries
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach sram $srams {
    lappend libs $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $lib
}
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use_args -dont_use $cell
}

# Sources
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
    {*}[lsort [glob $project_dir/rtl/*.sv]] $platform_dir/cells_clkgate.v]
if {$top in {colyton_cpe cpe_slot_table}} { lappend slang_args -G SLOTS=$slots }
foreach sram $srams { lappend slang_args --blackboxed-module $sram }
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $top
opt_clean -purge

# Generic synthesis
# Every module is kept, as SYNTH_HIERARCHICAL with SYNTH_MINIMUM_KEEP_SIZE = 0 keeps them.
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -extra-map $extra_map
synth -top $top -run fine: -extra-map $extra_map
chformal -remove
delete t:\$print
opt -purge

# Mapping
set constraints [file join [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : [pwd]}] abc_$top.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
techmap -map $platform_dir/cells_latch.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero
abc -script $flow_home/scripts/abc_area.script {*}$lib_args {*}$dont_use_args -constr $constraints -D 8333
splitnets
opt_clean -purge

# The flow's tie repair leaves one tie cell on each constant pin, and so does hilomap without
# -singleton, so the tie count here is the one that placement will see.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Counts
# The hierarchy is flattened without a clean-up, so cells whose outputs go nowhere stay counted,
# as in the flow's netlist. A clean-up afterwards gives the dead cells that the floorplan removes.
proc count {top} {
    set result [dict create cells 0 area 0.0 flops 0 flop_area 0.0 buffers 0 ties 0]
    foreach type [tee -q -s result.string select -list-mod =A:liberty_cell] {
        set found [string trim [tee -q -s result.string select -list $top/t:$type]]
        if {$found eq "" || [string match RM_* $type]} continue
        set number [llength [split $found \n]]
        set area [expr {$number * [rtlil::get_attr -mod -string $type area]}]
        if {[string match sg13g2_buf_* $type]} {
            dict incr result buffers $number
        } elseif {[string match sg13g2_tie* $type]} {
            dict incr result ties $number
        } else {
            dict incr result cells $number
            dict set result area [expr {[dict get $result area] + $area}]
            if {[regexp {^sg13g2_(s?df|dl[lh])} $type]} {
                dict incr result flops $number
                dict set result flop_area [expr {[dict get $result flop_area] + $area}]
            }
        }
    }
    return $result
}

setattr -mod -unset keep_hierarchy
flatten
set synthesized [count $top]
opt_clean -purge
set live [count $top]

puts [format "unit %s slots %d cells %d area %.1f flops %d flop_area %.1f buffers %d ties %d dead %d" \
    $top $slots [dict get $synthesized cells] [dict get $synthesized area] [dict get $synthesized flops] \
    [dict get $synthesized flop_area] [dict get $synthesized buffers] [dict get $synthesized ties] \
    [expr {[dict get $synthesized cells] - [dict get $live cells]}]]
