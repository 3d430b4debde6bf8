set top_module essexite_iq
set revision $::env(REV)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

# libraries
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/fakeregfile_32x46.lef
set macro_liberty $platform_dir/lib/NLDM/fakeregfile_32x46.lib
set macro_master fakeregfile_32x46
set cell_lefs {}
set liberty_files {}
set fast_liberty_files {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    # the kit has two releases of one fast library: the older matches the slow ones
    lappend fast_liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]] 0]
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules
# scan flops come only from the swap and clock gates only from the RTL, so repairs may not add either
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set tap_master TAPCELL_ASAP7_75t_R

# routing tracks: layer, x offset and pitch, y offset and pitch
set routing_tracks {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
}

# outline
# strip keeps the width and 42/47 of the base rows, cut from the north, for 47% instead of 42%
set core_sites 4464
set core_rows(base) 496
set core_rows(strip) 443
set core_margin 1.08
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows($revision) * $row_height}]
set base_core_height [expr {$core_rows(base) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# utilization targets hold after the clock tree and hold buffers; the placed design is checked against them
# with room for what those steps add, which is at most 1.3 points (strip, 46.9 % placed, 48.2 % final)
set utilization_target(base) 42
set utilization_target(strip) 47
set utilization_tolerance 1.5
set macro_keepout_share 0.12

# pins
# south and north pins are on M3, the one vertical layer without supply straps
set pin_corner_keepout 2.16
set pin_south_pitch 0.3
set pin_south_layer M3
set pin_north_layer M3
set pin_west_layer M4
set pin_north_pitch 0.576
set pin_west_pitch 0.288
set pin_west_start 4.32
set pin_length 0.27

# macros
# the rows' origin is a multiple of 0.048 um, which puts every macro pin on an M4 track; the vertical halo
# is half the gap between the rows, so no cell row is left in that gap
set macro_bank_channel 12.96
set macro_bank_gap 2.16
set macro_rows_y 78.48
set macro_row_gap 6.48
set macro_halo_x 1.08
set macro_halo_y 3.24

# power grid
set pdn_m5_pitch 5.4
set pdn_m6_pitch 5.4
set pdn_m7_pitch 10.8
set pdn_m8_pitch 21.6
set pdn_macro_m5_pitch 1.2
set pdn_macro_halo 0.3

# placement
set routing_layers M2-M7
set placement_density 0.5

# scan
set scan_chains 8
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_sync_first_stage {*sync*meta*}
set scan_late_clock reg_clk
set scan_late_chain 7

# clock tree
# the trunk runs from the clk pin to the registers' centre in the middle band, with a buffer every
# clock_trunk_step um; the macros join the tree after it is built, each behind a buffer of its own
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_step 40
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_macro_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_routing_layers M4-M7
# sign-off holds clock pins to 60 ps at the typical corner; the tree is held to that at the slow one
set clock_max_slew 60

# hold
# the margin covers the gap between the placement estimate and extracted wires at the fast corner
set hold_margin 15
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# M4 and M6 keep their full capacity: with any reserve there, one gcell edge at the pin side of a macro
# is left over capacity by a track; M2 keeps 0.15, since a quarter left the mouths of the gap between the
# macro rows a track or two short at 42 %
set global_route_adjustment {M2 0.15 M3 0.2 M4 0.0 M5 0.15 M6 0.0 M7 0.1}
set detail_route_iterations 64

# post-route repair
# with both corners in one session the port budgets count from one reference register, where sign-off takes
# one for each corner, so input paths have read up to 11 ps more hold slack here than there
set eco_hold_margin 15

# finish
# each threshold has fillers of its own, since a gap takes the implant of the cells beside it
set filler_masters {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# a stage's database with the slow corner's views, the functional constraints and the wire model
proc read_stage {stage} {
  global liberty_files macro_liberty build_dir platform_dir dont_use_cells routing_layers
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
  read_liberty $macro_liberty
  read_db $build_dir/$stage.odb
  read_sdc $::env(SDC_FUNC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $routing_layers -clock $routing_layers
}

# a stage's database with the slow and fast views, the functional constraints, and the clock wires on M5;
# from the clock tree on, the constraints take the port budgets from the built tree
proc read_stage_corners {stage {clock_tree_built 1}} {
  global liberty_files fast_liberty_files macro_liberty build_dir platform_dir dont_use_cells routing_layers \
    clock_routing_layers clock_wire_layer
  define_corners slow fast
  foreach corner {slow fast} files [list $liberty_files $fast_liberty_files] {
    foreach liberty $files {
      read_liberty -corner $corner $liberty
    }
    read_liberty -corner $corner $macro_liberty
  }
  read_db $build_dir/$stage.odb
  read_constraints $clock_tree_built
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
}

proc read_constraints {clock_tree_built} {
  global clock_max_slew
  set ::clock_tree_built $clock_tree_built
  read_sdc $::env(SDC_FUNC)
  set_max_transition -clock_path $clock_max_slew [all_clocks]
}

# antennas on the global routes, repaired where the check finds any; returns the violations left
proc check_and_repair_antennas {report} {
  set violations [check_antennas -report_file $report]
  if {$violations > 0} {
    repair_antennas
    global_connect
    set violations [check_antennas -report_file $report]
  }
  return $violations
}

# detailed route on the signal layers; returns the violations that the router left in its report
proc route_in_detail {report} {
  global routing_layers detail_route_iterations
  lassign [split $routing_layers -] bottom top
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $detail_route_iterations -verbose 1
  set violations 0
  if {[file exists $report]} {
    set drc [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  return $violations
}
