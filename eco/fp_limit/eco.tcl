source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report.tcl
source [file join [file dirname [info script]] stage.tcl]

# the released routed database, with its own extraction
set output_dir $::env(ECO_DIR)
set build_dir [file dirname $::env(RELEASED_DB)]
read_stage_corners [file rootname [file tail $::env(RELEASED_DB)]]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set build_dir $output_dir
set block [ord::get_db_block]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the released cells, places and connections
record_start
set released_timing [worst_slack -max]

# port-3 pick slack: the worst path that the port-3 grant ends in, at the issue register (valid and data) and
# at the entries' port-3 valid flops
proc pick_slack {} {
  set endpoints [get_pins -quiet [list {u_issue.iss_valid\[3\]$_SDFF_PP0_/D} {u_issue.g_port\[3\].issue_word*/D}]]
  foreach index {3 7 11 15 19 23 27 31 35 39 43 47 51 55 59 63 67 71 75 79 83 87 91 95 99 103 107 111 115 119 123 127} {
    lappend endpoints {*}[get_pins -quiet [list "u_entries.on_port\\\[$index\\\]\$_SDFF_PP0_/D"]]
  }
  set worst 1e9
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set pick_before [pick_slack]
puts "eco: port-3 pick slack before [format %.1f $pick_before] ps"

# fill out, so that new cells find free sites
remove_fillers
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# the change list's commands
proc add_cell {name master} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master [db_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::added $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc hook {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$inst_name/$pin is already connected"
  }
  $iterm connect [find_net $net_name]
}

proc move_pin {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return [$net getName]
}

# the copy of an input port's signal, through buffers, whose driver lies nearest the anchor
proc port_net {port anchor_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [db_name $port]]
  }
  set anchor [[find_inst $anchor_name] getLocation]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block [$bterm getName]]
  }
  set best [$bterm getNet]
  set best_distance 1e12
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $output
      }
      lappend queue $output
    }
  }
  return [$best getName]
}

# the clock leaf, among the registers within radius um of the anchor, that arrives earliest at the slow corner
proc early_clock_net {anchor_name radius} {
  set block [ord::get_db_block]
  lassign [[find_inst $anchor_name] getLocation] anchor_x anchor_y
  set reach [ord::microns_to_dbu $radius]
  set best ""
  set best_arrival 1e9
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $anchor_x) > $reach || abs($y - $anchor_y) > $reach} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival < $best_arrival} {
      set best_arrival $arrival
      set best [$clock getName]
    }
  }
  puts "eco: clock leaf $best for a new register near $anchor_name, [format %.1f $best_arrival] ps"
  return $best
}

# a new scan register goes right before a released one, or before the output buffer of a chain's port
proc chain_before {name following pin} {
  set block [ord::get_db_block]
  if {$pin eq "port"} {
    set bterm [$block findBTerm $following]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [db_name $following]]
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "$following is not driven by a buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set iterm [[find_inst $following] findITerm $pin]
  }
  set feed [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net [pin_net $name QN]]
  [[find_inst $name] findITerm SI] connect $feed
}

# a new cell that must start beside a released one, and not at the centre of what it connects to
proc place_beside {name anchor_name} {
  set ::beside([db_name $name]) [find_inst $anchor_name]
}

set added {}
source $::env(CHANGE_LIST)
puts "eco: [llength $added] cells added by the change list"

# unconnected pins of the new cells are an error
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {QN}} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# released gates that the change left without loads, swept until none is left
set removed {}
set swept 1
while {$swept > 0} {
  set swept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|DLL|ICG|TAPCELL|FILLER|TIE)} [$master getName]]} {
      continue
    }
    set used 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set used 1
      }
    }
    if {$outputs > 0 && !$used} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      incr swept
      foreach net $nets {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}
puts "eco: [llength $removed] released gates left without loads removed"

# new cells start at the centre of the cells that they connect to
proc place_near {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal]) || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  return $count
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[info exists beside([$inst getName])]} {
      $inst setLocation {*}[$beside([$inst getName]) getLocation]
      $inst setPlacementStatus PLACED
    } else {
      place_near $inst
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "no place found for [$inst getName]"
  }
}

# the new clock gate's output and its leaf buffers' outputs are clock nets, as the tree builder's are
foreach inst $added {
  if {[regexp {^ICG} [[$inst getMaster] getName]] || [string match *clkbuf* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
  }
}

# released cells are neither moved nor resized: repairs may only add cells and size the new ones
freeze_start
legalize_new
estimate_parasitics -placement

# repairs of what the change touches
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_delay_cells
if {[worst_slack -max] < 0} {
  repair_timing -setup -sequence {size buffer swap}
}
legalize_new
check_placement -verbose

# every released cell keeps its place and master
release_start eco
set moved 0
set new_cells [llength [new_cells]]

# wires of every net whose pins changed, routed again
set rewired [llength [unroute_changed eco]]
set violations [route_and_finish eco]
set pick_after [pick_slack]
report_stage final

set figures [open $build_dir/eco.rpt w]
puts $figures [format "%-28s %s" revision $revision]
puts $figures [format "%-28s %d" "cells added by the list" [llength $added]]
puts $figures [format "%-28s %d" "cells added in all" $new_cells]
puts $figures [format "%-28s %d" "released gates removed" [llength $removed]]
puts $figures [format "%-28s %d" "released cells moved" $moved]
puts $figures [format "%-28s %d" "nets rerouted" $rewired]
puts $figures [format "%-28s %d" "router violations" $violations]
puts $figures [format "%-28s %.1f ps" "port-3 pick slack before" $pick_before]
puts $figures [format "%-28s %.1f ps" "port-3 pick slack after" $pick_after]
close $figures
set listing [open $build_dir/removed.txt w]
puts $listing [join $removed \n]
close $listing
