# Place-and-route tool settings

# Aim timing, repairs and reports at the sign-off reading
# The hand-off views take the libraries' own timing instead, which is how the
# chip's timer reads the models and how sign-off reads the final layout.
# The models also time a gate's inputs one by one, as the chip's timer and
# sign-off do, rather than as switching together.
if {[info exists ::view_corner]} {
    set_signoff_aim -off
    set_joint_inputs 0
} else {
    set_signoff_aim
}

# Keep the buffers at the ports, which sign-off asks of every port that switches
set_opt_config -keep_port_buffers 1
