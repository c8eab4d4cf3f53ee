# Register pins of the flops and the memories

# Sort the register pins into the flops' and the memories' own
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set memory_names [lmap memory $memories { get_full_name $memory }]
proc flop_pins {pins} {
    lmap pin $pins {
        if {[get_full_name [get_cells -of_objects $pin]] in $::memory_names} {
            continue
        }
        set pin
    }
}
set flop_clocks [flop_pins [all_registers -clock_pins]]
set flop_data [flop_pins [all_registers -data_pins]]
set memory_clocks [get_pins -of_objects $memories -filter "is_register_clock"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && !is_register_clock"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
