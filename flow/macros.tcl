source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/pins.odb
set block [ord::get_db_block]

# pointer-table macros by bank and copy
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank\D*(\d+).*copy_?([ab])} $name -> bank copy]} {
    error "macro $name: no bank and copy in its name"
  }
  lappend macros [list $bank $copy $name]
}
if {[llength $macros] != 16} {
  error "expected 16 $macro_master instances, found [llength $macros]"
}
set macros [lsort -integer -index 0 [lsort -index 1 $macros]]

# two rows of four banks, centred on the core
# copy a is mirrored so that its pins face copy b across the bank's channel
set master [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set bank_width [expr {2 * $macro_width + $macro_bank_channel}]
set row_width [expr {4 * $bank_width + 3 * $macro_bank_gap}]
set row_x [expr {$core_margin + ($core_width - $row_width) / 2.0}]
set keepout_y [expr {$core_margin + (1.0 - $macro_keepout_share) * $base_core_height}]

foreach entry $macros {
  lassign $entry bank copy name
  set column [expr {$bank % 4}]
  set row [expr {$bank / 4}]
  set x [expr {$row_x + $column * ($bank_width + $macro_bank_gap)}]
  set y [expr {$macro_rows_y + $row * ($macro_height + $macro_row_gap)}]
  if {$copy eq "a"} {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $macro_bank_channel}]
    set orientation R0
  }
  set x [expr {$core_margin + $site_width * round(($x - $core_margin) / $site_width)}]
  if {$x < $core_margin || $x + $macro_width > $core_margin + $core_width || $y < $core_margin} {
    error "macro $name lies outside the core"
  }
  if {$y + $macro_height > $keepout_y + 1e-6} {
    error "macro $name reaches into the top [expr {100 * $macro_keepout_share}]% of the base outline"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro: bank %d copy %s at (%.3f, %.3f) %s  %s" $bank $copy $x $y $orientation $name]
}

# rows around the macros and well taps
# the gap between the two macro rows is left without cells: M2 and M4 cannot cross the macros, so that gap
# carries the horizontal wires past them
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build_dir/macros.odb
write_def $build_dir/macros.def
