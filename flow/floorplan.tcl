source [file join [file dirname [info script]] settings.tcl]

# technology, cells and the macro
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# the macro's view is in ns, so it is read after the cells, whose ps set the units
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_liberty $macro_liberty

read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC_FUNC)

# outline
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $core_top]
puts [format "floorplan: revision %s, die %.3f x %.3f um, core %.3f x %.3f um" $revision $die_width $die_height $core_width $core_height]

# routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $routing_tracks {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 has seven tracks in each row, matched to the cells' pin positions
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
