# Crosstalk estimate of the final layout

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints

set corner $::env(READING_CORNER)
set spef $::env(READING_SPEF)
set checks $::env(READING_CHECKS)
set figures [open $::env(FIGURES) w]
set report [open $::env(PATHS_REPORT) w]
puts $figures "reading $::env(TIMING_READING) grade $::env(SPEED_GRADE) corner $corner parasitics $spef"

# Find the corner's scene in each mode
set scenes [dict create]
foreach mode [lmap mode [get_modes] { get_full_name $mode }] {
    set matches {}
    foreach scene [get_scenes -modes $mode] {
        set name [get_full_name $scene]
        if {$name in [list $corner ${mode}_$corner]} {
            lappend matches $name
        }
    }
    if {[llength $matches] != 1} {
        puts $figures "none scene {$mode}"
        continue
    }
    dict set scenes $mode [lindex $matches 0]
    puts $figures "scene $mode [lindex $matches 0]"
}

# Read the corner's extraction into the scene of each mode
# The annotation report covers only the session's first scene, so in a fast
# session that slow scene takes the fast file as well. It is never reported.
proc read_parasitics {figures scene spef} {
    tee -variable messages [list read_spef -corner $scene $spef]
    foreach line [split $messages "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            puts $figures "message {$scene} {[string map {\{ ( \} )} $line]}"
        }
    }
}
set read_scenes [dict values $scenes]
set first_scene [get_full_name [lindex [get_scenes] 0]]
if {$first_scene ni $read_scenes} {
    lappend read_scenes $first_scene
}
foreach scene $read_scenes {
    read_parasitics $figures $scene $spef
}

# Update the timing, which the wire and annotation counts below depend on
worst_slack -max

# Sort the layout's nets into loaded and dangling ones
set loaded [dict create]
set dangling 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers 0
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            incr drivers
        } elseif {[$term isInputSignal]} {
            incr loads
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 0 && $loads > 0} {
        set sta_net [sta::db_net_to_sta $net]
        dict set loaded [get_full_name $sta_net] $sta_net
    } elseif {$drivers > 0} {
        incr dangling
    }
}
puts $figures "nets loaded [dict size $loaded] dangling $dangling"

# Count the loaded nets that a timed scene leaves without wire
foreach {mode scene} $scenes {
    set scene_object [get_scenes $scene]
    foreach side {max min} {
        set bare {}
        dict for {name net} $loaded {
            if {[$net wire_capacitance $scene_object $side] <= 0.0} {
                lappend bare $name
            }
        }
        puts $figures "bare {$scene} $side [llength $bare] {[lrange $bare 0 4]}"
    }
}

# Check the annotation report: only drivers of dangling nets may lack parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_loaded {}
set counts {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        dict set counts $kind $count
    } elseif {[string trim $line] ne ""} {
        set name [string trim $line]
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        if {$object eq ""} {
            lappend unannotated_loaded $name
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net ne "" && [dict exists $loaded [get_full_name $net]]} {
            lappend unannotated_loaded $name
        }
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    puts $figures "annotation unread"
} else {
    puts $figures [format "annotation scene %s unannotated %d partial %d loaded %d {%s}" $first_scene \
        [dict get $counts unannotated] [dict get $counts "partially unannotated"] [llength $unannotated_loaded] \
        [lrange $unannotated_loaded 0 4]]
}

# Register pins of the flops and the memories
source flow/register_pins.tcl

# Name the register, memory or port at each end of a path
proc end_object {pin} {
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    set cell [get_full_name [$pin instance]]
    return [list [expr {$cell in $::memory_names ? "memory" : "cell"}] $cell]
}
proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    expr {$pin eq "" ? [get_ports $name] : $pin}
}

# Write a group's worst path, and the ends below zero with their sum
# An empty pin set is written as no path, because find_timing_paths would
# take it as no limit at all.
proc judge_group {figures report mode scene check name args} {
    set side [dict get {setup max hold min} $check]
    if {[lsearch -exact [lmap {option objects} $args { llength $objects }] 0] >= 0} {
        puts $figures "none {$mode} $check {$name}"
        return
    }
    set worst {}
    foreach path_end [find_timing_paths {*}$args -path_delay $side -scenes $scene -group_path_count 1 \
            -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        puts $figures "none {$mode} $check {$name}"
        return
    }
    set ends [dict create]
    foreach path_end [find_timing_paths {*}$args -path_delay $side -scenes $scene -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set end [get_full_name [$path_end pin]]
        if {$slack < 0.0 && (![dict exists $ends $end] || $slack < [dict get $ends $end])} {
            dict set ends $end $slack
        }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $ends]]
    set path [$worst path]
    set slack [sta::time_sta_ui [$worst slack]]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path pin]]
    puts $figures [format "group {%s} %s {%s} %.4f %d %.4f %s %s" $mode $check $name $slack [dict size $ends] $total \
        $start $end]
    tee -quiet -variable path_text [list report_checks -through [pin_or_port $start] -to [pin_or_port $end] \
        -path_delay $side -scenes $scene -format full_clock -fields {fanout cap slew} -digits 3]
    puts $report "Group {$name} $check mode $mode scene $scene slack [format %.4f $slack]"
    puts $report $path_text
}

# List every end below zero, with the objects at both ends of its worst path
proc list_ends {figures mode scene check} {
    set side [dict get {setup max hold min} $check]
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000000 \
            -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack >= 0.0} {
            continue
        }
        set path [$path_end path]
        set start_pin [[$path start_path] pin]
        set end_pin [$path pin]
        lassign [end_object $start_pin] start_kind start_name
        lassign [end_object $end_pin] end_kind end_name
        puts $figures [format "end {%s} %s %.4f {%s} %s %s %s %s %s %s" $mode $check $slack [$path_end path_group_name] \
            [get_full_name $start_pin] [get_full_name $end_pin] $start_kind $start_name $end_kind $end_name]
        incr count
    }
    puts $figures [format "ends {%s} %s %d worst %.4f" $mode $check $count [worst_slack -$side -scene $scene]]
}

# Judge each mode at this corner
# The clock groups also hold the clock gates' enables, and the others the
# resets' recovery and the crossings' bounds. A group is named as a list,
# because an unknown name would select every path.
foreach {mode scene} $scenes {
    foreach check $checks {
        judge_group $figures $report $mode $scene $check "register to register" -from $flop_clocks -to $flop_data
        judge_group $figures $report $mode $scene $check "memory to register" -from $memory_clocks \
            -through $memory_outputs -to $flop_data
        judge_group $figures $report $mode $scene $check "input to register" -from [all_inputs -no_clocks] \
            -to $flop_data
        judge_group $figures $report $mode $scene $check "register to output" -from $flop_clocks -to [all_outputs]
        judge_group $figures $report $mode $scene $check "register to memory" -from $flop_clocks -to $memory_inputs
        foreach group [sta::path_group_names] {
            if {$group ne "unconstrained"} {
                judge_group $figures $report $mode $scene $check "path group $group" -path_group [list $group]
            }
        }
        list_ends $figures $mode $scene $check
    }
}

puts $figures "end"
close $figures
close $report
