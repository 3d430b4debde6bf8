source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_stage_corners detail_place 0
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# macro clock pins
# they leave the clock until the tree is built, so that the tree does not balance them on a branch of their own
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_clock_pins [[$iterm getInst] getName] $iterm
    $iterm disconnect
  }
}
puts "clock tree: clock pins of [dict size $macro_clock_pins] macros set aside"

# trunk
# from the clk pin low on the west edge to the centre of the middle band, taken as the registers' mean
# height at the core's centre line
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set heights 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    set heights [expr {$heights + [lindex [location $iterm] 1]}]
    incr sinks
  }
}
set root_y [expr {round($heights / $sinks)}]
set port_box [[$block findBTerm clk] getBBox]
set start_x [$core xMin]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length [ord::dbu_to_microns [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]]
set buffers [expr {int(ceil($length / $clock_trunk_step)) + 1}]

set tree_net [odb::dbNet_create $block clk_tree]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
set trunk_master [$db findMaster $clock_trunk_buffer]
set trunk_cells {}
set trunk_nets [list [$clock_net getName]]
set net $clock_net
for {set index 0} {$index < $buffers} {incr index} {
  set share [expr {double($index) / ($buffers - 1)}]
  set x [expr {round($start_x + $share * ($root_x - $start_x))}]
  set y [expr {round($start_y + $share * ($root_y - $start_y))}]
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
  $buffer setLocation [expr {max($x - [$trunk_master getWidth] / 2, [$core xMin])}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$index == $buffers - 1} {
    set net $tree_net
  } else {
    set net [odb::dbNet_create $block clknet_trunk_$index]
    lappend trunk_nets [$net getName]
  }
  [$buffer findITerm Y] connect $net
  lappend trunk_cells [$buffer getName]
}
global_connect
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
puts [format "clock tree: trunk of %d buffers over %.1f um to (%.2f, %.2f)" $buffers $length \
  [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# trunk wires at twice the spacing
create_ndr -name clock_trunk -spacing {*2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# tree
# built from the clock ports through the trunk and the clock gates, so that gated branches are balanced
# against the rest
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers {*}$tree_options

# macro clock pins
# each macro gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest
# ungated leaf buffer, so that it sees a leaf's latency without loading a leaf with its pin capacitance
set leaves {}
set pending [list $tree_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      incr registers
    } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
        lappend leaves [list $feed {*}[location $iterm]]
      }
    }
  }
}

set macro_buffer_master [$db findMaster $clock_macro_buffer]
dict for {macro pins} $macro_clock_pins {
  lassign [location [lindex $pins 0]] x y
  set best ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf feed leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  set name [string map {. _ [ _ ] _ \\ {}} $macro]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$macro_buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "clock tree: [dict size $macro_clock_pins] macros behind buffers of their own"

# port budgets from the built tree, then setup repair at both corners
read_constraints 1
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

# reports
report_stage cts
