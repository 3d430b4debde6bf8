source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $build_dir/detail_place.def

# cells, macros and pins, without the supply grid
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden $build_dir/layout.png

# the macro rows and their channels
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set margin [ord::microns_to_dbu 5]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]] + $margin}]
set area [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
save_image -width 1600 -area $area {*}$hidden $build_dir/macros.png

# floorplan: cells, macros, pins and the upper straps, without rails or the M5 and M6 straps, whose pitch is
# too fine for a picture of the whole block; the supplies are shown again, since the options above persist
set floorplan {}
foreach control {Nets/Power Nets/Ground} {
  lappend floorplan -display_option [list $control true]
}
foreach control {Layers/M1 Layers/M2 Layers/M5 Layers/M6 {Instances/Physical/Fill cell}} {
  lappend floorplan -display_option [list $control false]
}
save_image -width 1200 {*}$floorplan $build_dir/floorplan.png
