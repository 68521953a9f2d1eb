# Hand-off views of one level's final layout, one view a session

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

set level $::env(LEVEL)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# Libraries of one corner
# The partition is read through the views that this hand-off wrote for it,
# so the top's views rest on the same build's partition. A view written
# with several corners loaded gets the slow clock-to-output in every arc,
# so each corner runs in a session of its own.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set kit_corner [dict get {SS slow TT fast FF fast} $corner]
read_kit_lefs
set partition_views {}
if {[info exists ::env(PARTITION_HANDOFF)]} {
  set partition_views $::env(PARTITION_HANDOFF)
  read_lef $partition_views/pdu_group.lef
}
define_corners $corner
set files [kit_liberty_files $kit_corner]
if {$corner eq "TT"} {
  # The shared library list knows only SS and FF, so the TT files are
  # named from the FF ones.
  set files [string map {_FF_ _TT_} $files]
}
foreach master $sram_masters {
  lappend files $lib_dir/$master.lib
}
if {$partition_views ne ""} {
  lappend files $partition_views/pdu_group_$corner.lib
}
foreach file $files {
  read_liberty -corner $corner $file
}
read_db $::env(ODB)

# parasitics
# The kit's extraction rules have one corner, so a single extraction with
# the build's rules serves SS, TT and FF.
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $out/$level.spef
  puts "wrote $out/$level.spef with [file tail $::env(RULES)]"
  exit
}
read_spef $out/$level.spef
set ::clock_tree_built 1

switch $view {
  liberty {
    # The model is of the functional mode. Its SDC has no set_driving_cell,
    # because write_timing_model would count the clock port's driver into
    # every arc.
    set source [open $::env(SDC)]
    set constraints [read $source]
    close $source
    set stripped $out/${level}_model.sdc
    set file [open $stripped w]
    foreach line [split $constraints \n] {
      if {![regexp {^\s*set_driving_cell} $line]} {
        puts $file $line
      }
    }
    close $file
    set sdc_mode func
    set_case_analysis 0 [get_ports scan_en]
    read_sdc $stripped
    file delete $stripped
    write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
    puts "wrote $out/${level}_$corner.lib"
  }
  sdc {
    # Each mode's constraints as read on the final layout, with the port
    # budgets' reference pins resolved
    set mode $::env(MODE)
    read_sdc $::env(SDC_DIR)/$level.$mode.sdc
    write_sdc -no_timestamp $out/$level.$mode.sdc
    puts "wrote $out/$level.$mode.sdc"
  }
  lef {
    # The abstract obstructs every layer that the level routes and keeps its
    # supply straps as pins.
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    puts "wrote $out/$level.lef"
  }
  default {
    error "unknown hand-off view $view"
  }
}
