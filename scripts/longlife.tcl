# Long-life set-up derived from the installed IHP SG13G2 kit
#
# Usage: tclsh scripts/longlife.tcl [output folder]   (default build/flow/longlife)
# Writes longlife.sdc, which the mode SDCs source, and clock_ndr.tcl for the clock tree step.
# Every value may only tighten the kit: the script stops with exit status 1 otherwise.

set output_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/flow/longlife"}]

foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts stderr "longlife: $name is not set"
        exit 1
    }
}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set liberty_dir $kit_dir/libs.ref/sg13g2_stdcell/lib
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc fail {message} {
    puts stderr "longlife: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Targets of the long-life grade
set ocv 1.05
set aging 1.07
set data_transition_target 1.0
set clock_transition_target 0.4
set trunk_layers {Metal4 Metal5}
set trunk_factor 2

# Kit transition limit
set kit_transition ""
foreach corner $corners {
    set path $liberty_dir/sg13g2_stdcell_$corner.lib
    set text [read_text $path]
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} { fail "$path: time unit is not 1ns" }
    set limits [regexp -all -inline {(?:default_)?max_transition\s*:\s*([0-9.eE+-]+)} $text]
    if {![llength $limits]} { fail "$path: no max_transition found" }
    set count 0
    foreach {match value} $limits {
        incr count
        if {$kit_transition eq "" || $value < $kit_transition} { set kit_transition $value }
    }
    puts [format "%-46s %4d transition limits, tightest so far %.4f ns" [file tail $path] $count $kit_transition]
}
set data_transition [expr {min($data_transition_target, $kit_transition)}]
set clock_transition [expr {min($clock_transition_target, $kit_transition)}]

# Kit wire rules on the trunk layers
set lef [read_text $tech_lef]
if {![regexp {MANUFACTURINGGRID\s+([0-9.]+)} $lef -> grid]} { fail "$tech_lef: no MANUFACTURINGGRID" }
foreach layer $trunk_layers {
    if {![regexp "LAYER $layer\\s(.*?)END $layer" $lef -> body]} { fail "$tech_lef: no layer $layer" }
    if {![regexp {\sWIDTH\s+([0-9.]+)\s*;} $body -> width]} { fail "$tech_lef: $layer has no WIDTH" }
    if {[regexp {MINWIDTH\s+([0-9.]+)} $body -> min_width]} { set width [expr {max($width, $min_width)}] }
    # The first entry of the spacing table is the minimum spacing of a minimum-width wire.
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^W]*WIDTH\s+[0-9.]+\s+([0-9.]+)} $body -> spacing]} {
    } elseif {![regexp {\sSPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
        fail "$tech_lef: $layer has no spacing rule"
    }
    # Widest spacing that the table asks of a wire as wide as the rule's
    set rule_width [expr {$trunk_factor * $width}]
    set wide_spacing $spacing
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);} $body -> table]} {
        foreach {match row_width row} [regexp -all -inline {WIDTH\s+([0-9.]+)((?:\s+[0-9.]+)+)} $table] {
            if {$row_width <= $rule_width} {
                set wide_spacing [tcl::mathfunc::max {*}$row]
            }
        }
    }
    set rule_spacing [expr {$trunk_factor * $spacing}]
    dict set kit_rules $layer [list $width $spacing $wide_spacing]
    dict set trunk_rules $layer [list $rule_width $rule_spacing]
    puts [format "%-8s kit width %.3f um, spacing %.3f um (%.3f um at %.3f um width), trunk rule %.3f / %.3f um" \
        $layer $width $spacing $wide_spacing $rule_width $rule_width $rule_spacing]
}

# Nothing may be looser than the kit
set derate_late_data [expr {$ocv * $aging}]
set derate_late [expr {$ocv}]
set derate_early [expr {2.0 - $ocv}]
if {$derate_late < 1.0 || $derate_late_data < $derate_late || $derate_early > 1.0} {
    fail "derates $derate_early/$derate_late/$derate_late_data would loosen the kit's timing"
}
if {$data_transition > $kit_transition || $clock_transition > $kit_transition} {
    fail "transition limit above the kit's $kit_transition ns"
}
dict for {layer rule} $trunk_rules {
    lassign $rule rule_width rule_spacing
    lassign [dict get $kit_rules $layer] width spacing wide_spacing
    if {$rule_width < $width || $rule_spacing < $wide_spacing} {
        fail "$layer trunk rule $rule_width/$rule_spacing um is looser than the kit's $width/$wide_spacing um"
    }
    foreach value [list $rule_width $rule_spacing] {
        set steps [expr {$value / $grid}]
        if {abs($steps - round($steps)) > 1e-6} { fail "$layer value $value um is off the $grid um grid" }
    }
}

file mkdir $output_dir

set channel [open $output_dir/longlife.sdc w]
puts $channel "# Long-life set-up, written by scripts/longlife.tcl from [file tail $tech_lef] and the sg13g2_stdcell Liberty"
puts $channel ""
puts $channel "# OCV of [format %.0f [expr {($ocv - 1.0) * 100}]]% on cells and nets, early and late, in every corner"
puts $channel "set_timing_derate -early [format %.4f $derate_early] -cell_delay"
puts $channel "set_timing_derate -early [format %.4f $derate_early] -net_delay"
puts $channel "set_timing_derate -late [format %.4f $derate_late] -net_delay"
puts $channel ""
puts $channel "# Aging lengthens slow-corner cells by [format %.0f [expr {($aging - 1.0) * 100}]]% on top of the OCV, data and clock cells alike, for"
puts $channel "# setup only. A session with every corner loaded (the flow) takes the aged value everywhere, because"
puts $channel "# OpenSTA derates by min and max rather than by corner, and setup binds only at the slow corner."
puts $channel "if {\[info exists ::env(SIGNOFF_ROLE)\] && \$::env(SIGNOFF_ROLE) ne \"slow\"} {"
puts $channel "    set_timing_derate -late -data [format %.4f $derate_late] -cell_delay"
puts $channel "    set_timing_derate -late -clock [format %.4f $derate_late] -cell_delay"
puts $channel "} else {"
puts $channel "    set_timing_derate -late -data [format %.4f $derate_late_data] -cell_delay"
puts $channel "    set_timing_derate -late -clock [format %.4f $derate_late_data] -cell_delay"
puts $channel "}"
puts $channel ""
puts $channel "# Transition limits in ns, the kit's [format %.4f $kit_transition] ns where tighter"
puts $channel "set longlife_data_transition [format %.4f $data_transition]"
puts $channel "set longlife_clock_transition [format %.4f $clock_transition]"
close $channel

set channel [open $output_dir/clock_ndr.tcl w]
puts $channel "# Clock trunk rule at twice the kit's minimum width and spacing, written by scripts/longlife.tcl"
set widths {}
set spacings {}
dict for {layer rule} $trunk_rules {
    lassign $rule rule_width rule_spacing
    lappend widths $layer [format %.3f $rule_width]
    lappend spacings $layer [format %.3f $rule_spacing]
}
puts $channel "set longlife_trunk_layers {$trunk_layers}"
puts $channel "create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}"
close $channel

puts [format "late cell derate %.4f (%.2f OCV x %.2f aging), other derates %.2f / %.2f" \
    $derate_late_data $ocv $aging $derate_early $derate_late]
puts [format "max transition %.2f ns on data, %.2f ns on clocks (kit %.4f ns)" \
    $data_transition $clock_transition $kit_transition]
puts "wrote $output_dir/longlife.sdc and $output_dir/clock_ndr.tcl"
