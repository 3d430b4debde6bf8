source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_stage_corners cts
set block [ord::get_db_block]
estimate_parasitics -placement

# hold repair at both corners, the fast one binding
# the delay cells are barred from the other steps, but carry hold at a fraction of the buffers' count
unset_dont_use $hold_delay_cells
array set existing {}
foreach inst [$block getInsts] {
  set existing([$inst getName]) 1
}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells

# a delay cell on a heavy net can break the slew limit: those are resized, and hold is repaired again
# with buffers alone
repair_design
repair_timing -hold -hold_margin $hold_margin

# hold cells ahead of the macro inputs
# each chain is walked back from its macro pin, and the cells that lie outside the channel that the pins
# face go to the channel beside the pin
set channel [ord::microns_to_dbu $macro_bank_channel]
set macro_cells {}
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    # pins on the west edge face a channel to the west, mirrored ones a channel to the east
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set low [expr {[$box xMin] - $channel}]
      set high [$box xMin]
    } else {
      set low [$box xMax]
      set high [expr {[$box xMax] + $channel}]
    }
    set net [$iterm getNet]
    while {true} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [info exists existing([$driver getName])]} {
        break
      }
      lappend macro_cells [$driver getName]
      set driver_box [$driver getBBox]
      if {[$driver_box xMin] < $low || [$driver_box xMax] > $high ||
          [$driver_box yMin] < [$box yMin] || [$driver_box yMax] > [$box yMax]} {
        set x [expr {($low + $high) / 2}]
        set y [expr {max([$box yMin], min($pin_y, [$box yMax] - [$driver_box dy]))}]
        $driver setLocation $x $y
        incr moved
      }
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
}
set macro_cells [lsort -unique $macro_cells]
detailed_placement
check_placement -verbose

set outside 0
foreach name $macro_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set inside 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set macro_box [$macro getBBox]
    if {[$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax] &&
        [$box xMax] >= [$macro_box xMin] - $channel && [$box xMin] <= [$macro_box xMax] + $channel} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    incr outside
  }
}
puts "hold: [llength $macro_cells] cells ahead of macro inputs, $moved moved to the channels, $outside outside them"

estimate_parasitics -placement
write_db $build_dir/hold.odb
write_def $build_dir/hold.def

report_stage hold
