# Place-and-route tool settings

# Aim timing, repairs and reports at the sign-off reading
# Sign-off times by the libraries' tables on extracted wires with 5% derates
# and no crosstalk, which the plain aim reads alike. The default aim adds 15%
# on data and coupling on top, and read the 6.0 ns baseline 0.8 ns worse than
# sign-off did.
# The hand-off views take the libraries' own timing instead, which is how the
# chip's timer reads the models and how sign-off reads the final layout.
# The models also time a gate's inputs one by one, as the chip's timer and
# sign-off do, rather than as switching together.
# A crosstalk reading takes the router's coupling estimate at full weight, as a
# sign-off with crosstalk would read it, and keeps the plain share on data.
if {[info exists ::view_corner]} {
    set_signoff_aim -off
    set_joint_inputs 0
} elseif {[info exists ::env(TIMING_READING)] && $::env(TIMING_READING) ne "plain"} {
    if {$::env(TIMING_READING) ne "crosstalk"} {
        error "TIMING_READING must be plain or crosstalk, not $::env(TIMING_READING)"
    }
    set_signoff_aim -plain -coupling 2
} else {
    set_signoff_aim -plain
}

# Keep the buffers at the ports, which sign-off asks of every port that switches
set_opt_config -keep_port_buffers 1
