# Abstract and timing views of a hardened partition, one corner a session

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
set_thread_count 4

set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Liberty of one corner
# A view written with several corners loaded gets the slow clock-to-output in
# every file, so each corner runs in a session of its own.
read_kit_lefs
if {$corner eq "typical"} {
  # The shared library list knows only SS and FF, so the TT files are named
  # from the FF ones.
  define_corners typical
  foreach file [kit_liberty_files fast] {
    read_liberty -corner typical [string map {_FF_ _TT_} $file]
  }
  foreach master $sram_masters {
    read_liberty -corner typical $lib_dir/$master.lib
  }
} else {
  read_kit_liberty $corner
}

read_db $::env(ODB)
set design [[ord::get_db_block] getName]

# The view SDC has no set_driving_cell, because write_timing_model would count
# the clock port's driver into every arc and the top would see hold inside
# the partition better than it is.
set sdc [open $::env(VIEW_SDC)]
if {[regexp -line {^\s*set_driving_cell} [read $sdc]]} {
  error "$::env(VIEW_SDC) sets a driving cell"
}
close $sdc

# The database has its clock tree, so the clock is propagated. The model's
# clock-to-output and checks then hold the tree's real latency, and its
# clock-tree path on clk, which the top's tree is balanced against, is the
# measured insertion delay. A routed partition is read with its SPEF.
set ::clock_tree_built 1
set spef [file rootname $::env(ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_kit_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "wrote $view_dir/${design}_$corner.lib"

# The abstract obstructs every layer that the partition uses, M1 to M6, and
# keeps its M6 supply straps as pins for the top's grid.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "wrote $view_dir/$design.lef"
}
