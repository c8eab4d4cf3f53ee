set "::so::activity(clk)" {2.65957e+08 0.499999}
set "::so::activity(col_ready)" {2.39236e+07 0.1769}
set "::so::activity(col_sor)" {6.65681e+06 0.0517717}
set "::so::activity(col_valid)" {11678.6 0.898914}
set "::so::activity(pix_eor)" {23357.2 8.78231e-05}
set "::so::activity(pix_ready)" {5839.3 0.999956}
set "::so::activity(_25207_.A)" {2.39295e+07 0.730688}
set "::so::activity(_25207_.B)" {11678.6 0.899309}
set "::so::activity(_25207_.C)" {11678.6 0.899309}
set "::so::activity(_25207_.X)" {23357.2 0.910638}
set "::so::activity(clkbuf_0_clk.A)" {2.65957e+08}
set "::so::activity(clkbuf_0_clk.X)" {2.65957e+08 0.499999}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
