source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set view $::env(VIEW)

switch $view {
  abstract {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]

    # abstract
    # the writer blocks every used layer over the whole die; the core's obstruction on the routing layers below
    # the supply pins replaces that, so the pins at the die edge stay reachable and M8 is free between the straps
    set raw $views_dir/$top_module.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set core [$block getCoreArea]
    set obstruction [format "%.3f %.3f %.3f %.3f" \
      [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
      [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
    set source [open $raw]
    set text [read $source]
    close $source
    set start [string first "\n  OBS" $text]
    set end [string first "\nEND $top_module" $text]
    if {$start < 0 || $end < 0} {
      error "no OBS section or no END in $raw"
    }
    set lines {}
    lappend lines "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      lappend lines "    LAYER $layer ;"
      lappend lines "      RECT $obstruction ;"
    }
    lappend lines "  END"
    set target [open $views_dir/$top_module.lef w]
    puts -nonewline $target "[string range $text 0 $start][join $lines \n][string range $text $end end]"
    close $target
    file delete $raw

    # netlists
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[string match CORE_SPACER* [$master getType]] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
          lappend physical_masters [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_masters $views_dir/$top_module.v
    write_verilog -include_pwr_gnd $views_dir/${top_module}_physical.v
  }
  sdc {
    # each mode's constraints as the sign-off timing reads them, at the slow corner, with the port budgets taken
    # against this layout's clock arrivals
    set mode $::env(VIEW_MODE)
    read_corner SS
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp -digits 4 $views_dir/${top_module}_$mode.sdc
  }
  liberty {
    # one corner a session: with several corners loaded, every corner's model gets the slow clock-to-output
    set corner $::env(VIEW_CORNER)
    read_corner $corner
    read_view_sdc func $corner
    write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
      $views_dir/${top_module}_$corner.lib
  }
  default {
    error "unknown view $view"
  }
}
