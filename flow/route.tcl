source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_stage_corners hold
set block [ord::get_db_block]

# global route
# signals stay on M2 to M7 and clocks on M4 to M7; an overflow stops the stage here
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
if {[file exists $build_dir/route_congestion.rpt] && [file size $build_dir/route_congestion.rpt] > 0} {
  error "global route overflows, see $build_dir/route_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage global_route

# antennas
set antenna_violations [check_and_repair_antennas $build_dir/route_antenna.rpt]
puts "route: $antenna_violations antenna violations after global routing"

# detailed route
route_in_detail $build_dir/route_drc.rpt

# timing repair on the routed wires
# threshold swaps keep every cell's outline and pins, so the wires stay as routed
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_worst_slack -max -digits 1
repair_timing -setup -sequence vt_swap
report_worst_slack -max -digits 1

# the router wires the nets that the repair changed, and restores the patches that the extraction took out
set violations [route_in_detail $build_dir/route_drc.rpt]

write_db $build_dir/route.odb
write_def $build_dir/route.def
puts "route: $violations violations left by the router"

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_stage route
set figures [open $build_dir/route.rpt a]
puts $figures [format "%-28s %d" "router violations" $violations]
puts $figures [format "%-28s %d" "antenna violations" $antenna_violations]
close $figures
