# Liberty timing model of the routed block, one corner and one mode a session

source $::env(FLOW_VARS)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set handoff_dir $::env(HANDOFF_DIR)

proc fail {message} {
    puts stderr "handoff_liberty: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Aged libraries
# write_timing_model sets every derate aside, so the aging of the long-life set-up cannot reach the
# model as a derate. For the aged model we scale the cell delay tables of the slow libraries by
# the aging factor instead, which is the ratio of the set-up's aged to its unaged late cell
# derate. Transitions and timing checks stay as the kit gives them, as they do under the derate.
proc scale_delays {text factor} {
    set number {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
    set scaled ""
    set start 0
    set tables 0
    while {[regexp -indices -start $start {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^;]*)\)\s*;} \
                $text -> values]} {
        lassign $values first last
        append scaled [string range $text $start [expr {$first - 1}]]
        regsub -all $number [string range $text $first $last] "\[format %.6g \[expr {\\0 * $factor}\]\]" body
        append scaled [subst -novariables -nobackslashes $body]
        set start [expr {$last + 1}]
        incr tables
    }
    append scaled [string range $text $start end]
    return [list $tables $scaled]
}

set library_corner [lindex [split $corner _] 0]
set libraries $::env([string toupper $library_corner]_LIB_FILES)
if {$corner eq "slow_aged"} {
    set longlife [read_text build/flow/longlife/longlife.sdc]
    set derates [lmap {match value} [regexp -all -inline -- {-late -data ([0-9.]+) -cell_delay} $longlife] { set value }]
    set derates [lsort -real -unique $derates]
    if {[llength $derates] != 2} { fail "expected an unaged and an aged late data derate in longlife.sdc, found $derates" }
    set aging [expr {[lindex $derates 1] / [lindex $derates 0]}]
    set aged_dir $::env(HANDOFF_WORK)
    file mkdir $aged_dir
    set aged_libraries {}
    foreach library $libraries {
        set text [read_text $library]
        lassign [scale_delays $text $aging] tables scaled
        set expected [llength [regexp -all -inline {cell_(?:rise|fall)\s*\(} $text]]
        if {$tables != $expected} { fail "$library: scaled $tables of $expected delay tables" }
        set aged $aged_dir/[file rootname [file tail $library]]_aged.lib
        set channel [open $aged w]
        puts -nonewline $channel $scaled
        close $channel
        puts [format "%s: %d delay tables scaled by %.4f" [file tail $library] $tables $aging]
        lappend aged_libraries $aged
    }
    set libraries $aged_libraries
}

# A session holds one corner, since with several the fast model takes the slow clock-to-output.
foreach library $libraries { read_liberty $library }
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $handoff_dir/colyton_cpe_$library_corner.spef

# Constraints without input drivers
# write_timing_model would count the driving cell of the clock port into every arc, and the chip
# times its own drivers, so set_driving_cell is skipped while the SDC is read.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The tool sets the SDC's derates and port budgets aside while it writes, so the model carries
# no OCV, and the chip applies its own.
write_timing_model -library_name colyton_cpe_${mode}_$corner -cell_name colyton_cpe \
    $handoff_dir/colyton_cpe_${mode}_$corner.lib
