source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1066.667 [get_ports clk]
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

# functional mode holds scan_en low, which also hands every clock gate to its functional enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# core clock interfaces
set core [at_mean_arrival clk]

set dispatch [get_ports {disp_valid disp_class disp_single disp_func disp_dst_valid disp_dst disp_src0_valid disp_src0 disp_src1_valid disp_src1 disp_imm disp_rob disp_lsq}]
set_input_delay {*}$core -max 430 $dispatch
set_input_delay {*}$core -min 0 $dispatch

set control [get_ports {flush_valid flush_rob rst_n}]
set_input_delay {*}$core -max 430 $control
set_input_delay {*}$core -min 0 $control

set completion [get_ports {alu_tag_valid alu_tag fp_tag_valid fp_tag}]
set_input_delay {*}$core -max 530 $completion
set_input_delay {*}$core -min 0 $completion

set load_completion [get_ports {ld_tag_valid ld_tag}]
set_input_delay {*}$core -max 480 $load_completion
set_input_delay {*}$core -min 0 $load_completion

set issue [get_ports {disp_credit iss_*}]
set_output_delay {*}$core -max 430 $issue
set_output_delay {*}$core -min 0 $issue

# scan ports
set_input_delay {*}$core -max 4000 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 4000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# scan data moves only while scan_en is high, which this mode never has, and the shift constraints time these ports
# the hold check from the scan inputs is kept, so that the layout repairs it for shift mode
set_false_path -setup -from [get_ports scan_in]
set_false_path -to [get_ports scan_out]

# register port interface
set register [at_mean_arrival reg_clk]

set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata reg_rst_n}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# register port crossings
# the request and the held address and write data reach the core through its two-flop synchroniser, which needs
# them settled within one core cycle and has no hold requirement, since the clocks are unrelated
set_max_delay 1066.667 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# the acknowledge and the held read data go back the same way, through the synchroniser on reg_clk
set_max_delay 1066.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
