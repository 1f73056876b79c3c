# Manifest of the hand-off views, with the sign-off run's power and IR drop copied in
#
# Usage: tclsh scripts/handoff_manifest.tcl HANDOFF_DIR SOURCE_ODB STAMPS_DIR SIGNOFF_DIR

lassign $argv handoff_dir source_odb stamps_dir signoff_dir
set variant [file tail [file dirname $source_odb]]

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Commits
# A run is traced to the commits whose files have exactly the sums that the run recorded for its
# inputs. Generated inputs (build/) are left out.
set commits [split [exec git rev-list HEAD] "\n"]
set trees [dict create]
set blob_sums [dict create]

proc file_sum {commit path} {
    global trees blob_sums
    if {![dict exists $trees $commit]} {
        set tree [dict create]
        foreach line [split [exec git ls-tree -r --full-tree $commit] "\n"] {
            if {[regexp {^\S+ blob (\S+)\t(.*)$} $line -> blob name]} { dict set tree $name $blob }
        }
        dict set trees $commit $tree
    }
    if {![dict exists $trees $commit $path]} { return "" }
    set blob [dict get $trees $commit $path]
    if {![dict exists $blob_sums $blob]} {
        dict set blob_sums $blob [lindex [exec git cat-file blob $blob | sha256sum] 0]
    }
    return [dict get $blob_sums $blob]
}

proc matching_commits {sums} {
    global commits
    set matches {}
    foreach commit $commits {
        set same 1
        dict for {path sum} $sums {
            if {[file_sum $commit $path] ne $sum} {
                set same 0
                break
            }
        }
        if {$same} { lappend matches $commit }
    }
    if {![llength $matches]} { return "no commit" }
    set newest [exec git rev-parse --short [lindex $matches 0]]
    set oldest [exec git rev-parse --short [lindex $matches end]]
    return [expr {$newest eq $oldest ? $newest : "$oldest to $newest"}]
}

proc project_sums {pairs} {
    set sums [dict create]
    foreach {path sum} $pairs {
        if {![string match build/* $path] && [regexp {^[0-9a-f]{64}$} $sum]} { dict set sums $path $sum }
    }
    return $sums
}

# Flow run
# An ECO variant keeps only the ECO's sum, which names its source variant, and the flow's stages
# are that variant's. Its files then come from the ECO.
set steps {synth floorplan global-place place cts route final}
set flow_stamps $stamps_dir
set eco_sum [file join [file dirname $stamps_dir] eco.sum]
if {[file exists $eco_sum]} {
    if {![regexp {^from (\S+)} [read_text $eco_sum] -> source]} {
        puts stderr "handoff_manifest: $eco_sum names no source variant"
        exit 1
    }
    set flow_stamps [file join [file dirname [file dirname $stamps_dir]] $source stamps]
}
set step_sums [lmap step $steps { file join $flow_stamps $step.sum }]
if {[file exists $eco_sum]} {
    lappend steps eco
    lappend step_sums $eco_sum
}
set stages {}
set final_commits "not recorded"
foreach step $steps path $step_sums {
    if {![file exists $path]} {
        lappend stages "$step not recorded"
        continue
    }
    set pairs {}
    foreach line [split [string trim [read_text $path]] "\n"] {
        if {[string match "from *" $line]} continue
        lappend pairs [lindex $line 1] [lindex $line 0]
    }
    set range [matching_commits [project_sums $pairs]]
    lappend stages "$step $range"
    if {$step eq [lindex $steps end]} { set final_commits $range }
}

# Hand-off run
set head [exec git rev-parse --short HEAD]
set changed {}
foreach line [split [exec git status --porcelain -- Makefile mk scripts flow constraints] "\n"] {
    if {$line ne ""} { lappend changed [string range $line 3 end] }
}
set handoff_commit [expr {[llength $changed] ? "$head with local changes" : $head}]

# Sign-off run
# Its power and IR drop are copied only when it timed this very database.
set odb_sum [sha256 $source_odb]
set report $signoff_dir/report.json
set signoff_note ""
set signoff_commits ""
set verdict "not given"
if {![file exists $report]} {
    set signoff_note "no sign-off run in $signoff_dir"
} else {
    set report_text [read_text $report]
    regexp {"verdict":\s*"([A-Z]+)"} $report_text -> verdict
    set inputs {}
    if {[regexp {"inputs":\s*\{([^\}]*)\}} $report_text -> block]} {
        foreach {match path sum} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $block] { lappend inputs $path $sum }
    }
    set signoff_odb ""
    foreach {path sum} $inputs {
        if {[string match *.odb $path]} { set signoff_odb $sum }
    }
    if {$signoff_odb ne $odb_sum} {
        set signoff_note "the sign-off run in $signoff_dir timed another database (sha256 [string range $signoff_odb 0 11]...)"
    } else {
        set signoff_commits [matching_commits [project_sums $inputs]]
    }
}
set copies {
    power_instances.tsv power/instances.tsv
    ir_VDD.log          ir/VDD.log
    ir_VSS.log          ir/VSS.log
    signoff_report.json report.json
}
set missing [dict create]
foreach {name source} $copies {
    file delete $handoff_dir/$name
    if {$signoff_note ne ""} {
        dict set missing $name $signoff_note
    } elseif {![file exists $signoff_dir/$source]} {
        dict set missing $name "the sign-off run wrote no $source"
    } else {
        file copy $signoff_dir/$source $handoff_dir/$name
    }
}

# Power and IR drop figures
file delete $handoff_dir/power_ir.txt
set figures {}
if {$signoff_note eq ""} {
    # The report's own figures come first, ahead of those that each check repeats.
    foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw
                    combinational_power_mw macro_power_mw workload_ns workload_energy_nj ir_drop_pct ir_drop_mv} {
        if {[regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $report_text -> value]} { lappend figures $figure $value }
    }
}
if {$signoff_note ne ""} {
    dict set missing power_ir.txt $signoff_note
} elseif {![llength $figures]} {
    dict set missing power_ir.txt "the sign-off run reported no power or IR drop"
} else {
    set channel [open $handoff_dir/power_ir.txt w]
    puts $channel "Power and static IR drop of $variant, from the sign-off run in $signoff_dir (verdict $verdict)"
    puts $channel ""
    foreach {figure value} $figures { puts $channel [format "%-24s %12.4f" $figure $value] }
    puts $channel ""
    foreach {match item status text} [regexp -all -inline \
            {"name":\s*"(total|drop/[A-Za-z0-9_]+)",\s*"status":\s*"([a-z]+)",\s*"text":\s*"([^"]*)"} $report_text] {
        puts $channel "$status $item: $text"
    }
    close $channel
}

# Aging factor of the aged models, as the Liberty step derives it
set derates [lmap {match value} [regexp -all -inline -- {-late -data ([0-9.]+) -cell_delay} \
    [read_text $handoff_dir/longlife.sdc]] { set value }]
set derates [lsort -real -unique $derates]
set aging [format %.4g [expr {[lindex $derates end] / [lindex $derates 0]}]]

# Views
# Each view gives the run that made it: the flow, this hand-off or the sign-off run.
set views [subst -nocommands -nobackslashes {
    colyton_cpe.gds                flow     "layout, copy of the routed GDS"
    colyton_cpe.lef                handoff  "abstract: pins as built, VDD and VSS on TopMetal1, every used layer blocked over the outline less the northeast keep-out, nothing on TopMetal2"
    lef_check.txt                  handoff  "check of the abstract against the layout"
    colyton_cpe.v                  handoff  "netlist for simulation, without supply pins, fill, decap or antenna diodes"
    colyton_cpe_diodes.v           handoff  "netlist for timing with the SPEF, antenna diodes kept, without supply pins, fill or decap"
    colyton_cpe_pg.v               handoff  "netlist for LVS, supply pins and every cell"
    colyton_cpe_slow.spef          handoff  "parasitics, slow_1p08V_125C (capacitance 1.12 of nominal)"
    colyton_cpe_typ.spef           handoff  "parasitics, typ_1p20V_25C (nominal)"
    colyton_cpe_fast.spef          handoff  "parasitics, fast_1p32V_m40C (capacitance 0.88 of nominal)"
    colyton_cpe_func_slow_aged.lib handoff  "timing model, func mode, slow_1p08V_125C aged (cell delays x $aging), for setup"
    colyton_cpe_func_slow.lib      handoff  "timing model, func mode, slow_1p08V_125C unaged"
    colyton_cpe_func_typ.lib       handoff  "timing model, func mode, typ_1p20V_25C"
    colyton_cpe_func_fast.lib      handoff  "timing model, func mode, fast_1p32V_m40C"
    colyton_cpe_shift_slow_aged.lib handoff "timing model, shift mode, slow_1p08V_125C aged (cell delays x $aging), for setup"
    colyton_cpe_shift_slow.lib     handoff  "timing model, shift mode, slow_1p08V_125C unaged"
    colyton_cpe_shift_typ.lib      handoff  "timing model, shift mode, typ_1p20V_25C"
    colyton_cpe_shift_fast.lib     handoff  "timing model, shift mode, fast_1p32V_m40C"
    colyton_cpe_func.sdc           handoff  "constraints, func mode, as read with the clock tree built"
    colyton_cpe_shift.sdc          handoff  "constraints, shift mode, as read with the clock tree built"
    longlife.sdc                   handoff  "long-life set-up: derates and transition limits"
    clock_ndr.tcl                  handoff  "long-life set-up: clock trunk rule"
    longlife.log                   handoff  "log of the long-life set-up generator"
    timing_summary.txt             handoff  "setup aged and unaged and hold at slow, setup and hold at typical and fast, both modes"
    clock_func.txt                 handoff  "clock check, func mode: insertion, skew and slew per corner"
    clock_shift.txt                handoff  "clock check, shift mode: slew per corner"
    clock_trunk.txt                handoff  "clock wire by net kind, layer and width"
    power_ir.txt                   handoff  "power on the workload and static IR drop, figures of the sign-off run"
    power_instances.tsv            signoff  "power of every instance on the workload"
    ir_VDD.log                     signoff  "static IR drop, VDD"
    ir_VSS.log                     signoff  "static IR drop, VSS"
    signoff_report.json            signoff  "report of the sign-off run"
}]
set commit_of [dict create flow $final_commits handoff $handoff_commit signoff $signoff_commits]
set run_of [dict create flow "flow $variant" handoff handoff signoff signoff]

set lines {}
set lost {}
foreach {name run what} $views {
    set path $handoff_dir/$name
    if {![file isfile $path] || [file size $path] == 0} {
        if {[dict exists $missing $name]} continue
        lappend lost $name
        continue
    }
    lappend lines [format "%-32s %10d  %s  %-12s %-26s %s" $name [file size $path] [sha256 $path] \
        [dict get $run_of $run] [dict get $commit_of $run] $what]
}
if {[llength $lost]} {
    puts stderr "handoff_manifest: missing or empty in $handoff_dir: [join $lost {, }]"
    exit 1
}

set channel [open $handoff_dir/MANIFEST w]
puts $channel "colyton_cpe hand-off views of flow run $variant"
puts $channel ""
puts $channel "Runs"
puts $channel ""
puts $channel "  flow $variant: $source_odb, sha256 $odb_sum"
puts $channel "    inputs of each stage as in: [join $stages {; }]"
puts $channel "  handoff: commit $handoff_commit[expr {[llength $changed] ? " ([join $changed {, }])" : ""}]"
if {$signoff_note eq ""} {
    puts $channel "  signoff: $signoff_dir, verdict $verdict, inputs as in $signoff_commits"
} else {
    puts $channel "  signoff: none for this database, $signoff_note"
}
puts $channel ""
puts $channel "A commit range holds every commit whose files match the sums that the run recorded for its"
puts $channel "project inputs. The flow's files come from its last stage, the ECO where there is one."
puts $channel ""
puts $channel "Views"
puts $channel ""
puts $channel [format "%-32s %10s  %-64s  %-12s %-26s %s" file bytes sha256 run commit contents]
foreach line $lines { puts $channel $line }
puts $channel ""
puts $channel "Missing"
puts $channel ""
if {![dict size $missing]} { puts $channel "  none" }
dict for {name reason} $missing { puts $channel [format "  %-30s %s" $name $reason] }
puts $channel ""
puts $channel "Notes"
puts $channel ""
puts $channel "  The timing models carry no OCV, since write_timing_model sets every derate aside. The aged"
puts $channel "  models are written from the slow libraries with every cell delay table scaled by $aging, the"
puts $channel "  aging of the long-life set-up. They serve for setup, and the unaged models for hold. The"
puts $channel "  aging slows the capture clock in these models as well, whereas the set-up's aged derate is"
puts $channel "  late only, so an aged model's input setup times are lower than that analysis gives by the"
puts $channel "  aging share ([format %.0f [expr {($aging - 1) * 100}]]%) of the capture clock's insertion delay."
puts $channel ""
puts $channel "  The clock figures come from the project's clock check, which times the slow and fast corners"
puts $channel "  with the nominal extraction at both."
close $channel
puts "wrote $handoff_dir/MANIFEST, [llength $lines] views, [dict size $missing] missing"
dict for {name reason} $missing { puts "handoff: missing $name: $reason" }
