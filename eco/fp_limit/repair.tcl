source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
source [file join [file dirname [info script]] stage.tcl]

# the ECO'd database, timed in the shift mode, where scan_en is timed against its budget
set ::env(SDC_FUNC) $::env(SDC_SHIFT)
set output_dir $::env(REPAIR_DIR)
set build_dir [file dirname $::env(ECO_DB)]
read_stage_corners [file rootname [file tail $::env(ECO_DB)]]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set build_dir $output_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]

record_start
set hold_before [worst_slack -min]
puts "repair: worst hold slack in shift mode before [format %.1f $hold_before] ps"

# supply shapes of a net on one layer, wires and pins
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort -unique $boxes]
}

# M7 straps over the macros
# each macro draws its current through the M6 straps across it to the nearest M7 strap of the core grid, up to
# 5.4 um away, which put the worst static drop of the block at the macros; a VDD and a VSS strap over each macro,
# as wide and as far apart as the core grid's, join those M6 straps to the M8 straps that cross the macro. The
# pair goes as near the macro's centre as the core grid's M7 straps, which stop short of the macros, allow
set strap_width [ord::microns_to_dbu 0.544]
set strap_gap [ord::microns_to_dbu 0.544]
set pair_half [expr {$strap_width + $strap_gap / 2}]
set via_m6_m7 [$block findVia via6_7_544_288_4_7_78_78]
set via_m7_m8 [$block findVia via7_8_544_1600_21_7_78_78]
if {$via_m6_m7 eq "NULL" || $via_m7_m8 eq "NULL"} {
  error "the core grid's M6-M7 and M7-M8 vias are missing"
}
set m7 [$tech findLayer M7]
set m7_supply [concat [supply_boxes [$block findNet VDD] M7] [supply_boxes [$block findNet VSS] M7]]

# the allowed pair centre nearest the macro's centre, on the 4 nm grid
proc pair_centre {box} {
  global m7_supply pair_half strap_gap
  set low [expr {[$box xMin] + $pair_half}]
  set high [expr {[$box xMax] - $pair_half}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set forbidden {}
  set reach [ord::microns_to_dbu 1.0]
  foreach other $m7_supply {
    lassign $other bx0 by0 bx1 by1
    if {$by0 < [$box yMax] + $reach && $by1 > [$box yMin] - $reach} {
      lappend forbidden [list [expr {$bx0 - $strap_gap - $pair_half}] [expr {$bx1 + $strap_gap + $pair_half}]]
    }
  }
  set candidates [list $centre]
  foreach interval $forbidden {
    lappend candidates {*}$interval
  }
  set best ""
  foreach candidate $candidates {
    foreach x [list [expr {$candidate / 4 * 4}] [expr {($candidate + 3) / 4 * 4}]] {
      if {$x < $low || $x > $high} {
        continue
      }
      set clear 1
      foreach interval $forbidden {
        lassign $interval f0 f1
        if {$x > $f0 && $x < $f1} {
          set clear 0
        }
      }
      if {$clear && ($best eq "" || abs($x - $centre) < abs($best - $centre))} {
        set best $x
      }
    }
  }
  return $best
}

set straps {}
set strap_vias 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set centre [pair_centre $box]
  if {$centre eq ""} {
    error "no room for a strap pair over [$inst getName]"
  }
  foreach net_name {VDD VSS} side {-1 1} {
    set net [$block findNet $net_name]
    set x [expr {$centre + $side * ($strap_gap + $strap_width) / 2}]
    set x0 [expr {$x - $strap_width / 2}]
    set x1 [expr {$x + $strap_width / 2}]

    # the strap spans the macro and every M8 strap of its net that crosses it
    set y0 [$box yMin]
    set y1 [$box yMax]
    set m8 {}
    foreach m8_box [supply_boxes $net M8] {
      lassign $m8_box bx0 by0 bx1 by1
      if {$by0 < [$box yMax] && $by1 > [$box yMin] && $bx0 <= $x0 && $bx1 >= $x1} {
        lappend m8 [expr {($by0 + $by1) / 2}]
        set y0 [expr {min($y0, $by0)}]
        set y1 [expr {max($y1, $by1)}]
      }
    }
    if {[llength $m8] == 0} {
      error "no $net_name M8 strap crosses [$inst getName]"
    }

    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $m7 $x0 $y0 $x1 $y1 STRIPE
    foreach y [lsort -unique $m8] {
      odb::dbSBox_create $wire $via_m7_m8 $x $y STRIPE
      incr strap_vias
    }
    foreach m6_box [supply_boxes $net M6] {
      lassign $m6_box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 >= $y0 && $by1 <= $y1 && $by1 - $by0 == [ord::microns_to_dbu 0.288]} {
        odb::dbSBox_create $wire $via_m6_m7 $x [expr {($by0 + $by1) / 2}] STRIPE
        incr strap_vias
      }
    }
    lappend straps [list $x0 $y0 $x1 $y1]
    lappend m7_supply [list $x0 $y0 $x1 $y1]
  }
  puts "repair: strap pair over [$inst getName] at x [ord::dbu_to_microns $centre] um, macro centre\
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] um"
}
puts "repair: [llength $straps] M7 straps over the macros with $strap_vias vias"

# routed nets that the straps displace: an M7 wire or a via to M7 within the wide-metal spacing of a strap
set spacing [ord::microns_to_dbu 0.072]
proc near_strap {x0 y0 x1 y1} {
  global straps spacing
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$x0 < $sx1 + $spacing && $x1 > $sx0 - $spacing && $y0 < $sy1 + $spacing && $y1 > $sy0 - $spacing} {
      return 1
    }
  }
  return 0
}
set displaced {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {"M7" in $layers && [near_strap [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend displaced $net
      break
    }
  }
}
puts "repair: [llength $displaced] routed nets displaced by the straps"

# fill out, so that new cells find free sites; the global routes see the straps from here on
remove_fillers
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $displaced {
  odb::dbWire_destroy [$net getWire]
}

# scan_en port buffer
# the port met seven scan flops and five buffers of its tree with no cell between, so a buffer of the same drive
# as the constraints' driving cell takes the whole tree
set port_net [$block findNet scan_en]
set tree_net [odb::dbNet_create $block scan_en_buffered]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_en_port_buffer]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $tree_net
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
$buffer setLocation [$pin_box xMax] [$pin_box yMin]
$buffer setPlacementStatus PLACED

# cells of the ECO'd database are neither moved nor resized
freeze_start
legalize_new
estimate_parasitics -placement

# hold of the scan_en tree at its budget's minimum, and of anything else that the shift mode times
repair_design
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells
legalize_new
check_placement -verbose
set hold_after_placement [worst_slack -min]
puts "repair: worst hold slack in shift mode at placement [format %.1f $hold_after_placement] ps"
release_start repair
set added [new_cells]

# wires of every net whose pins changed, routed again with those of the displaced nets
set rewired [llength [unroute_changed repair]]
set violations [route_and_finish repair]
set hold_after [worst_slack -min]
report_stage final

set figures [open $build_dir/repair.rpt w]
puts $figures [format "%-34s %s" revision $revision]
puts $figures [format "%-34s %d" "M7 straps over the macros" [llength $straps]]
puts $figures [format "%-34s %d" "vias of the straps" $strap_vias]
puts $figures [format "%-34s %d" "routed nets displaced by straps" [llength $displaced]]
puts $figures [format "%-34s %d" "cells added" [llength $added]]
puts $figures [format "%-34s %d" "nets new or with changed pins" $rewired]
puts $figures [format "%-34s %d" "router violations" $violations]
puts $figures [format "%-34s %.1f ps" "shift hold slack before" $hold_before]
puts $figures [format "%-34s %.1f ps" "shift hold slack after" $hold_after]
close $figures
set listing [open $build_dir/added.txt w]
puts $listing [join [lsort $added] \n]
close $listing
