# Timer figures of the timing model ports

set design rank_match
set view_corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set figures_path $::env(FIGURES)

# Read the libraries of one corner
source [file join [file dirname [info script]] corner_libraries.tcl]

# Read the routed netlist and the corner's parasitics
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$view_corner.spef

# Read the constraints the models were written with
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Lift the reset exceptions
# The models carry plain recovery and removal checks on the reset ports,
# because the model writer leaves out exceptions with -to. The timer is
# given the same checks, with an input delay to start them from the port.
foreach {port sink clock} {rst_n u_core_reset.* clk ring_rst_n u_ring_reset.* ring_clk} {
    unset_path_exceptions -from [get_ports $port] -to [get_cells $sink]
    set_input_delay 0.0 -clock $clock [get_ports $port]
}

set figures [open $figures_path w]
puts $figures "corner $view_corner"

proc nanoseconds {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

# Write the requirement of each input port per capturing clock and data edge
# Setup counts from the port to the check, less the capture clock latency.
# Hold is the capture clock latency less the same delay. Neither takes the
# clock uncertainty, which the models leave to the chip's constraints.
proc input_figures {figures port derate checks} {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check side} $checks {
            set worst {}
            set paths [find_timing_paths -${edge}_from $port -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach path_end $paths {
                set target [$path_end target_clk_path]
                if {$target eq "NULL"} {
                    continue
                }
                set clock [get_name [$path_end target_clk]]
                set path [$path_end path]
                set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
                set latency [expr {[$target arrival] - [[$path_end target_clk_edge] time]}]
                if {$check eq "setup"} {
                    set value [expr {$delay + [$path_end margin] - $latency}]
                } else {
                    set value [expr {$latency + [$path_end margin] - $delay}]
                }
                if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $value [get_full_name [$path pin]]]
                }
            }
            if {![dict size $worst]} {
                puts $figures "none $name $check $edge $derate"
            }
            dict for {clock figure} $worst {
                lassign $figure value endpoint
                puts $figures "check $name $clock $check $edge $derate [nanoseconds $value] $endpoint"
            }
        }
    }
}

# Write the clock to output delay of each output port per data edge
# Every register launches on the rising edge at time 0 of its clock. The
# delay of the wire from the port's driver goes with it.
proc output_figures {figures port derate} {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
            if {$path_end eq ""} {
                puts $figures "none $name $side $edge $derate"
                continue
            }
            set path [$path_end path]
            set start [$path start_path]
            set clock [lindex [split [$start tag]] 3]
            if {[get_clocks -quiet $clock] eq ""} {
                error "no launch clock in the path tag [$start tag] of $name"
            }
            set driver [lindex [$path pins] 1]
            set wire [expr {[sta::time_sta_ui [$path arrival]] - [get_property $driver arrival_${side}_$edge]}]
            puts $figures "delay $name $clock $side $edge $derate [nanoseconds [$path arrival]] [format %.6f $wire] [get_full_name [$start pin]]"
        }
    }
}

# Write the earliest and latest clock arrival at the registers, memories included
proc tree_figures {figures clock derate} {
    foreach edge {rise fall} time [$clock waveform] {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend early [get_property $pin arrival_min_$edge]
            lappend late [get_property $pin arrival_max_$edge]
        }
        set time [sta::time_sta_ui $time]
        set early [expr {[tcl::mathfunc::min {*}$early] - $time}]
        set late [expr {[tcl::mathfunc::max {*}$late] - $time}]
        puts $figures "tree [get_name $clock] min $edge $derate [format %.6f $early]"
        puts $figures "tree [get_name $clock] max $edge $derate [format %.6f $late]"
    }
}

# Write the port conditions of the session
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [lsort -dictionary -unique [lmap port [all_inputs] { get_full_name $port }]] {
    set pin [sta::get_port_pin [get_ports $port]]
    puts $figures "input $port [expr {$port in $clock_ports ? "clock" : "data"}] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    puts $figures "output $port [format %.6f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]]"
}

# Write every figure with the constraints' derate, then without it
foreach derate {derated plain} {
    if {$derate eq "plain"} {
        unset_timing_derate
    }
    puts "timing_model_figures: $view_corner $derate inputs"

    # Hold the other data inputs at the model's largest slew for setup
    # A Liberty arc cannot follow another pin's slew, so the model writer takes
    # each input's setup with every other data input at the last slew of its
    # tables, and its hold with them at 0. Where two ports meet at a gate, the
    # larger slew raises the setup of each.
    set data_inputs [all_inputs -no_clocks]
    set_input_transition $::env(SIDE_SLEW) $data_inputs
    foreach port [lsort -dictionary [lmap port $data_inputs { get_full_name $port }]] {
        set_input_transition 0.0 [get_ports $port]
        input_figures $figures [get_ports $port] $derate {setup max}
        set_input_transition $::env(SIDE_SLEW) [get_ports $port]
    }
    set_input_transition 0.0 $data_inputs
    foreach port [lsort -dictionary [lmap port $data_inputs { get_full_name $port }]] {
        input_figures $figures [get_ports $port] $derate {hold min}
    }
    puts "timing_model_figures: $view_corner $derate outputs"
    foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
        output_figures $figures [get_ports $port] $derate
    }
    foreach clock [all_clocks] {
        tree_figures $figures $clock $derate
    }
}
puts $figures "end"
close $figures
puts "timing_model_figures: wrote $figures_path"
