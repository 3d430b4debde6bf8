source [file join [file dirname [info script]] settings.tcl]

read_stage scan_swap

# global placement
# a target of one half spreads the cells at the local density that the bands were sized for, and leaves
# the rest of the core to the clock tree and the hold buffers
global_placement -timing_driven -routability_driven -density $placement_density
global_connect

report_design_area
write_db $build_dir/place.odb
write_def $build_dir/place.def
