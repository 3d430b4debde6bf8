source [file join [file dirname [info script]] settings.tcl]

read_stage scan_stitch
set block [ord::get_db_block]

# port buffers
# the clocks are left out, and so is scan_en, which both modes hold constant
buffer_ports

# slew, capacitance and fanout
# the constant on scan_en hides the slew of its tree from the repair, while sign-off judges it, so it is
# lifted for the repair
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legalize
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
write_verilog $build_dir/detail_place.v

# placement figures
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set hpwl 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}
set figures [open $build_dir/detail_place.rpt w]
puts $figures [format "revision          %s" $revision]
puts $figures [format "core              %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $figures [format "cells             %d" $cells]
puts $figures [format "cell area         %.1f um2" $cell_area]
puts $figures [format "macro area        %.1f um2" $macro_area]
puts $figures [format "utilization       %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "hpwl              %.0f um" [ord::dbu_to_microns $hpwl]]
puts $figures [format "worst slack       %.1f ps" [sta::worst_slack -max]]
puts $figures [format "total neg. slack  %.1f ps" [sta::total_negative_slack -max]]
close $figures

# timing at the slow corner, ideal clocks
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/detail_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# density map: cell area over free area in square bins, top row first
set bin 5.4
set bin_dbu [ord::microns_to_dbu $bin]
set columns [expr {int(ceil(double([$core dx]) / $bin_dbu))}]
set rows [expr {int(ceil(double([$core dy]) / $bin_dbu))}]
array set used {}
array set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $bin_dbu}]
        set y0 [expr {[$core yMin] + $row * $bin_dbu}]
        set dx [expr {min([$box xMax], $x0 + $bin_dbu) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y0 + $bin_dbu) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
          set key $row,$column
          set blocked($key) [expr {[info exists blocked($key)] ? $blocked($key) + double($dx) * $dy : double($dx) * $dy}]
        }
      }
    }
    continue
  }
  set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_dbu)}]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_dbu)}]
  set key $row,$column
  set area [expr {double([$box dx]) * [$box dy]}]
  set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
set map [open $build_dir/density.rpt w]
puts $map "placement density in percent, bins of $bin um, top row first (-- for bins under macros)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f " [expr {$row * $bin + $core_margin}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key $row,$column
    set free [expr {double($bin_dbu) * $bin_dbu - ([info exists blocked($key)] ? $blocked($key) : 0)}]
    if {$free < 0.2 * $bin_dbu * $bin_dbu} {
      append line " --"
    } else {
      set percent [expr {100.0 * ([info exists used($key)] ? $used($key) : 0) / $free}]
      append line [format " %2d" [expr {min(99, int(round($percent)))}]]
    }
  }
  puts $map $line
}
close $map
