# Flat timing of dupion_pdu with every pdu_group placement linked from its own netlist

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/libraries.tcl

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: missing input $path"
  }
  return $path
}

set step $::env(FLAT_STEP)

# Inputs for one level
# Runs in openroad on one database: writes the netlist, then estimated or
# extracted parasitics. The RC of both corners is the same on ASAP7, which
# has one set of extraction rules, so one SPEF serves both.
if {$step eq "prepare"} {
  set database [need_file $::env(FLAT_DATABASE)]
  set netlist $::env(FLAT_NETLIST_OUT)
  set spef $::env(FLAT_SPEF_OUT)
  set_thread_count 4

  read_db $database
  read_kit_liberty slow
  set_kit_rc
  foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    set_layer_rc -layer $layer -resistance $resistance
  }

  if {$netlist ne ""} {
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $netlist
    need_file $netlist
  }

  switch $::env(FLAT_PARASITICS) {
    estimate {
      # The clock tree is routed on M4 to M6, as in the partition's CTS stage.
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement -spef_file $spef
    }
    extract {
      extract_parasitics -ext_model_file [need_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
      write_spef $spef
    }
    default {
      error "flat timing: FLAT_PARASITICS is estimate or extract, not $::env(FLAT_PARASITICS)"
    }
  }
  need_file $spef
  puts "wrote $netlist $spef"
  exit
}

# Flat session in sta
# One mode and one corner per session, as in sign-off, so that a generated
# clock's latency never mixes corners. Runs from the project root, where the
# SDC is read.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)
set out_dir $::env(FLAT_OUT_DIR)
set top dupion_pdu
set partition pdu_group
set top_spef [need_file $::env(FLAT_TOP_SPEF)]
set partition_spef [need_file $::env(FLAT_PARTITION_SPEF)]
set sdc_dir [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
set sdc [need_file $sdc_dir/$top.$mode.sdc]
file mkdir $out_dir

# Netlists
# The partition is linked from its own netlist. Its Liberty view is never
# read, so paths inside the placements are timed cell by cell.
read_kit_liberty $corner
read_verilog [need_file $::env(FLAT_PARTITION_NETLIST)]
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
link_design $top

set placements [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {[llength $placements] != 4} {
  error "flat timing: expected four $partition placements, found [llength $placements]"
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] eq ""} {
    error "flat timing: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}

# Parasitics
read_spef $top_spef
foreach placement $placements {
  read_spef -path $placement $partition_spef
}

# Constraints
# at_mean_arrival picks its reference register while the SDC is read, so the
# parasitics come first, and only once. In this sta a second read_spef after
# the SDC adds every wire capacitance again, while the ports' set_load is
# seen without one.
switch $clocks {
  propagated { set ::clock_tree_built 1 }
  partition - ideal { set ::clock_tree_built 0 }
  default { error "flat timing: FLAT_CLOCKS is propagated, partition or ideal, not $clocks" }
}
read_sdc $sdc

# Partition tree under an unbuilt top tree
# Before the top's CTS its clock nets are one unbuffered net per clock, and a
# propagated clock would take nanoseconds to reach the placements. We time the
# top's clocks ideal instead, start each placement's tree at its root buffers
# with no delay and a sharp edge, and give the ideal clocks the mean latency of
# the partition's registers, as if the top's tree were balanced to them.
set top_latency 0.0
if {$clocks eq "partition"} {
  set roots {}
  foreach placement $placements {
    foreach pin [get_pins -of_objects [get_nets $placement/clk]] {
      if {[get_property $pin direction] eq "input"} {
        lappend roots $pin
      }
    }
  }
  if {[llength $roots] < 4} {
    error "flat timing: found [llength $roots] clock root pins in the placements"
  }
  set_propagated_clock $roots
  set_assigned_delay -net -from [get_ports clk] -to $roots 0
  set_assigned_transition 0 $roots
  set_input_transition 0 [get_ports clk]

  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match [lindex $placements 0]/* [get_full_name $pin]]} {
      continue
    }
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {name time} $times {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "flat timing: no clocked register in [lindex $placements 0]"
  }
  set top_latency [sta::time_sta_ui [expr {$sum / $count}]]
  set_clock_latency $top_latency [get_clocks *]
}

# Annotation
# A driver whose net has no load (CTS dummy loads, unread input bits) has no
# wire in the SPEF and is listed apart. Every other unannotated driver fails.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set section ""
set unannotated {}
set unloaded {}
set partial {}
set found 0
foreach line [split [read [set file [open $out_dir/annotation.rpt]]] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number partly]} {
    set section [expr {$partly eq "" ? "full" : "partial"}]
    incr found
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "  *" $line]} {
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  if {$section ne "full"} {
    error "flat timing: unexpected line in the annotation report: $line"
  }
  if {[set pin [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: unannotated driver $name is neither a pin nor a port"
  }
  set others 0
  if {$net ne "" && $net ne "NULL"} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
close $file
if {$found != 2} {
  error "flat timing: the annotation report has no driver counts"
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "flat timing: no constrained path ($value)"
  }
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $out_dir/hold.rpt
report_clock_latency > $out_dir/latency.rpt

set figures [open $out_dir/figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "clocks $clocks"
puts $figures [format "top_ideal_latency_ps %.1f" $top_latency]
puts $figures [format "setup_wns_ps %.1f" $setup_wns]
puts $figures [format "setup_tns_ps %.1f" $setup_tns]
puts $figures [format "hold_wns_ps %.1f" $hold_wns]
puts $figures [format "hold_tns_ps %.1f" $hold_tns]
puts $figures "unannotated [expr {[llength $unannotated] + [llength $partial]}]"
puts $figures "unloaded_unannotated [llength $unloaded]"
close $figures
foreach {name list} [list unannotated [concat $unannotated $partial] unloaded $unloaded] {
  set listing [open $out_dir/$name.txt w]
  puts $listing [join $list "\n"]
  close $listing
}
puts [read [set file [open $out_dir/figures.txt]]]
close $file
