source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_stage_corners route
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}

# pins of a net, as instance/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the cells and connections as routed
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# edits under an incremental global route
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# slew and capacitance on the extracted wires, the scan_en tree included as at detailed placement
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_design
set_case_analysis 0 [get_ports scan_en]

# hold, with the delay cells allowed as at the hold stage
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells

# setup, only where the repairs above or the routed wires left a miss
# the moves are held to sizes, buffers and pin swaps, so that no cell that stays is moved
if {[worst_slack -max] < 0} {
  repair_timing -setup -sequence {size buffer swap vt_swap}
}

# legalize the new and resized cells around the others
# a change of threshold alone keeps the outline and pins, so such a cell keeps its place and wires
set edited [dict create]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [$inst getLocation] ne [dict get $locations $name] ||
      [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}] ne [regsub {_(R|L|SL)$} [dict get $masters $name] {}]} {
    dict set edited $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [dict size $edited] cells new, resized or moved"

# wires of every net whose pins changed or moved
set rewired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $edited [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: wires of $rewired nets taken out"
global_route -end_incremental

# antennas
set antenna_violations [check_and_repair_antennas $build_dir/eco_antenna.rpt]
puts "eco: $antenna_violations antenna violations after global routing"

# detailed route
set violations [route_in_detail $build_dir/eco_drc.rpt]

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
puts "eco: $violations violations left by the router"

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_stage eco
set figures [open $build_dir/eco.rpt a]
puts $figures [format "%-28s %d" "cells edited" [dict size $edited]]
puts $figures [format "%-28s %d" "nets rewired" $rewired]
puts $figures [format "%-28s %d" "router violations" $violations]
puts $figures [format "%-28s %d" "antenna violations" $antenna_violations]
close $figures
if {$violations > 0} {
  error "$violations router violations, see $build_dir/eco_drc.rpt"
}
