# Functional ECO on the release layout

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set eco_dir $::env(ECO_DIR)

# Read the edits with the system's Tcl library, which the router's shell leaves off its path
lappend auto_path /usr/share/tcltk
package require json
set handle [open $::env(ECO_EDITS)]
set edits [json::json2dict [read $handle]]
close $handle

# Write a list of names, one a line
proc write_names {path names} {
    set handle [open $path w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

# Report timing in every scene
proc report_scenes {} {
    foreach scene [get_scenes] {
        set name [get_full_name $scene]
        puts [format "Scene %-10s setup %7.3f ns, hold %7.3f ns" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    report_tns -max -digits 3
}

# Take the filler cells off, and keep their places
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "ECO: [llength $fillers] filler cells taken off"

# Note each start cell's master and place
set start_state [dict create]
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Find a net by the name the netlist gives, or make one the edits add
# The database keeps bus brackets escaped in the names of nets.
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        if {![dict exists $::new_nets $name]} {
            error "no net $name in the layout"
        }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Give a name without the database's escapes
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# Connect one pin of an instance, noting both nets as touched
proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [net_named $net_name]
    dict set ::touched_nets $net_name 1
}

set touched_nets [dict create]

# Note the nets that the new cells drive
set new_nets [dict create]
foreach cell [dict get $edits new_cells] {
    dict for {pin net_name} [dict get $cell pins] {
        if {$pin in {X Y Q L_HI L_LO}} {
            dict set new_nets $net_name 1
        }
    }
}

# Add the new cells at the places the edits give
# Each lands on the nearest row and site, and the legalizer then moves it to
# the nearest free sites with every start cell locked.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set new_insts {}
foreach cell [dict get $edits new_cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    lassign [dict get $cell near_um] x_um y_um
    set x [expr {[$core xMin] + round(($x_um * $dbu - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(($y_um * $dbu - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict for {pin net_name} [dict get $cell pins] {
        connect_pin $inst $pin $net_name
    }
    lappend new_insts $inst
}
global_connect
puts "ECO: [llength $new_insts] cells added"

# Reconnect the changed inputs
foreach edit [dict get $edits connections] {
    set inst [$block findInst [dict get $edit instance]]
    if {$inst eq "NULL"} {
        error "the edits name [dict get $edit instance], which the layout lacks"
    }
    set iterm [$inst findITerm [dict get $edit pin]]
    if {[plain_name [[$iterm getNet] getName]] ne [dict get $edit old_net]} {
        error "[dict get $edit instance]/[dict get $edit pin] is on [[$iterm getNet] getName], not [dict get $edit old_net]"
    }
    connect_pin $inst [dict get $edit pin] [dict get $edit net]
}
puts "ECO: [llength [dict get $edits connections]] inputs reconnected"

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "ECO: %-44s %-18s at %9.2f %9.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the wires off the touched nets, and route them on the gcell grid
proc clear_wires {names} {
    set cleared 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}
puts "ECO: wires taken off [clear_wires [dict keys $touched_nets]] nets"
global_route -end_incremental -verbose

# Read the constraints again, so that they take in the new register
read_constraints
estimate_parasitics -global_routing
report_scenes

# Repair what the new wires broke
# The release met every limit and path, so the repairs act only on the nets
# that the ECO touched, with every start cell held in place and size. The
# global route's estimate is rougher than the release's extraction, and
# repairs left free elsewhere buffered 75 nets that met every limit. Delay
# cells serve hold alone.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_state [$inst getName]] && ![$inst isDoNotTouch]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "ECO: [llength $held] start cells and [llength $held_nets] untouched nets held for the repairs"
set delay_cells [get_lib_cells */sg13g2_dlygate4sd1_1]
set_dont_use $delay_cells
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin 0.3
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Legalize what the repairs added, with the start cells still locked
set changed_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_state [$inst getName]] && $inst ni $new_insts} {
        lappend changed_insts $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "ECO: [llength $changed_insts] cells added by the repairs, wires taken off [clear_wires [dict keys $touched_nets]] more nets"
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_scenes

# Protect the gates of the new wires against charge
repair_antennas sg13g2_antennanp -ratio_margin 30
puts "ECO: [check_antennas] nets left over the antenna rules"
check_placement -verbose

# Take the metal fill off around the edits
# Fill goes only where new cells stand and where the touched nets' routes
# run, with the fill rules' clearance around them, so that the router meets no
# fill and the finish stage refills just these places.
set fill_margin [expr {round(2.0 * $dbu)}]
set edit_boxes {}
set added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $start_state [$inst getName]]} {
        continue
    }
    lappend added [$inst getName]
    set box [$inst getBBox]
    lappend edit_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend edit_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set bucket [expr {round(20.0 * $dbu)}]
set edit_buckets [dict create]
foreach box $edit_boxes {
    lassign $box x_low y_low x_high y_high
    for {set column [expr {($x_low - $fill_margin) / $bucket}]} {$column <= ($x_high + $fill_margin) / $bucket} {incr column} {
        for {set row_index [expr {($y_low - $fill_margin) / $bucket}]} {$row_index <= ($y_high + $fill_margin) / $bucket} {incr row_index} {
            dict lappend edit_buckets $column,$row_index $box
        }
    }
}
set cleared 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set key [expr {([$rect xMin] + [$rect xMax]) / 2 / $bucket}],[expr {([$rect yMin] + [$rect yMax]) / 2 / $bucket}]
    if {![dict exists $edit_buckets $key]} {
        continue
    }
    foreach box [dict get $edit_buckets $key] {
        lassign $box x_low y_low x_high y_high
        if {[$rect xMin] < $x_high + $fill_margin && [$rect xMax] > $x_low - $fill_margin
                && [$rect yMin] < $y_high + $fill_margin && [$rect yMax] > $y_low - $fill_margin} {
            odb::dbFill_destroy $fill
            incr cleared
            break
        }
    }
}
puts "ECO: $cleared metal fill shapes taken off around [llength $edit_boxes] new cells and route guides"

# List what the ECO did to the start cells
set moved {}
set removed {}
foreach name [dict keys $start_state] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    lassign [dict get $start_state $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName] || $now_x != $x || $now_y != $y} {
        lappend moved $name
    }
}
write_names $eco_dir/added_cells.txt [lsort $added]
write_names $eco_dir/removed_cells.txt [lsort $removed]
write_names $eco_dir/moved_cells.txt [lsort $moved]
write_names $eco_dir/touched_nets.txt [lsort [dict keys $touched_nets]]
set handle [open $eco_dir/fillers.txt w]
foreach filler $fillers {
    puts $handle $filler
}
close $handle
puts "ECO: [llength $added] cells added, [llength $removed] removed, [llength $moved] start cells moved or resized,\
    [dict size $touched_nets] nets touched"

# Save the stage
write_db $eco_dir/4_grt.odb
write_def $eco_dir/4_grt.def
write_verilog $eco_dir/4_grt.v
report_checks -path_delay max -group_path_count 3 -format full_clock -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock
report_check_types -max_fanout -max_slew -max_capacitance -violators
