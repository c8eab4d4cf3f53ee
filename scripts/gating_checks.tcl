# Clock gating checks of one corner

# Read the views of the session's corner
source [file join [file dirname [info script]] read_views.tcl]

# Read the functional constraints at the grade of the environment
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

set figures [open $::env(FIGURES) w]
set report [open $::env(PATHS) w]
puts $figures "corner $view_corner"
puts $figures [format "grade %s period %.4f" $::env(SPEED_GRADE) [get_property [get_clocks clk] period]]
sta::set_report_path_format full

# Name a path's start by its register, or by its port
proc start_name {path} {
    set pin [[$path start_path] pin]
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

# Write the worst gating setup and hold check at one gate's enable
# The timer reports a setup or hold check on a cell that its library marks
# as an integrated clock gate as a clock gating check, and says so only in
# the path's endpoint line, so each path end is read back from its report.
proc worst_gating_check {figures report gate enable} {
    foreach {check side} {setup max hold min} {
        set worst {}
        set worst_text {}
        set others 0
        foreach path_end [find_timing_paths -to $enable -path_delay $side -group_path_count 4 \
                -endpoint_path_count 4] {
            sta::redirect_string_begin
            sta::report_path_end $path_end
            set text [string trimright [sta::redirect_string_end]]
            if {![$path_end is_check] || [$path_end check_role] ne $check
                    || ![string match "*clock gating-check end-point*" $text]} {
                incr others
                continue
            }
            if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                set worst $path_end
                set worst_text $text
            }
        }
        if {$worst eq ""} {
            puts $figures "none {$gate} $check $others other path ends"
            continue
        }
        puts $figures [format "check {%s} %s %.4f {%s}" $gate $check [sta::time_sta_ui [$worst slack]] \
            [start_name [$worst path]]]
        puts $report "report {$gate} $check"
        puts $report $worst_text
    }
}

# Check every clock gate's enable
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
puts $figures "gates [llength $gates]"
foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins -quiet -of_objects $gate -filter "lib_pin_name == GATE"]
    if {$enable eq ""} {
        puts $figures "none {$name} pin GATE"
        continue
    }
    worst_gating_check $figures $report $name $enable
}

close $report
puts $figures "end"
close $figures
puts "gating_checks: wrote $::env(FIGURES)"
