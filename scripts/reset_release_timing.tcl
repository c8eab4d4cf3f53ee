# Test-mode reset release of one corner

# Read the views of the session's corner
source [file join [file dirname [info script]] read_views.tcl]

# Read the shift-mode constraints, which hold test mode high
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

set figures [open $::env(FIGURES) w]
set report [open $::env(PATHS) w]
puts $figures "corner $view_corner"
sta::set_report_path_format full

# Write the worst setup and hold path from a reset port
# The delay counts from the release at the port, once its input delay has
# passed, to the end, so that it reads apart from the clock latency.
proc worst_release {figures report name from args} {
    foreach {check side} {setup max hold min} {
        set worst {}
        foreach path_end [find_timing_paths -from $from {*}$args -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1] {
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            puts $figures "none path $name $check"
            continue
        }
        set path [$worst path]
        set start [$path start_path]
        set delay [expr {[$path arrival] - [$start arrival]}]
        puts $figures [format "path {%s} %s %.4f %.4f %s %s" $name $check [sta::time_sta_ui [$worst slack]] \
            [sta::time_sta_ui $delay] [get_full_name [$start pin]] [get_full_name [$path pin]]]
        sta::redirect_string_begin
        sta::report_path_end $worst
        puts $report "report {$name} $check"
        puts $report [string trimright [sta::redirect_string_end]]
    }
}

# Time rst_n to every clock gate's enable, and ring_rst_n to every end
# Each gate's enable holds the gate open while the core reset is asserted.
set gate_cells [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
set gate_enables [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == GATE"]
if {$gate_enables eq ""} {
    puts $figures "none pin sg13g2_slgcp_1/GATE"
} else {
    worst_release $figures $report "rst_n to the clock gates" [get_ports rst_n] -to $gate_enables
}
worst_release $figures $report "rst_n" [get_ports rst_n]
worst_release $figures $report "ring_rst_n" [get_ports ring_rst_n]

# Write each clock's mean arrival at the port registers
# The port budgets count from the register that at_mean_arrival names, so its
# early and late arrival are written beside the mean.
foreach clock {clk ring_clk} {
    if {[info commands mean_clock_arrival] eq "" || [info commands at_mean_arrival] eq ""} {
        puts $figures "none arrival $clock, the constraints do not count from the mean clock arrival"
        continue
    }
    set mean [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts $figures "none arrival $clock, no reference register"
        continue
    }
    set pin [lindex $words [expr {$at + 1}]]
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        puts $figures "none arrival $clock at [get_full_name $pin]"
        continue
    }
    puts $figures [format "arrival %s %.4f %.4f %.4f %s" $clock $mean [expr {$early - $rise}] [expr {$late - $rise}] \
        [get_full_name $pin]]
}

close $report
puts $figures "end"
close $figures
puts "reset_release_timing: wrote $::env(FIGURES)"
