source flow/settings.tcl
source flow/corners.tcl

# static timing of a few port paths of the routed block, for comparison with the timing model of one corner
set corner $::env(VIEW_CORNER)
read_corner $corner
read_view_sdc func $corner

# budgets at zero from the ideal clock edge, as the model's arcs count from the clock pin
# the model leaves out clock uncertainty, and its load axis starts at the pin's own capacitance, so both are zero here
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [all_clocks]
set outputs {iss_valid[0] disp_credit[0] iss_rob[5]}
set inputs {disp_valid[1] alu_tag[3] flush_valid}
foreach port $outputs {
  set_output_delay 0 -clock clk [get_ports $port]
  set_load 0 [get_ports $port]
}
foreach port $inputs {
  set_input_delay 0 -clock clk [get_ports $port]
}

proc path_figure {report label} {
  if {![regexp "(-?\[0-9.\]+)\\s+$label" $report -> value]} {
    error "no '$label' in the report:\n$report"
  }
  return $value
}

set table [open $::env(QA_DIR)/timing_$corner.tsv w]
puts $table "kind\tport\tedge\tvalue_ps"
foreach port $outputs {
  foreach edge {rise fall} {
    with_output_to_variable report {report_checks -${edge}_to [get_ports $port] -path_delay max -digits 3 -format full}
    puts $table "clock_to_output\t$port\t$edge\t[path_figure $report {data arrival time}]"
  }
}
foreach port $inputs {
  foreach edge {rise fall} {
    with_output_to_variable report {report_checks -${edge}_from [get_ports $port] -path_delay max -digits 3 -format full}
    set slack [path_figure $report {slack \((MET|VIOLATED)\)}]
    puts $table "setup\t$port\t$edge\t[expr {$period - $slack}]"
  }
}
close $table
