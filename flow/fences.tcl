# Placement fences for the registers at ports and memory outputs

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the registers behind a net, through buffers
# A load counts when it is a register's D pin. A driver counts when it is a
# register's Q pin. Buffers are followed in the same direction.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc loading_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend registers $inst
        } elseif {[is_buffer $inst]} {
            lappend registers {*}[loading_registers [[$inst findITerm X] getNet]]
        }
    }
    return $registers
}
proc driving_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "Q"} {
            return [list $inst]
        } elseif {[is_buffer $inst]} {
            return [driving_registers [[$inst findITerm A] getNet]]
        }
    }
    return {}
}

# Fence registers in a band along a side of a box of pins
# The band is as deep as it must be for the registers to fill half of it,
# and never less than four rows or three registers side by side.
proc fence_registers {name registers side x0 y0 x1 y1} {
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        error "fence $name finds no registers"
    }
    set area 0.0
    set widest 0
    foreach inst $registers {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set widest [expr {max($widest, [$master getWidth])}]
    }
    set x0 [expr {max($x0, [$::core xMin])}]
    set y0 [expr {max($y0, [$::core yMin])}]
    set x1 [expr {min($x1, [$::core xMax])}]
    set y1 [expr {min($y1, [$::core yMax])}]
    if {$side in {west east}} {
        set depth [expr {max(3 * $widest, round(2.0 * $area / ($y1 - $y0)))}]
    } else {
        set depth [expr {max(4 * $::row_height, round(2.0 * $area / ($x1 - $x0)))}]
    }
    switch $side {
        west { set x1 [expr {$x0 + $depth}] }
        east { set x0 [expr {$x1 - $depth}] }
        south { set y1 [expr {$y0 + $depth}] }
        north { set y0 [expr {$y1 - $depth}] }
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $registers {
        $region addInst $inst
    }
    puts [format "Fence %-28s %4d registers in (%.1f, %.1f) to (%.1f, %.1f)" $name [llength $registers] \
        [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
        [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
}

# Fence the port registers of each die edge
# Scan ports are left out, because their chains are stitched after placement,
# and so are the clocks and resets, which reach no register's data pin.
set edge_registers [dict create]
set edge_spans [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [string match scan_* $name]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [loading_registers [$bterm getNet]]
    } else {
        set registers [driving_registers [$bterm getNet]]
    }
    if {[llength $registers] == 0} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict lappend edge_registers $side {*}$registers
    dict lappend edge_spans $side [expr {$side in {west east} ? $y : $x}]
}
set margin [expr {round(20.0 * $dbu)}]
dict for {side registers} $edge_registers {
    set low [expr {[tcl::mathfunc::min {*}[dict get $edge_spans $side]] - $margin}]
    set high [expr {[tcl::mathfunc::max {*}[dict get $edge_spans $side]] + $margin}]
    switch $side {
        west - east {
            fence_registers port_registers_$side $registers $side [$core xMin] $low [$core xMax] $high
        }
        south - north {
            fence_registers port_registers_$side $registers $side $low [$core yMin] $high [$core yMax]
        }
    }
}

# Fence each memory's read registers in front of its output pins
# The pins face the cluster's channel, past the halo that keeps rows off the macro.
set halo [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set registers {}
    set pin_x {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set found [loading_registers [$iterm getNet]]
        if {[llength $found] == 0} {
            continue
        }
        lappend registers {*}$found
        set box [$iterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $registers] == 0} {
        error "no register reads [$inst getName]"
    }
    set macro [$inst getBBox]
    set x0 [expr {[tcl::mathfunc::min {*}$pin_x] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$pin_x] + $margin}]
    set name read_registers_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    if {[tcl::mathfunc::max {*}$pin_y] - [$macro yMin] < [$macro yMax] - [tcl::mathfunc::max {*}$pin_y]} {
        set edge [expr {[$macro yMin] - $halo}]
        fence_registers $name $registers north $x0 [$core yMin] $x1 $edge
    } else {
        set edge [expr {[$macro yMax] + $halo}]
        fence_registers $name $registers south $x0 $edge $x1 [$core yMax]
    }
}
