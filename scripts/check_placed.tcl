source flow/settings.tcl

foreach liberty [list {*}$liberty_files $macro_liberty] {
  read_liberty $liberty
}
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set failures {}

# constraints: the endpoints that this mode leaves untimed, which another mode must time
read_sdc $::env(CHECK_SDC)
check_setup -verbose -unconstrained_endpoints > $::env(UNTIMED)

# macros: placed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "macros: [llength $boxes] placed"

# supplies: every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

foreach failure [lrange $failures 0 19] {
  puts "failure: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] placement checks failed"
}
puts "placed design checks passed"
