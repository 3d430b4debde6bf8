source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] report.tcl]

read_stage_corners eco
set block [ord::get_db_block]

# fill
# plain fillers only: decap cells placed after routing can break spacing to the wires above them
filler_placement $filler_masters
global_connect

# checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_violations [check_antennas -report_file $build_dir/finish_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "unplaced cells: [join [lrange $unplaced 0 9] {, }]"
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

# the database and the DEF are written ahead of extraction, which takes the router's patches out
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_masters $build_dir/final.v

# timing with extracted wires, each corner reading its own copy
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final
