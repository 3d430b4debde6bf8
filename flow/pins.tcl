source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# pin order file
set pin_file [open [file join [file dirname [info script]] pin_order.csv]]
set header {}
set pins {}
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {$header eq ""} {
    set header [split $line ,]
    continue
  }
  lappend pins [split $line ,]
}
close $pin_file
foreach column {pin edge layer coordinate} {
  set field($column) [lsearch -exact $header $column]
}

# every port must be listed
set listed {}
foreach row $pins {
  dict set listed [lindex $row $field(pin)] 1
}
set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports missing from the pin order file: $missing"
}

# place on the edges
# north pins sit on the top edge of this revision, so they move down with the strip and keep their x
set placed 0
foreach row $pins {
  set name [lindex $row $field(pin)]
  set edge [lindex $row $field(edge)]
  set layer [lindex $row $field(layer)]
  set coordinate [lindex $row $field(coordinate)]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set half [expr {$pin_length / 2.0}]
  switch $edge {
    south {
      set location [list $coordinate $half]
      set size [list $width $pin_length]
    }
    north {
      set location [list $coordinate [expr {$die_height - $half}]]
      set size [list $width $pin_length]
    }
    west {
      set location [list $half $coordinate]
      set size [list $pin_length $width]
    }
    default {
      error "pin $name: unknown edge $edge"
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr placed
}
puts "pins: $placed placed"

write_db $build_dir/pins.odb
write_def $build_dir/pins.def
