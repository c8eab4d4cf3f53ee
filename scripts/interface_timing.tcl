# Interface timing of one corner

set figures_path $::env(FIGURES)
set paths_path $::env(PATHS)

# Read the views of the session's corner
source [file join [file dirname [info script]] read_views.tcl]

# Read the functional constraints
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

set figures [open $figures_path w]
puts $figures "corner $view_corner"

# Confirm the on-chip variation
# The constraints set 5% early and late derates, which spread the early and
# late arrival at a register clock pin by about 1.05 / 0.95. Without that
# spread the same derates are applied here.
set probe [lindex [all_registers -clock clk -clock_pins] 0]
set spread [expr {[get_property $probe arrival_max_rise] / [get_property $probe arrival_min_rise]}]
if {$spread > 1.08} {
    puts $figures "derate constraints [format %.4f $spread]"
} else {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set spread [expr {[get_property $probe arrival_max_rise] / [get_property $probe arrival_min_rise]}]
    puts $figures "derate added [format %.4f $spread]"
}

# Write the worst setup and hold slack of each interface
proc worst_slack {figures name direction ports} {
    foreach {check side} {setup max hold min} {
        set worst {}
        foreach path_end [find_timing_paths -$direction $ports -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set path [$path_end path]
                set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
            }
        }
        if {$worst eq ""} {
            puts $figures "none slack $name $check"
            continue
        }
        lassign $worst slack start end
        puts $figures "slack {$name} $check [format %.4f $slack] $start $end"
    }
}
worst_slack $figures "column inputs" from [get_ports {col_valid col_sor col_ref[*] col_test[*]}]
worst_slack $figures "col_ready" to [get_ports col_ready]
worst_slack $figures "pixel outputs" to [get_ports {pix_valid pix_eor pix_test[*] pix_mapped[*]}]
worst_slack $figures "pix_ready" from [get_ports pix_ready]
worst_slack $figures "ring inputs" from [get_ports {ring_in ring_shift ring_capture ring_update}]
worst_slack $figures "ring_out" to [get_ports ring_out]

# Write the clock arrival at the flops of each clock
# Arrivals are taken midway between early and late, as the port budgets take
# them, and the memories, which are no sinks of the balanced tree, are left out.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
foreach clock {clk ring_clk} {
    set times {}
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        lappend times [arrival $pin]
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $figures [format "latency %s %d %.4f %.4f %.4f %.4f %.4f %.4f %.4f" $clock [llength $times] \
        $minimum $maximum $mean [expr {$maximum - $minimum}] [tcl::mathfunc::min {*}$early] \
        [tcl::mathfunc::max {*}$late] [mean_clock_arrival $clock]]
}

# Write each memory's clock lead over the flops that drive it
# The flops are found as the layout stages find them. Each arrival is the
# midway one, and the lead is the flops' mean arrival less the clock pin's.
foreach memory [get_cells -filter "is_memory" *] {
    foreach port {A B} {
        set clock_pin [get_pins -quiet -of_objects $memory -filter "name == ${port}_CLK"]
        if {$clock_pin eq ""} {
            continue
        }
        set inputs [get_pins -of_objects $memory \
            -filter "direction == input && name =~ ${port}_* && name !~ *BIST* && name !~ *CLK && name !~ *DLY"]
        set drivers [get_fanin -to $inputs -startpoints_only -flat -only_cells]
        set flop_clocks [get_pins -quiet -of_objects $drivers -filter "is_register_clock"]
        if {[llength $flop_clocks] == 0} {
            puts $figures "none lead [get_full_name $memory] ${port}_CLK"
            continue
        }
        set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_clocks { arrival $pin }]] / [llength $flop_clocks]}]
        set clock_arrival [arrival $clock_pin]
        puts $figures [format "lead %s %s_CLK %d %.4f %.4f %.4f" [get_full_name $memory] $port \
            [llength $flop_clocks] $clock_arrival $flop_mean [expr {$flop_mean - $clock_arrival}]]
    }
}

# Find the memories as the instances of the abstracts' block masters
set memory_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend memory_masters [$master getName]
        }
    }
}
set memories {}
foreach master $memory_masters {
    lappend memories {*}[get_cells -quiet -filter "ref_name == $master" *]
}
puts "interface_timing: [llength $memories] memories of [join $memory_masters {, }]"

# Split the register pins into the flops' and the memories' own
# The memories are registers to the timer, so every flop pin set leaves them out.
set memory_names [dict create]
foreach memory $memories {
    dict set memory_names [get_full_name $memory] 1
}
proc flop_pins {pins} {
    lmap pin $pins {
        if {[dict exists $::memory_names [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set pin
    }
}
set flop_clocks [flop_pins [all_registers -clock_pins]]
set flop_data [flop_pins [all_registers -data_pins]]
set memory_clocks {}
set memory_inputs {}
set memory_outputs {}
if {[llength $memories] > 0} {
    set memory_clocks [get_pins -of_objects $memories -filter "is_register_clock"]
    set memory_inputs [get_pins -of_objects $memories -filter "direction == input && !is_register_clock"]
    set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
}

# Write the worst setup and hold path of each path group
# An empty pin set is written as missing, because find_timing_paths would take
# it as no limit at all.
proc worst_path {figures report name args} {
    foreach {check side} {setup max hold min} {
        set worst {}
        if {[lsearch -exact [lmap {option pins} $args {llength $pins}] 0] < 0} {
            foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1] {
                if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                    set worst $path_end
                }
            }
        }
        if {$worst eq ""} {
            puts $figures "none path $name $check"
            continue
        }
        set path [$worst path]
        puts $figures [format "path {%s} %s %.4f %s %s" $name $check [sta::time_sta_ui [$worst slack]] \
            [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
        sta::redirect_string_begin
        sta::report_path_end $worst
        puts $report "report {$name} $check"
        puts $report [string trimright [sta::redirect_string_end]]
    }
}
sta::set_report_path_format full
set report [open $paths_path w]
worst_path $figures $report "register to register" -from $flop_clocks -to $flop_data
worst_path $figures $report "input to register" -from [all_inputs -no_clocks] -to $flop_data
worst_path $figures $report "register to output" -from $flop_clocks -to [all_outputs]
worst_path $figures $report "register to memory" -from $flop_clocks -to $memory_inputs
worst_path $figures $report "memory to register" -from $memory_clocks -through $memory_outputs -to $flop_data
close $report
puts "interface_timing: wrote $paths_path"

puts $figures "end"
close $figures
puts "interface_timing: wrote $figures_path"
