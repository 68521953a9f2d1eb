# The level's own finishing script on a database with spare cells

# Spare flops are registers whose clock pin is tied low, so they have no
# clock arrival, and the clock tree report of the finishing script would
# fail on them. Its register list leaves them out here, which changes no
# constraint: a spare flop times nothing.
rename all_registers all_registers_with_spares
proc all_registers {args} {
  return [lmap object [all_registers_with_spares {*}$args] {
    if {[string match spare_* [get_full_name $object]]} continue
    set object
  }]
}

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/$::env(LEVEL)/finish.tcl
