set top $::env(TOP)
set out $::env(SYNTH_DIR)
set libs $::env(LIB_DIR)
set_thread_count $::env(THREADS)

# libraries
# rvt comes first and sets the units; the macro's view comes last
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
    }
}
read_liberty $libs/fakeregfile_32x46.lib

# cells
# the layout swaps every flop for an SDFH scan flop, so only flops with that twin are mapped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# slvt twins are priced for their leakage, which keeps them under a quarter of the cells
set_layout_estimate -figures {leak_price 0.04}

# registers
# every register of the text keeps its name and polarity, so that the rtl and equivalence checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# clock gates
set gates [get_cells -hierarchical *.u_icg]
set_dont_touch $gates

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 10 -format end > $out/endpoints.txt
report_checks -path_count 1 > $out/worst_path.txt
report_worst_slack > $out/worst_slack.txt
report_check_types -violators > $out/limits.txt

set counts [dict create total 0 flops 0 buffers 0 inverters 0 gates 0 macros 0 ties 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells -hierarchical *] {
    set name [get_property $cell ref_name]
    dict incr counts total
    if {[string match fakeregfile_* $name]} {
        dict incr counts macros
        continue
    }
    switch -glob -- $name {
        DFF* - SDF* { dict incr counts flops }
        BUF* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        ICG* { dict incr counts gates }
        TIE* { dict incr counts ties }
    }
    switch -glob -- $name {
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set summary [open $out/cell_counts.txt w]
dict for {key value} $counts {
    puts $summary [format "%-10s %8d" $key $value]
}
puts $summary [format "%-10s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]
close $summary

write_netlist $out/$top.v
write_register_record $out/registers.tsv
