source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# each QN flop becomes its SDFH twin with the same drive and threshold
# the twins have extra pins, so the master cannot be swapped in place: a new instance takes over the nets
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
if {[llength $refused] > 0} {
  error "flops without a QN scan twin: [join [lrange $refused 0 9] {, }]"
}
puts "scan swap: $swapped flops to SDFH"

global_connect

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
