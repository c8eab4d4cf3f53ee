# Pin placement

# Put every signal pin where release 1.1 has it
# The chip places eight instances from release 1.1's abstract, so the outline,
# each pin's layer, position and size, and the pin order stay as they are. That
# release put the column feed on the west edge beside the history's pins, the
# pixel output on the east edge between the clusters, and clk on the south edge
# nearest the center with the ring, resets and scan to its west.
source flow/release_pins.tcl
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $release_pins $name]} {
        error "port $name has no position in release 1.1"
    }
    lassign [dict get $release_pins $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
if {$placed != [dict size $release_pins]} {
    error "placed $placed pins, but release 1.1 has [dict size $release_pins]"
}
puts "Pins: $placed placed at release 1.1's positions"
