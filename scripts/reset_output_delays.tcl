# Reset assertion delays of one corner

# Read the views of the session's corner
source [file join [file dirname [info script]] read_views.tcl]

# Read the functional constraints, which hold scan and test mode low
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# Annotate the delays of an extra SDF file over the computed ones
if {[info exists ::env(EXTRA_SDF)] && $::env(EXTRA_SDF) ne ""} {
    read_sdf $::env(EXTRA_SDF)
}

# Time the registers' clear arcs
# The timer leaves preset and clear arcs out unless told, and an assertion
# reaches the outputs through nothing else.
set sta_preset_clear_arcs_enabled 1

set figures [open $::env(FIGURES) w]
set report [open $::env(PATHS) w]
puts $figures "corner $view_corner"
sta::set_report_path_format full
set resets {rst_n ring_rst_n}
set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}

# Map each output port's net to the port
# A flat netlist names the net of a port after the port.
set output_nets [dict create]
foreach name $outputs {
    if {[get_nets -quiet $name] eq ""} {
        puts $figures "none net {$name}"
    } else {
        dict lappend output_nets $name [get_ports $name]
    }
}

# List the timing edges that leave one pin
proc edges_from {pin} {
    set edges {}
    foreach edge [join [get_timing_edges -of_objects [get_cells -of_objects $pin]]] {
        if {[$edge from_pin] eq $pin} {
            lappend edges $edge
        }
    }
    return $edges
}

# List the input pins and output ports that a net reaches
proc net_loads {net} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set name [get_full_name $net]
    if {[dict exists $::output_nets $name]} {
        lappend loads {*}[dict get $::output_nets $name]
    }
    return $loads
}

# Tell whether a register's output drives clear pins through buffers, inverters and multiplexers
proc drives_clears {net} {
    set front [list $net]
    for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
        set next {}
        foreach current $front {
            foreach load [net_loads $current] {
                foreach edge [edges_from $load] {
                    if {[$edge is_disabled_constant]} {
                        continue
                    }
                    if {[$edge role] eq "Reg Set/Clr"} {
                        return 1
                    }
                    set cell [get_cells -of_objects $load]
                    if {[$edge role] eq "combinational"
                            && [regexp {_(buf|inv|mux2)_} [get_property $cell ref_name]]} {
                        set target [get_nets -quiet -of_objects [$edge to_pin]]
                        if {$target ne ""} {
                            lappend next $target
                        }
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

# Follow a reset from its port to the clear pins of its registers
# The walk takes every combinational arc that the functional constants leave
# open, so the bypass that test mode selects is left out. It passes a
# register's clear arc before it has met a register, which is the
# synchronizer's, and at the first register after it where that one's output
# clears others in turn, as a core released one edge after its synchronizer
# does. Every other register is one that the reset clears.
proc reset_tree {port} {
    set synchronizer [dict create]
    set cleared [dict create]
    set direct {}
    set seen [dict create]
    set front [list [list [get_nets $port] 0]]
    while {[llength $front] > 0} {
        set next {}
        foreach item $front {
            lassign $item net depth
            foreach load [net_loads $net] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[dict exists $::output_nets $name]} {
                    lappend direct [list $name $depth]
                    continue
                }
                foreach edge [edges_from $load] {
                    if {[$edge is_disabled_constant]} {
                        continue
                    }
                    set role [$edge role]
                    set target [get_nets -quiet -of_objects [$edge to_pin]]
                    if {$role eq "combinational"} {
                        if {$target ne ""} {
                            lappend next [list $target $depth]
                        }
                    } elseif {$role eq "Reg Set/Clr"} {
                        set instance [get_full_name [get_cells -of_objects $load]]
                        if {$depth == 0 || ($depth == 1 && $target ne "" && [drives_clears $target])} {
                            dict set synchronizer $instance $name
                            if {$target ne ""} {
                                lappend next [list $target 1]
                            }
                        } else {
                            dict set cleared $instance $name
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [list $synchronizer $cleared $direct]
}

# Find the register that drives an output, through buffers and inverters
proc driving_register {port} {
    set net [get_nets -quiet $port]
    while {$net ne ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set instance [get_cells -of_objects $driver]
        set cell [get_property $instance liberty_cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set net [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
            continue
        }
        foreach edge [join [get_timing_edges -of_objects $instance]] {
            if {[$edge to_pin] eq $driver && [$edge role] eq "Reg Clk to Q"} {
                return [get_full_name $instance]
            }
        }
        return ""
    }
    return ""
}

# Write each output's driving register
set drivers [dict create]
foreach name $outputs {
    set register [driving_register $name]
    dict set drivers $name $register
    if {$register eq ""} {
        puts $figures "output {$name} none"
    } else {
        puts $figures "output {$name} {$register}"
    }
}

# Write each reset's tree and the outputs whose register it clears
set trees [dict create]
foreach reset $resets {
    lassign [reset_tree $reset] synchronizer cleared direct
    dict set trees $reset [dict merge $synchronizer $cleared]
    puts $figures "tree {$reset} [dict size $synchronizer] [dict size $cleared]"
    foreach instance [lsort [dict keys $synchronizer]] {
        puts $figures "synchronizer {$reset} {$instance}"
    }
    foreach item $direct {
        lassign $item name depth
        puts $figures "direct {$reset} {$name} $depth"
    }
    foreach name $outputs {
        if {[dict exists $trees $reset [dict get $drivers $name]]} {
            puts $figures "clears {$reset} {$name}"
        }
    }
}

# Time the assertion from each reset port to every output
# The functional constraints bound a reset only up to its synchronizer. This
# bound opens the paths on to the outputs for the report alone, and its value
# plays no part in the delays.
set_max_delay 1000 -from [get_ports $resets] -to [all_outputs]
foreach reset $resets {
    foreach name $outputs {
        set path_end [find_timing_paths -fall_from [get_ports $reset] -to [get_ports $name] -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        if {$path_end eq ""} {
            puts $figures "none path {$reset} {$name}"
            continue
        }
        set path [$path_end path]
        set start [$path start_path]
        set delay [expr {[$path arrival] - [$start arrival]}]

        # Name the registers whose clear arcs the path takes
        set registers {}
        foreach pin [$path pins] {
            set instance [file dirname [get_full_name $pin]]
            if {[dict exists $trees $reset $instance] && [lsearch -exact $registers $instance] < 0} {
                lappend registers $instance
            }
        }
        puts $figures [format "path {%s} {%s} %.4f %s %s" $reset $name [sta::time_sta_ui $delay] \
            [$path_end end_transition] [list [lreverse $registers]]]
        sta::redirect_string_begin
        sta::report_path_end $path_end
        puts $report "report {$reset} {$name}"
        puts $report [string trimright [sta::redirect_string_end]]
    }
}

close $report
puts $figures "end"
close $figures
puts "reset_output_delays: wrote $::env(FIGURES)"
