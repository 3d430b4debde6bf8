source [file join [file dirname [info script]] settings.tcl]

read_stage place
set block [ord::get_db_block]
set db [ord::get_db]

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port a clock pin is fed from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  while {true} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [single_input $inst]
      if {$iterm eq ""} {
        return ""
      }
    }
  }
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc off_synchronizer_end {cells pattern} {
  if {[llength $cells] < 2} {
    return $cells
  }
  set last [expr {[llength $cells] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $pattern [[lindex $cells $index] getName]]} {
      break
    }
  }
  set moved [lindex $cells $index]
  return [list {*}[lreplace $cells $index $index] $moved]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

if {$revision eq "base"} {
  # split the flops by clock
  set early {}
  set late {}
  foreach inst $scan_flops {
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq $scan_late_clock} {
      lappend late [list $inst {*}[location $inst]]
    } elseif {$source ne ""} {
      lappend early [list $inst {*}[location $inst]]
    } else {
      error "flop [$inst getName] has no clock port behind its clock pin"
    }
  }

  # chain lengths differ by one at most; the late flops fill the end of their chain
  set total [llength $scan_flops]
  set base_length [expr {$total / $scan_chains}]
  set longer [expr {$total % $scan_chains}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length($chain) [expr {$base_length + ($chain < $longer ? 1 : 0)}]
    set early_count($chain) $length($chain)
  }
  set early_count($scan_late_chain) [expr {$length($scan_late_chain) - [llength $late]}]
  if {$early_count($scan_late_chain) < 1} {
    error "chain $scan_late_chain is too short for the [llength $late] $scan_late_clock flops"
  }

  # chains take horizontal bands of the core from the top down, and each band is walked east and back
  # west in strips about 4 um tall, so that every chain starts and ends near the west edge
  set early [lsort -integer -decreasing -index 2 $early]
  set first 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $early $first [expr {$first + $early_count($chain) - 1}]]
    incr first $early_count($chain)
    set band [lsort -integer -index 2 $band]
    set height [ord::dbu_to_microns [expr {[lindex $band end 2] - [lindex $band 0 2]}]]
    set strips [expr {2 * max(1, round($height / 8.0))}]
    set per_strip [expr {double([llength $band]) / $strips}]
    set order($chain) {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {round($strip * $per_strip)}] [expr {round(($strip + 1) * $per_strip) - 1}]]
      if {$strip % 2 == 0} {
        set part [lsort -integer -index 1 $part]
      } else {
        set part [lsort -integer -decreasing -index 1 $part]
      }
      foreach item $part {
        lappend order($chain) [lindex $item 0]
      }
    }
  }

  # the late flops follow their chain's last early flop, nearest first
  set tail {}
  set here [location [lindex $order($scan_late_chain) end]]
  while {[llength $late] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $late {
      set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $late $best]
    set late [lreplace $late $best $best]
    lappend tail [lindex $item 0]
    set here [lrange $item 1 2]
  }

  # a chain must not end on the first stage of a synchronizer, whose output is not yet settled
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order($chain) [off_synchronizer_end $order($chain) $scan_sync_first_stage]
  }
  set tail [off_synchronizer_end $tail $scan_sync_first_stage]

  # stitch
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set cells $order($chain)
    if {$chain == $scan_late_chain && [llength $tail] > 0} {
      lappend cells lockup {*}$tail
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $port connect $net
    }

    set previous ""
    foreach inst $cells {
      if {$inst eq "lockup"} {
        # the latch is open while clk is low, so the last clk bit reaches the reg_clk flops half a cycle
        # late, which covers the skew between the two clock trees in shift
        set master [$db findMaster $scan_lockup_master]
        set latch [odb::dbInst_create $block $master scan_lockup_$chain]
        $latch setLocation {*}[[$previous getBBox] xMin] [[$previous getBBox] yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [output_net $block $latch Q]
        set previous $latch
        continue
      }
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
      set previous $inst
    }

    # the port was tied low until now
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      if {[llength [$tied getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$tied getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $tied
        }
      }
    }
    $port connect $net
  }
  global_connect
}

# trace each chain from its input port, through buffers, to its output port
set report [open $build_dir/scan_chains.rpt w]
puts $report "chain\tposition\tinstance\tmaster\tclock"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set ended 0
  while {!$ended} {
    set next ""
    set frontier [list $net]
    while {$next eq "" && [llength $frontier] > 0} {
      set frontier [lassign $frontier current]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      if {$ended} {
        break
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ($master eq $scan_lockup_master && $pin eq "D")} {
          set next $inst
          break
        }
        if {[single_input $inst] ne "" && ![string match ICG* $master]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
    if {$ended} {
      break
    }
    if {$next eq ""} {
      error "chain $chain breaks after position $position"
    }
    set master [[$next getMaster] getName]
    if {$master eq $scan_lockup_master} {
      puts $report "$chain\t-\t[string map {\\ {}} [$next getName]]\t$master\tlockup"
      set net [[$next findITerm Q] getNet]
      continue
    }
    puts $report "$chain\t$position\t[string map {\\ {}} [$next getName]]\t$master\t[clock_source [$next findITerm CLK]]"
    incr position
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $position
}
close $report
puts "scan chains: lengths $lengths, [llength $scan_flops] scan flops"

# constraints reach every endpoint, and every cell has its supplies
# chain inputs are left out here, since scan_in is cut in this mode and the shift constraints time them
check_setup -verbose -unconstrained_endpoints -no_clock > $build_dir/scan_stitch_setup.rpt
set setup_report [open $build_dir/scan_stitch_setup.rpt]
set gaps {}
foreach line [split [read $setup_report] "\n"] {
  if {[string match "  *" $line] && ![string match */SI [string trim $line]]} {
    lappend gaps [string trim $line]
  }
}
close $setup_report
if {[llength $gaps] > 0} {
  error "unconstrained or unclocked: [join [lrange $gaps 0 19] {, }]"
}
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unsupplied] > 0} {
  error "supply pins left open: [join [lrange $unsupplied 0 9] {, }]"
}

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
write_verilog $build_dir/scan_stitch.v
