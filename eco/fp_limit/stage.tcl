# steps shared by the ECO and the repair stage on a routed database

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

# the start database's cells, places and connections
proc record_start {} {
  global masters locations connections
  set block [ord::get_db_block]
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
}

# start cells are neither moved nor resized: repairs may only add cells and size the new ones
proc freeze_start {} {
  global masters start_insts
  set start_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend start_insts $inst
    }
  }
}

proc legalize_new {} {
  global start_insts
  set statuses {}
  foreach inst $start_insts {
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $start_insts status $statuses {
    $inst setPlacementStatus $status
  }
}

# releases the start cells and fails if any of them moved or changed its master
proc release_start {prefix} {
  global masters locations start_insts
  foreach inst $start_insts {
    $inst setDoNotTouch 0
  }
  set moved 0
  foreach inst $start_insts {
    set name [$inst getName]
    if {[$inst getLocation] ne [dict get $locations $name] || [[$inst getMaster] getName] ne [dict get $masters $name]} {
      incr moved
      puts "$prefix: start cell $name moved or resized"
    }
  }
  if {$moved > 0} {
    error "$moved start cells moved or resized"
  }
}

proc new_cells {} {
  global masters
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# wires of every net whose pins changed are removed for the router; returns those nets' names
proc unroute_changed {prefix} {
  global connections
  set rewired {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} {
      continue
    }
    lappend rewired $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$prefix: [llength $rewired] nets new or with changed pins"
  return $rewired
}

# incremental global and detailed routing, fill, checks, and the final database, DEF, netlist and extraction;
# returns the router's violations
proc route_and_finish {prefix} {
  global build_dir filler_masters extraction_rules
  set block [ord::get_db_block]
  global_route -end_incremental

  set antenna_violations [check_and_repair_antennas $build_dir/${prefix}_antenna.rpt]
  puts "$prefix: $antenna_violations antenna violations after global routing"
  set violations [route_in_detail $build_dir/${prefix}_drc.rpt]
  puts "$prefix: $violations violations left by the router"
  if {$violations > 0} {
    write_db $build_dir/${prefix}_failed.odb
    error "$violations router violations, see $build_dir/${prefix}_drc.rpt"
  }

  # fill and checks
  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  set antenna_violations [check_antennas -report_file $build_dir/final_antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets without wires: [join [lrange $unrouted 0 9] {, }]"
  }

  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog -remove_cells $filler_masters $build_dir/final.v

  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
  return $violations
}
