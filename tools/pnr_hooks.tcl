# Place-and-route tool settings

# Aim timing, repairs and reports at the sign-off reading with crosstalk
# Sign-off times by the libraries' tables on extracted wires with 5% derates
# and no crosstalk, which the plain aim reads alike. The flow closes on the
# plain aim with the router's coupling estimate at full weight on top, so that
# its repairs also drive and split the nets that coupling slows, and hasten
# early edges for hold. The default aim adds a further 15% on data, which
# sign-off does not read.
# TIMING_READING=plain gives the plain aim alone, for the crosstalk check's
# comparison.
# The hand-off views take the libraries' own timing instead, which is how the
# chip's timer reads the models and how sign-off reads the final layout.
# The models also time a gate's inputs one by one, as the chip's timer and
# sign-off do, rather than as switching together.
if {[info exists ::view_corner]} {
    set_signoff_aim -off
    set_joint_inputs 0
} elseif {[info exists ::env(TIMING_READING)] && $::env(TIMING_READING) eq "plain"} {
    set_signoff_aim -plain
} elseif {![info exists ::env(TIMING_READING)] || $::env(TIMING_READING) eq "crosstalk"} {
    set_signoff_aim -plain -coupling 2
} else {
    error "TIMING_READING must be plain or crosstalk, not $::env(TIMING_READING)"
}

# Keep the buffers at the ports, which sign-off asks of every port that switches
set_opt_config -keep_port_buffers 1
