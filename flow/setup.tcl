# Design setup

set design rank_match
set kit_dir $::env(KIT_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set_thread_count $::env(PNR_THREADS)

# Read the timing views of both corners
set slow_libraries [list $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libraries [list $kit_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend slow_libraries $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libraries $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
define_corners slow fast
foreach library $slow_libraries {
    read_liberty -corner slow $library
}
foreach library $fast_libraries {
    read_liberty -corner fast $library
}

# Read the saved stage, or the layout views and the netlist
if {[info exists ::env(PNR_STAGE_DB)]} {
    read_db $::env(PNR_STAGE_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $kit_dir/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_verilog $::env(PNR_NETLIST)
    link_design $design
}

# Read the constraints, once the flops are in their final form
# A constraint that names a missing port, pin or cell would silently time
# nothing, so the timer's warnings are collected and any such one stops the run.
proc read_constraints {} {
    tee -variable sdc_messages [list read_sdc -mode func $::env(PNR_SDC)]

    # Time scan shift as a second mode once the clock tree is built
    # Only there do the chains' hold checks count, which the functional mode
    # switches off with scan_en held low.
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::env(PNR_SHIFT_SDC)]} {
        set new_mode [expr {"shift" ni [lmap mode [get_modes] { get_full_name $mode }]}]
        tee -append -variable sdc_messages [list read_sdc -mode shift $::env(PNR_SHIFT_SDC)]
        if {$new_mode} {
            define_scene shift_slow -mode shift -liberty $::slow_libraries
            define_scene shift_fast -mode shift -liberty $::fast_libraries
        }
    }
    set unmatched [regexp -all -line -inline {^.*(not found|does nothing).*$} $sdc_messages]
    if {[llength $unmatched] > 0} {
        error "constraints name [llength $unmatched] objects that do not exist"
    }
    if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
        source $::env(PNR_HOOKS)
    }
}

# Set the wire models
# The extraction rules are those that sign-off extracts with, so estimates
# follow them rather than the LEF's layer values alone.
set_wire_rc -signal -layers {Metal3 Metal2}
set_wire_rc -clock -layers {Metal5 Metal4}
set_extraction_rules_file $::env(RCX_RULES)

# Report each memory's clock lead over the flops that drive it
# The macros' input hold is 0.74 to 0.89 ns at the slow corner, so their clock
# pins must arrive well ahead of the flops that drive them.
proc mean_arrival {pins side} {
    set times [lmap pin $pins { get_property $pin arrival_${side}_rise }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc report_memory_leads {} {
    puts [format "%-58s %-5s %5s %10s %10s %10s %10s" Memory Clock Flops "Slow (ns)" "Fast (ns)" "Lead slow" "Lead fast"]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach port {A B} {
            set clock_pin [get_pins -quiet "[get_full_name [sta::db_inst_to_sta $inst]]/${port}_CLK"]
            if {$clock_pin eq ""} {
                continue
            }
            set inputs [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst] \
                -filter "direction == input && name =~ ${port}_* && name !~ *BIST* && name !~ *CLK && name !~ *DLY"]
            set drivers [get_fanin -to $inputs -startpoints_only -flat -only_cells]
            set flop_clocks [get_pins -quiet -of_objects $drivers -filter "is_register_clock"]
            if {[llength $flop_clocks] == 0} {
                error "no flop drives the inputs of [$inst getName] on port $port"
            }
            set lead_slow [expr {[mean_arrival $flop_clocks max] - [mean_arrival $clock_pin max]}]
            set lead_fast [expr {[mean_arrival $flop_clocks min] - [mean_arrival $clock_pin min]}]
            puts [format "%-58s %-5s %5d %10.3f %10.3f %10.3f %10.3f" [$inst getName] ${port}_CLK [llength $flop_clocks] \
                [mean_arrival $clock_pin max] [mean_arrival $clock_pin min] $lead_slow $lead_fast]
        }
    }
}

# Keep an antenna diode on every input, beside its port
# A chip wire into the block can be long, and the chip's router can only check
# what the abstract states, so each input carries its own diode. The clock tree
# and the repairs treat a diode as one more load and can move it off the port's
# net, so each routing stage attaches it again.
proc attach_input_diodes {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    set added 0
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name antenna_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
            set inst [odb::dbInst_create $block $diode $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect [$bterm getNet]
            incr added
        } elseif {[[$inst findITerm A] getNet] ne [$bterm getNet]} {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect [$bterm getNet]
            incr moved
        }
    }
    global_connect
    puts "Diodes: $added added and $moved moved back to their input ports"
}

# Repair setup, then hold at both corners in both modes
# Delay cells serve hold alone, so setup repair may not use them as buffers.
# The router's coupling estimate already hastens early edges, so each end keeps
# only 0.05 ns of hold in hand, for the step from the global-route estimate to
# the extracted wires. A larger margin would count the coupling twice and pad
# the column feed's paths at the cost of their setup slack.
proc repair_setup_then_hold {} {
    set delay_cells [get_lib_cells */sg13g2_dlygate*]
    set_dont_use $delay_cells
    repair_timing -setup
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0.05
}
