# clock latency at every register and macro clock pin of a routed stage, at one corner a session
# run in the router with the layout's environment; SKEW_STAGE (default final) names the stage, whose database
# and STAGE.spef are read, and SKEW_CORNER (slow or fast, default slow) the corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set stage final
if {[info exists ::env(SKEW_STAGE)]} {
  set stage $::env(SKEW_STAGE)
}
set corner slow
if {[info exists ::env(SKEW_CORNER)]} {
  set corner $::env(SKEW_CORNER)
}
set corner_liberty(slow) $liberty_files
set corner_liberty(fast) $fast_liberty_files
foreach liberty $corner_liberty($corner) {
  read_liberty $liberty
}
read_liberty $macro_liberty
read_db $build_dir/$stage.odb
read_constraints 1
source $platform_dir/setRC.tcl
read_spef $build_dir/$stage.spef
set block [ord::get_db_block]

proc summary {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / $count}]
  set squares 0.0
  foreach value $values {
    set squares [expr {$squares + ($value - $mean) ** 2}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $mean $high [expr {$high - $low}] [expr {sqrt($squares / $count)}]]
}

# clock pins: those of flops and latches, and the macro inputs that a clock reaches; clock gates are left
# out, since their clock pins lie ahead of the registers that they serve
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      lappend pins [list [get_full_name $clocks] $kind $pin]
    }
  }
}

# late arrival of the rising edge at each pin, with the derates of the constraints
array set latency {}
foreach entry $pins {
  lassign $entry clock kind pin
  set arrival [get_property $pin arrival_max_rise]
  lappend latency($clock,$kind) [list $arrival [get_full_name $pin]]
  lappend latency($clock,all) [list $arrival [get_full_name $pin]]
}

set report [open $build_dir/${stage}_clock_skew_$corner.rpt w]
puts $report "clock latency at the $corner corner in ps: rising edge, late arrival with the derates of the constraints"
puts $report ""
puts $report [format "%-8s %-9s %6s %9s %9s %9s %9s %9s" clock pins count earliest mean worst spread sigma]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach kind {all register macro} {
    if {![info exists latency($clock,$kind)]} {
      continue
    }
    lassign [summary [lmap item $latency($clock,$kind) {lindex $item 0}]] count low mean high spread sigma
    puts $report [format "%-8s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $kind $count $low $mean $high $spread $sigma]
  }
}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set sorted [lsort -real -index 0 $latency($clock,all)]
  puts $report ""
  puts $report "$clock, earliest pins"
  foreach item [lrange $sorted 0 4] {
    puts $report [format "  %9.1f  %s" {*}$item]
  }
  puts $report "$clock, latest pins"
  foreach item [lrange $sorted end-4 end] {
    puts $report [format "  %9.1f  %s" {*}$item]
  }
}
close $report
