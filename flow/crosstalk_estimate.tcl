# Crosstalk estimate of the final layout

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

# Read the slow corner's extracted parasitics
read_spef -corner slow $::env(READING_SPEF)

# Sort the register pins into the flops' and the memories' own
source flow/register_pins.tcl

set figures [open $::env(FIGURES) w]
set report [open $::env(PATHS_REPORT) w]
puts $figures "reading $::env(TIMING_READING) grade $::env(SPEED_GRADE) scene slow parasitics $::env(READING_SPEF)"

# Write the worst setup path of a group at the slow corner
proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    expr {$pin eq "" ? [get_ports $name] : $pin}
}
proc worst_path {figures report name args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 \
            -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        puts $figures "none {$name}"
        return
    }
    set path [$worst path]
    set slack [expr {[$worst slack] * 1e9}]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path pin]]
    puts $figures [format "group {%s} %.4f %s %s" $name $slack $start $end]
    puts [format "Group %-26s setup %7.3f ns  %s -> %s" $name $slack $start $end]
    tee -quiet -variable path_text [list report_checks -through [pin_or_port $start] -to [pin_or_port $end] -path_delay max \
        -scenes slow -format full_clock -fields {fanout cap slew}]
    puts $report "Group $name"
    puts $report $path_text
}

# Report the groups by the ends they join
worst_path $figures $report "register to register" -from $flop_clocks -to $flop_data
worst_path $figures $report "memory to register" -from $memory_clocks -through $memory_outputs -to $flop_data
worst_path $figures $report "input to register" -from [all_inputs -no_clocks] -to $flop_data
worst_path $figures $report "register to output" -from $flop_clocks -to [all_outputs]
worst_path $figures $report "register to memory" -from $flop_clocks -to $memory_inputs

# Report the timer's own path groups
# The clock groups also hold the clock gates' enables, and the others the
# resets' recovery and the crossings' bounds. A group is named as a list,
# because an unknown name would select every path.
foreach group [sta::path_group_names] {
    if {$group ne "unconstrained"} {
        worst_path $figures $report "path group $group" -path_group [list $group]
    }
}

# Count the ends below zero
set failing [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]
set total 0.0
foreach path_end $failing {
    set total [expr {$total + [$path_end slack] * 1e9}]
}
puts $figures [format "worst %.4f failing %d total %.4f" [worst_slack -max -scene slow] [llength $failing] $total]
puts $figures "end"
close $figures
close $report
