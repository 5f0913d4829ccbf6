  set_input_delay  -clock clk_port -max  1683.7 $mac_inputs
  set_input_delay  -clock clk_port -min  one $mac_inputs
