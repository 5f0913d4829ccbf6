# ============================================================================
# clock_delay_cell.tcl : clock tree with delay cells before one register
# ============================================================================

source [file dirname [info script]]/../../flow/settings.tcl

read_db $::env(CLOCK_DB)
read_slow_corner

# ---------------------------------------------------------------- delay cells
# Three hold buffers in front of one clk_core register that clk_buf
# registers feed, about 230 ps at SS, so its arrival leaves the domain's
# skew and its crossing pairs' limit far behind.
set register {u_fwd_input.tail_desc\[129\]$_DFFE_PP_}
set pin [get_pins -quiet $register/CLK]
if {[llength $pin] != 1} {
  fail "clock pin of $register not found"
}
foreach step {0 1 2} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
    -buffer_name clock_fault_$step -net_name clock_fault_$step
}

write_db $::env(CLOCK_FAULT_DB)
