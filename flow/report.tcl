# figures and timing of a stage at both corners, into STAGE.rpt and STAGE_*.rpt
proc report_stage {stage} {
  global build_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch [$master getType] {
      CORE_SPACER {}
      CORE_WELLTAP {
        set tap_area [expr {$tap_area + $area}]
      }
      BLOCK {
        set macro_area [expr {$macro_area + $area}]
      }
      default {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
          incr buffers
        }
      }
    }
  }

  set wire_length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      incr wire_length [$wire getLength]
    }
  }

  set figures [open $build_dir/$stage.rpt w]
  puts $figures [format "%-28s %s" stage $stage]
  puts $figures [format "%-28s %d" cells $cells]
  puts $figures [format "%-28s %d" "buffers and delay cells" $buffers]
  puts $figures [format "%-28s %.1f um2" "cell area" $cell_area]
  puts $figures [format "%-28s %.2f %%" utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  if {$wire_length > 0} {
    puts $figures [format "%-28s %.0f um" "routed wire length" [ord::dbu_to_microns $wire_length]]
  }
  foreach corner {slow fast} {
    puts $figures [format "%-28s %.1f ps" "setup WNS $corner" [worst_slack -max -corner $corner]]
    puts $figures [format "%-28s %.1f ps" "setup TNS $corner" [total_negative_slack -max -corner $corner]]
  }
  foreach corner {fast slow} {
    puts $figures [format "%-28s %.1f ps" "hold WNS $corner" [worst_slack -min -corner $corner]]
    puts $figures [format "%-28s %.1f ps" "hold TNS $corner" [total_negative_slack -min -corner $corner]]
  }
  close $figures

  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build_dir/${stage}_limits.rpt
  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $build_dir/${stage}_limits.rpt
  }
}
