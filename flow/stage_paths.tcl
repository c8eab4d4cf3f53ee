# Worst setup path of each path group on a saved stage

source flow/setup.tcl
if {[string match *3_cts* $::env(PNR_STAGE_DB)] || [string match *4_grt* $::env(PNR_STAGE_DB)]
    || [string match *5_route* $::env(PNR_STAGE_DB)] || [string match *6_final* $::env(PNR_STAGE_DB)]} {
    set ::clock_tree_built 1
}
read_constraints

# Estimate the wires of the stage
if {[string match *2_place* $::env(PNR_STAGE_DB)] || [string match *3_cts* $::env(PNR_STAGE_DB)]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Sort the register pins into the flops' and the memories' own
source flow/register_pins.tcl

# Report the worst path of each group at the slow corner
set report [open $::env(PATHS_REPORT) w]
proc worst_path {report name args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "no setup path for $name"
    }
    set path [$worst path]
    puts [format "Group %-22s setup %7.3f ns  %s -> %s" $name [expr {[$worst slack] * 1e9}] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    tee -quiet -variable path_text [list report_checks {*}$args -path_delay max -scenes slow -group_path_count 1 \
        -fields {fanout cap slew}]
    puts $report "Group $name"
    puts $report $path_text
}
worst_path $report "register to register" -from $flop_clocks -to $flop_data
worst_path $report "input to register" -from [all_inputs -no_clocks] -to $flop_data
worst_path $report "register to output" -from $flop_clocks -to [all_outputs]
worst_path $report "register to memory" -from $flop_clocks -to $memory_inputs
worst_path $report "memory to register" -from $memory_clocks -through $memory_outputs -to $flop_data
close $report

# Count the failing endpoints by their unit
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set unit [lindex [split [get_full_name [[$path_end path] pin]] .] 0]
    dict incr units $unit
}
dict for {unit count} $units {
    puts [format "Failing %-40s %6d endpoints" $unit $count]
}
