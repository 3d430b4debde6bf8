source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# the pointer table macro has a typical view only, so its own delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# core clock ports
set core [at_mean_arrival clk]

set core_inputs [get_ports -filter "direction == input" {disp_* flush_* alu_tag* fp_tag* ld_tag* rst_n scan_in}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# scan_en is left free here, so that its tree to the scan flops and the clock gates' test enables is timed
# against its budget, and both the shift and the capture paths of every flop are timed at the test clock
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set core_outputs [get_ports {disp_credit iss_*}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 4000 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# register port
set register [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata reg_rst_n}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# chain 7 ends on the register port's last flop, so its scan output is timed against reg_clk
set register_chain_output [get_ports {scan_out[7]}]
set_output_delay {*}$register -max 4000 $register_chain_output
set_output_delay {*}$register -min 0 $register_chain_output

# register port crossings
# no scan path runs from reg_clk to clk, since chain 7 only passes into reg_clk behind its lockup latch, and a
# capture pulses one of the two clocks at a time, so the functional crossings that way keep a one-cycle bound and
# lose their hold check
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
