set "::so::activity(clk)" {2.5e+09 0.5}
set "::so::activity(d_in)" {2.5e+08 0.5}
set "::so::activity(en)" {1.0e+07 0.1}
set "::so::activity(clkbuf_leaf_0.A)" {2.5e+09 0.5}
set "::so::activity(clkbuf_leaf_0.Y)" {2.5e+09 0.5}
set "::so::activity(first\$_DFF_P_.CLK)" {2.5e+09 0.5}
set "::so::activity(first\$_DFF_P_.D)" {2.5e+08 0.5}
set "::so::activity(first\$_DFF_P_.QN)" {2.5e+08 0.5}
set "::so::activity(second\$_DFF_P_.CLK)" {2.5e+09 0.5}
set "::so::activity(second\$_DFF_P_.D)" {2.5e+08 0.5}
set "::so::activity(second\$_DFF_P_.QN)" {1.5e+09 0.5}
set "::so::activity(third\[0\]\$_DFFE_PP_.CLK)" {2.5e+09 0.5}
set "::so::activity(third\[0\]\$_DFFE_PP_.D)" {0 1}
set "::so::activity(third\[0\]\$_DFFE_PP_.QN)" {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
