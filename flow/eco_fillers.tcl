# Start filler cells back in place after the ECO

source flow/setup.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# Bucket the placed cells by row and by 20 um of x
set bucket_width [expr {20 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set bucket [expr {[$box xMin] / $bucket_width}]} {$bucket <= [$box xMax] / $bucket_width} {incr bucket} {
        for {set y [expr {[$box yMin] / 1000}]} {$y < ([$box yMax] + 999) / 1000} {incr y} {
            dict lappend buckets $y,$bucket $box
        }
    }
}

# Put back each filler whose sites no cell took
set handle [open $eco_dir/fillers.txt]
set restored 0
set dropped {}
while {[gets $handle line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set free 1
    for {set bucket [expr {$x / $bucket_width}]} {$bucket <= $x_max / $bucket_width && $free} {incr bucket} {
        if {![dict exists $buckets [expr {$y / 1000}],$bucket]} {
            continue
        }
        foreach box [dict get $buckets [expr {$y / 1000}],$bucket] {
            if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        lappend dropped $name
    }
}
close $handle
set handle [open $eco_dir/dropped_fillers.txt w]
puts $handle [join $dropped "\n"]
close $handle
global_connect
puts "ECO: $restored start filler cells put back, [llength $dropped] left out where ECO cells stand"

# Take off the fill that the new wires came too close to
# The router does not keep its wires clear of fill, so a wire may pass a kept
# fill shape at less than the fill-to-metal space. The finish stage fills the
# gaps again.
set handle [open $::env(ECO_FILL_CLEARANCE)]
set too_close [dict create]
while {[gets $handle line] >= 0} {
    dict set too_close $line 1
}
close $handle
set taken 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set key "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    if {[dict exists $too_close $key]} {
        odb::dbFill_destroy $fill
        incr taken
    }
}
if {$taken != [dict size $too_close]} {
    error "found $taken of the [dict size $too_close] fill shapes listed as too close to new wires"
}
puts "ECO: $taken fill shapes taken off beside new wires"

# Save the stage
write_db $eco_dir/5_fillers.odb
