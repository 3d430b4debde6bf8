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
