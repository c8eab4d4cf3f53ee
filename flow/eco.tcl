# Functional ECO on the release layout

source flow/setup.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Read the patch with the system's Tcl library, which the router's shell leaves off its path
lappend auto_path /usr/share/tcltk
package require json
package require json::write
set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
set eco_dir $::env(ECO_DIR)

# Give an instance's center
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Write a list of names, one a line
proc write_names {path names} {
    set handle [open $path w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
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

# Note the release's cells and each signal net's pins
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set release_cells [dict create]
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] 1
}
set release_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set release_pins [$net getName] [net_pins $net]
    }
}

# Give the nets whose pins differ from the release's
proc changed_nets {} {
    set names {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $::release_pins $name] || [dict get $::release_pins $name] ne [net_pins $net]} {
            lappend names $name
        }
    }
    return $names
}

global_route -start_incremental

# Find or make a net by name
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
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
    set net [net_named $net_name]
    $iterm connect $net
    dict set ::touched_nets $net_name 1
}

set touched_nets [dict create]
set new_insts {}

# Remove the cells whose outputs nothing reads once the new logic is in
set removed_places {}
foreach name [dict get $patch removed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the patch removes $name, which the layout lacks"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
    lappend removed_places [list $name [[$inst getMaster] getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
}
write_names $eco_dir/removed_cells.txt [lmap place $removed_places { lindex $place 0 }]
puts "ECO: [llength $removed_places] cells removed"

# Add the cells of the new logic
dict for {name cell} [dict get $patch cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    dict for {pin net_name} [dict get $cell pins] {
        if {$net_name ne "null"} {
            connect_pin $inst $pin $net_name
        }
    }
}
puts "ECO: [llength $new_insts] logic cells added"

# Connect the changed register and block inputs to the new logic
foreach item [dict get $patch reconnect] {
    set inst [$block findInst [dict get $item instance]]
    connect_pin $inst [dict get $item pin] [dict get $item net]
}
puts "ECO: [llength [dict get $patch reconnect]] register and block inputs rewired"

# Add the new registers as scan flops
set new_flops {}
foreach register [dict get $patch added_registers] {
    set master [[ord::get_db] findMaster [dict get $register master]]
    set inst [odb::dbInst_create $block $master [dict get $register name]]
    lappend new_insts $inst
    lappend new_flops [list $inst [dict get $register clock]]
    foreach pin {D RESET_B Q} {
        connect_pin $inst $pin [dict get $register $pin]
    }
}
puts "ECO: [llength $new_flops] registers added"

# Move the port register of col_sor and its input buffers next to the pin
# Every other column-feed register sits within 251 um of its pin. This one was
# placed among the level search, 1,012 um away, and its input wire set the
# block's worst setup path.
set port_pin [$block findBTerm col_sor]
set pin_box [[lindex [$port_pin getBPins] 0] getBBox]
set port_insts {}
set net [$port_pin getNet]
while {1} {
    set next ""
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $load_master]} {
            set next $load
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            set next $load
        }
    }
    if {$next eq ""} {
        error "col_sor reaches no register through buffers"
    }
    lappend port_insts $next
    if {[$next findITerm D] ne "NULL"} {
        break
    }
    set net [[$next findITerm X] getNet]
}
set core [$block getCoreArea]
set port_places [lmap inst $port_insts { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]
set port_x [expr {max([$core xMin], [$pin_box xMax])}]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach inst $port_insts {
    lassign [inst_center $inst] x y
    puts [format "ECO: %s moved from (%.1f, %.1f) um toward the col_sor pin" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setLocation $port_x [expr {$port_y - [[$inst getMaster] getHeight] / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
write_names $eco_dir/moved_cells.txt [lmap inst $port_insts { $inst getName }]

# Seed each new cell at the mean of the pins it connects to
# Start cells hold their places, so the new ones settle between them over a
# few rounds.
set core [$block getCoreArea]
foreach inst $new_insts {
    dict set seed $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    dict set is_new $inst 1
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $is_new $other_inst]} {
                    lassign [dict get $seed $other_inst] x y
                } else {
                    lassign [inst_center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set seed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $seed $inst] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Find the root of the clock that reaches a pin
# Tree buffers and inverters are passed back to a clock port or a clock gate.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return "block [$driver_inst getName] [[$driver getMTerm] getName]"
        }
        set net [[$driver_inst findITerm A] getNet]
    }
}

# Read the release chains
set handle [open $::env(ECO_CHAINS)]
set chains [json::json2dict [read $handle]]
close $handle
set chain_list [dict get $chains chains]

# Give a flop's name as the chains write it, with plain brackets
proc chain_name {inst} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
}

# Index the chains by flop
proc index_chains {} {
    set ::chain_of [dict create]
    for {set index 0} {$index < [llength $::chain_list]} {incr index} {
        set flops [dict get [lindex $::chain_list $index] flops]
        for {set position 0} {$position < [llength $flops]} {incr position} {
            dict set ::chain_of [lindex $flops $position] [list $index $position]
        }
    }
}
index_chains

# Give the nearest of some instances to a point
proc nearest_of {insts x y} {
    set nearest ""
    set best 0
    foreach other $insts {
        lassign [inst_center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    return $nearest
}

# Hang a register on the leaf net of the nearest register of a clock branch
# A leaf or parent net takes one more pin only below eight loads, the library's
# fanout limit. Where the nearest leaf is full, a twin of its buffer goes on the
# leaf's parent net.
proc hang_on_clock {inst root} {
    lassign [inst_center $inst] x y
    set ranked {}
    foreach other [dict get $::roots $root] {
        lassign [inst_center $other] other_x other_y
        lappend ranked [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    }
    foreach item [lsort -integer -index 1 $ranked] {
        set other [lindex $item 0]
        set leaf [[$other findITerm CLK] getNet]
        if {[llength [$leaf getITerms]] <= 8} {
            connect_pin $inst CLK [$leaf getName]
            return $other
        }
        set leaf_buffer [[$leaf getFirstOutput] getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[llength [$parent getITerms]] <= 8} {
            set twin [odb::dbInst_create $::block [$leaf_buffer getMaster] eco_clock_[llength $::new_insts]]
            $twin setLocation {*}[$leaf_buffer getLocation]
            $twin setPlacementStatus PLACED
            lappend ::new_insts $twin
            dict set ::is_new $twin 1
            connect_pin $twin A [$parent getName]
            connect_pin $twin X eco_clock_net_[llength $::new_insts]
            connect_pin $inst CLK [[[$twin findITerm X] getNet] getName]
            return $other
        }
    }
    error "no clock leaf or parent net of $root has room for [$inst getName]"
}

# Stitch a flop into its clock's chain ahead of the nearest chained flop
# That flop is never a synchronizer's second stage, since a first stage must
# stay right before it. Only the chains within one flop of their clock's
# shortest take it, so the clk chains stay within two flops of each other.
proc stitch_ahead {inst root} {
    lassign [inst_center $inst] x y
    set chain_clock [expr {[string match "*ring_clk*" $root] ? "ring_clk" : "clk"}]
    set shortest ""
    foreach chain $::chain_list {
        if {[dict get $chain clock] eq $chain_clock && ($shortest eq "" || [dict get $chain length] < $shortest)} {
            set shortest [dict get $chain length]
        }
    }
    set candidates {}
    foreach other [dict get $::roots $root] {
        set name [chain_name $other]
        if {$other eq $inst || ![dict exists $::chain_of $name]} {
            continue
        }
        lassign [dict get $::chain_of $name] index position
        set flops [dict get [lindex $::chain_list $index] flops]
        if {[dict get [lindex $::chain_list $index] clock] ne $chain_clock
                || [dict get [lindex $::chain_list $index] length] > $shortest + 1} {
            continue
        }
        if {$position > 0 && [regexp {\.(first_stage|release_stages\[0\])\$} [lindex $flops [expr {$position - 1}]]]} {
            continue
        }
        lappend candidates $other
    }
    set successor [nearest_of $candidates $x $y]
    connect_pin $inst SCE [[[$successor findITerm SCE] getNet] getName]
    connect_pin $inst SCD [[[$successor findITerm SCD] getNet] getName]
    connect_pin $successor SCD [[[$inst findITerm Q] getNet] getName]
    lassign [dict get $::chain_of [chain_name $successor]] index position
    set chain [lindex $::chain_list $index]
    dict set chain flops [linsert [dict get $chain flops] $position [chain_name $inst]]
    dict set chain length [llength [dict get $chain flops]]
    lset ::chain_list $index $chain
    index_chains
    return "$index [$successor getName]"
}

# Take a flop out of its chain, joining its neighbours
proc unstitch {inst} {
    lassign [dict get $::chain_of [chain_name $inst]] index position
    set chain [lindex $::chain_list $index]
    set flops [dict get $chain flops]
    if {$position == [llength $flops] - 1} {
        error "[$inst getName] ends chain $index"
    }
    set successor [$::block findInst [lindex $flops [expr {$position + 1}]]]
    connect_pin $successor SCD [[[$inst findITerm SCD] getNet] getName]
    [$inst findITerm SCD] disconnect
    dict set chain flops [lreplace $flops $position $position]
    dict set chain length [llength [dict get $chain flops]]
    lset ::chain_list $index $chain
    index_chains
}

# Sort the start flops by clock branch
set roots [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $is_new $inst] && $inst ni $port_insts} {
        dict lappend roots [clock_root [$inst findITerm CLK]] $inst
    }
}

# Hang each new register on its clock branch and stitch it into a chain
foreach item $new_flops {
    lassign $item inst clock
    if {![dict exists $roots $clock]} {
        error "no register of the layout is clocked from $clock"
    }
    set beside [hang_on_clock $inst $clock]
    lassign [stitch_ahead $inst $clock] index successor
    puts "ECO: [$inst getName] clocked beside [$beside getName], chained ahead of $successor in chain $index"
}

# Hang the moved port register on the clock and chain of the port registers
# Left on its old leaf and chain place, it would take a millimetre of clock
# and scan wire back to the level search.
set port_register [lindex $port_insts end]
set port_root [clock_root [$port_register findITerm CLK]]
unstitch $port_register
set beside [hang_on_clock $port_register $port_root]
lassign [stitch_ahead $port_register $port_root] index successor
puts "ECO: [$port_register getName] clocked beside [$beside getName], chained ahead of $successor in chain $index"

# Write the chains as they now stand
proc json_strings {items} {
    return [json::write array {*}[lmap item $items { json::write string $item }]]
}
set chain_objects {}
foreach chain $chain_list {
    lappend chain_objects [json::write object index [dict get $chain index] \
        clock [json::write string [dict get $chain clock]] scan_in [json::write string [dict get $chain scan_in]] \
        scan_out [json::write string [dict get $chain scan_out]] length [dict get $chain length] \
        flops [json_strings [dict get $chain flops]]]
}
set shift [dict get $chains shift]
set handle [open $eco_dir/scan_chains.json w]
puts $handle [json::write object design [json::write string [dict get $chains design]] \
    scan_enable [json::write string [dict get $chains scan_enable]] \
    test_mode [json::write string [dict get $chains test_mode]] \
    shift [json::write object {*}[concat {*}[lmap key [dict keys $shift] { list $key [dict get $shift $key] }]]] \
    order [json::write string [dict get $chains order]] chains [json::write array {*}$chain_objects]]
close $handle


# Keep delay cells for hold repair alone
# The release's repairs also used them as buffers, where they cost setup.
set delay_cells [get_lib_cells */sg13g2_dlygate4sd1_1]
set_dont_use $delay_cells

# Legalize the new and moved cells with every other cell locked
# The first call also spreads the new cells by timing-driven global placement
# from their seeds. Legalized from the seeds alone, the new compare logic
# scattered over free sites and missed setup by 0.75 ns.
proc legalize {movable {spread 0}} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$spread} {
        global_placement -incremental -timing_driven
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set movable [dict create]
foreach inst [concat $new_insts $port_insts] {
    dict set movable $inst 1
}
legalize $movable 1
check_placement -verbose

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
proc report_scenes {} {
    foreach scene [get_scenes] {
        set name [get_full_name $scene]
        puts [format "Scene %-10s setup %7.3f ns, hold %7.3f ns" $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
    report_tns -max -digits 3
}
# Tap each new input on the nearest net of its signal's buffer tree
# The patch joins new logic to a tree's root. Near the new cells the tree
# already has a buffer, so the root keeps its wires and the new wires stay short.
# Clock trees are left as they are.
proc buffer_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]
                || ![dict exists $::release_cells [[$driver getInst] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc buffer_tree {root} {
    set tree [list $root]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set load [$iterm getInst]
            if {[string match *CLK [[$iterm getMTerm] getName]]} {
                return [list $root]
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$load getMaster] getName]]
                    && [dict exists $::release_cells [$load getName]]} {
                lappend tree [[$load findITerm X] getNet]
            }
        }
    }
    return $tree
}
set trees [dict create]
set tapped 0
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        continue
    }
    lassign [inst_center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD}} {
            continue
        }
        set root [buffer_root $net]
        if {![dict exists $trees $root]} {
            dict set trees $root [buffer_tree $root]
        }
        set tree [dict get $trees $root]
        if {[llength $tree] < 2} {
            continue
        }
        set nearest $net
        set best ""
        foreach candidate $tree {
            set driver [$candidate getFirstOutput]
            if {$driver eq "NULL" || [$driver getInst] eq $inst} {
                continue
            }
            lassign [inst_center [$driver getInst]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set nearest $candidate
                set best $distance
            }
        }
        if {$nearest ne $net} {
            $iterm disconnect
            $iterm connect $nearest
            incr tapped
        }
    }
}
puts "ECO: $tapped new inputs tapped from the nearest buffer of their tree"

set touched_nets [dict create]
foreach name [changed_nets] {
    dict set touched_nets $name 1
}
foreach inst $port_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "ECO: wires taken off [clear_wires [dict keys $touched_nets]] nets"
global_route -end_incremental -verbose

# Read the constraints again, so that their exceptions take in the new registers
read_constraints
estimate_parasitics -global_routing
report_scenes

# Note each start cell's master and place before the repairs
set start_state [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} {
        dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# Repair the touched paths
# The release met every limit and path, so the repairs act only where the ECO
# broke one.
# Every start cell is held in place and size but for the moved port register
# and its buffers, so the repairs work only on the new logic. Freeing the start
# cells beside it moved 74 of them and gained 8 ps.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && $inst ni $port_insts && ![$inst isDoNotTouch]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "ECO: [llength $held] start cells held for the repairs"
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin 0.3
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1
foreach inst $held {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

# Swap the delay cells that stand in for buffers, where hold allows it
# Only hold repair should use delay cells. A swapped cell stays a buffer if
# no hold path through it then falls below the repair margin.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set handle [open $eco_dir/delay_cells.txt w]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $delay_master || [string match hold* [$inst getName]]
            || ![dict exists $start_state [$inst getName]]} {
        continue
    }
    set output [get_pins [$inst getName]/X]
    set before [get_property $output slack_min]
    $inst swapMaster $buffer_master
    set after [get_property $output slack_min]
    if {$after < 0.1} {
        $inst swapMaster $delay_master
        set decision kept
    } else {
        set decision swapped
    }
    puts $handle [format "%-24s hold %7.3f ns as a delay cell, %7.3f ns as sg13g2_buf_4, %s" [$inst getName] \
        $before $after $decision]
}
close $handle

# Legalize what the repairs added or resized, with the rest locked
set movable [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $is_new $inst]} {
        lappend changed_insts $inst
    } elseif {![dict exists $start_state $name]} {
        dict set movable $inst 1
        lappend changed_insts $inst
    } elseif {[lindex [dict get $start_state $name] 0] ne [[$inst getMaster] getName]} {
        dict set movable $inst 1
        lappend changed_insts $inst
    }
}
legalize $movable
attach_input_diodes
foreach name [changed_nets] {
    dict set touched_nets $name 1
}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "ECO: wires taken off [clear_wires [dict keys $touched_nets]] more nets"
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_scenes

# Protect the gates of the new wires against charge
repair_antennas sg13g2_antennanp -ratio_margin 30
puts "ECO: [check_antennas] nets left over the antenna rules"
check_placement -verbose

# Take the metal fill off around the edits
# Fill goes only where new, moved or removed cells stand and where the touched
# nets' routes run, with the fill rules' clearance around them, so that the
# router meets no fill and the finish stage refills just these places.
set fill_margin [expr {round(2.0 * $dbu)}]
set edit_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $start_state $name]} {
        set box [$inst getBBox]
        lappend edit_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    lassign [dict get $start_state $name] master x y
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
        set box [$inst getBBox]
        lappend edit_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach place [concat $removed_places $port_places] {
    lassign $place name master_name x y
    set master [[ord::get_db] findMaster $master_name]
    lappend edit_boxes [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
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
        for {set row [expr {($y_low - $fill_margin) / $bucket}]} {$row <= ($y_high + $fill_margin) / $bucket} {incr row} {
            dict lappend edit_buckets $column,$row $box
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
puts "ECO: $cleared metal fill shapes taken off around [llength $edit_boxes] edited cells and route guides"

# List what the ECO did to the start cells
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name]} {
        continue
    }
    lassign [dict get $start_state $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        lappend moved $name
    }
}
write_names $eco_dir/resized_cells.txt $resized
write_names $eco_dir/repair_moved_cells.txt $moved
write_names $eco_dir/touched_nets.txt [lsort [dict keys $touched_nets]]
set handle [open $eco_dir/fillers.txt w]
foreach filler $fillers {
    puts $handle $filler
}
close $handle
puts "ECO: [llength $resized] start cells resized, [llength $moved] more moved by repair, [dict size $touched_nets] nets touched"

# Save the stage
write_db $eco_dir/4_grt.odb
write_def $eco_dir/4_grt.def
write_verilog $eco_dir/4_grt.v
report_checks -path_delay max -group_path_count 3 -format full_clock -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock
report_check_types -max_fanout -max_slew -max_capacitance -violators
