# Wire parasitics for the estimates of placement, tree and global route

# The platform's table puts Metal5 at 0.086 fF/um, less than half of what sign-off extracts, so
# the long merger nets that run on Metal5 were repaired against a third of their routed load
# and left 534 pins over the slew limit (run R4). These values are fitted to sign-off's
# extraction of R4 (59,037 signal nets, scripts/fit_parasitics.py), in kohm and pF per um at
# nominal capacitance. Each corner gets sign-off's capacitance scale.
set nominal_rc {
    Metal2 4.349e-04 1.511e-04
    Metal3 4.401e-04 1.619e-04
    Metal4 4.337e-04 1.592e-04
    Metal5 4.402e-04 1.794e-04
}
set signal_rc {4.372e-04 1.696e-04}
set corner_scale {slow 1.12 typ 1.0 fast 0.88}

# Metal1 carries pin access only, and the clock keeps the platform's values that its tree was
# built with.
foreach corner [sta::scenes] {
    set name $corner
    if {![dict exists $corner_scale $name]} {
        set name [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
    }
    set scale [dict get $corner_scale $name]
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    foreach {layer resistance capacitance} $nominal_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance [lindex $signal_rc 0] \
        -capacitance [expr {[lindex $signal_rc 1] * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

    # Sign-off's resistance for each cut
    foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -corner $corner -via $via -resistance 2.0E-2 }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
}
