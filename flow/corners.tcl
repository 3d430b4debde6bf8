set views_dir $::env(VIEWS_DIR)
set parasitics_dir $::env(SIGNOFF_PARASITICS)

# corner libraries, as the sign-off corners name them
set corner_liberty(SS) $liberty_files
set corner_liberty(FF) $fast_liberty_files
set corner_liberty(TT) {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend corner_liberty(TT) {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
  }
}

proc read_corner {corner} {
  global corner_liberty macro_liberty build_dir parasitics_dir
  foreach liberty $corner_liberty($corner) {
    read_liberty $liberty
  }
  read_liberty $macro_liberty
  read_db $build_dir/final.odb
  read_spef $parasitics_dir/$corner.spef
  set ::clock_tree_built 1
}

# constraints of the timing views
# a driving cell on clk would be counted into every arc of the model, so set_driving_cell is left out and the
# core times its own drivers; the model writer leaves the on-chip variation derate out of its clock-to-output arcs
# but not out of its checks, so the 5 % derate is left out everywhere and the core applies its own to the block's
# arcs, while the pointer table's extra margin for its typical-only view stays in
proc read_view_sdc {mode corner} {
  global views_dir
  set source [open constraints/$mode.sdc]
  set text [read $source]
  close $source
  set kept {}
  foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line]} {
      continue
    }
    if {[string match "set_timing_derate *" $line] && ![string match "*get_lib_cells*" $line]} {
      continue
    }
    lappend kept $line
  }
  set copy $views_dir/${mode}_view_$corner.sdc
  set target [open $copy w]
  puts -nonewline $target [join $kept \n]
  close $target
  read_sdc $copy
}
