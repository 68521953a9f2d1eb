# dupion_pdu spare cells on the kit update's final database, against the spare partition's views

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/dupion_pdu/settings.tcl
source $flow_dir/dupion_pdu/spare_settings.tcl
source $flow_dir/dupion_pdu/reports.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/spare.tcl

set_thread_count $spare_threads

# The signal nets that a router report's markers name, as nets of the block.
# A source is a net or an instance; the supplies and the instances are left
# out. Any other line in a marker stops the stage.
proc marker_nets {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set names {}
  foreach line $lines {
    if {[string trim $line] eq "" || [regexp {^violation type: } $line] ||
        [regexp {^\s+bbox = \(} $line]} {
      continue
    }
    if {![regexp {^\s+srcs: (.*)$} $line -> sources]} {
      error "router report $path: unparsed line '$line'"
    }
    # Names keep their escapes (u_header\/stage2_clk), so the line is split
    # on blanks and not read as a Tcl list.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      } elseif {![regexp {^inst:} $source]} {
        error "router report $path: source '$source' is neither a net nor an instance"
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "router report $path names net $name, which is not in the block"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set out_dir $::env(OUT_DIR)
set kit_dir $::env(KIT_DIR)
set view_dir $::env(VIEW_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports $out_dir/logs
set report $out_dir/reports/spare

# sessions
# The router reads the design once a session (its "Reading design" message
# comes only at its first run), and it did not see wires taken off in the
# database later: in make-signoff-3 at fbecf73 a second round in the same
# session took the wires off 199 nets and ended with the same 296 markers,
# type, nets and place, as the first. Each round of detailed routing
# therefore runs in an OpenROAD session of its own on the database that the
# one before wrote. Session 0 places the spares; session N is routing round
# N, and the last round fills, writes and judges the stage's database.
set round [expr {[info exists ::env(SPARE_ROUND)] ? $::env(SPARE_ROUND) : 0}]
if {![string is integer -strict $round] || $round < 0 || $round > $spare_route_rounds} {
  error "SPARE_ROUND is '$round', not 0 to $spare_route_rounds"
}

set corners {slow fast typical}
read_kit_lefs
read_lef $view_dir/$partition_master.lef
set views {}
foreach corner $corners {
  dict set views $corner $view_dir/${partition_master}_$corner.lib
}
read_eco_liberty $corners $views
if {$round == 0} {
  read_db $::env(IN_DB)
} else {
  read_db $out_dir/5_3_round[expr {$round - 1}].odb
}

# As in the kit update, M8 and M9 keep the route stage's values.
set_estimation_rc $kit_dir/setRC.tcl {M8 8.4e-3 M9 8.9e-3}
set_kit_dont_use
source $kit_dir/dont_use.tcl

# routing state of the kit update's wiring
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.2

if {$round == 0} {
  foreach old [glob -nocomplain $out_dir/5_3_round*.odb $out_dir/5_3_eco*.odb $report.drc*.rpt] {
    file delete $old
  }
  remove_fillers
  set old_cells [cell_snapshot]
  set fixed [open $out_dir/5_3_fixed.txt w]
  puts $fixed [fixed_snapshot]
  close $fixed
  global_route -start_incremental

  # spare groups
  set logic [spare_logic_cells]
  set anchors [spare_anchors $logic $spare_pitch $spare_min_cells $spare_fill_reach]
  set groups [insert_spare_groups $anchors $spare_mix $spare_tie $spare_tie_loads]
  legalize_changed $old_cells
  check_only_spares_changed $old_cells
  # Supply pins first: global_connect skips do-not-touch cells.
  global_connect
  keep_spares $groups
  set area [report_spares $groups $report.cells.rpt]
  lassign [spare_reach $logic $groups] reach far_cell far_group
  puts [format "spares: %d groups, %d cells, %.1f um2; farthest logic cell %s, %.1f um from %s" \
    [dict size $groups] [llength [concat {*}[dict values $groups]]] $area $far_cell $reach $far_group]
  if {$reach > $spare_reach} {
    error [format "logic cell %s is %.1f um from the nearest spare group, over %.1f" $far_cell $reach $spare_reach]
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt -verbose
  write_stage $out_dir/5_3_round0.odb

  # routing rounds, each in a session of its own
  for {set next 1} {$next <= $spare_route_rounds} {incr next} {
    set ::env(SPARE_ROUND) $next
    puts "route round $next: [file tail $out_dir]/logs/5_3_round$next.log"
    exec openroad -exit -no_init -threads $spare_threads -log $out_dir/logs/5_3_round$next.log \
      [info script] >@ stdout 2>@ stderr
    if {[file exists $out_dir/5_3_eco.odb]} {
      break
    }
    if {![file exists $out_dir/5_3_round$next.odb]} {
      error "route round $next wrote neither 5_3_eco.odb nor 5_3_round$next.odb"
    }
  }
  if {![file exists $out_dir/5_3_eco.odb]} {
    error "no route round wrote 5_3_eco.odb"
  }
  exit
}

# tie nets
# The kit update's wires stay. A spare cell lands in sites that only filler
# held, and at the top a spare flop's M2 pins and obstructions can fall under
# kit-update M2 wires that pass over those sites. Such shorts stayed from
# pass to pass (296 markers from pass 6 to pass 64 in make-signoff-3), so
# the first round stops after a few passes. Each later round takes the wires
# off every signal net that the markers of the round before name, the
# spares' tie nets included, and routes them again in a new session: in
# make-signoff-3 at 2d13e5d the second round took 207 nets and left no
# marker. Markers left after the last round are reported, and the finishing
# script removes the supply stacks that they touch, as after the kit update.
global_route -start_incremental
global_route -end_incremental -allow_congestion
set options {}
if {$round == 1} {
  set options [list -droute_end_iter $spare_first_route_passes]
} else {
  set nets [marker_nets $report.drc.[expr {$round - 1}].rpt]
  puts "route round $round: wires removed from [destroy_wires $nets] of [llength $nets] nets named by round [expr {$round - 1}]'s markers"
}
set markers [detailed_route_with_retry $report.drc.rpt $options]
puts "route round $round: $markers router violations"
if {$markers > 0 && $round < $spare_route_rounds} {
  file copy -force $report.drc.rpt $report.drc.$round.rpt
  write_stage $out_dir/5_3_round$round.odb
  exit
}
if {$markers > 0} {
  puts "WARNING: $markers router violations left, see $report.drc.rpt"
}

# fill
fill_rows
report_cell_summary $report.summary.rpt
set fixed [open $out_dir/5_3_fixed.txt]
check_fixed_unchanged [read $fixed]
close $fixed
write_stage $out_dir/5_3_eco.odb

# after
judge_written "after spare cells, extracted, raised capacitance" $report $out_dir/5_3_eco.odb $out_dir/5_3_eco.spef \
  $kit_dir/rcx_patterns.rules $corners $sdc report_stage_timing
set late [late_partition_clocks $partition_master $corners 40.0 $report.alignment.rpt]
if {[llength $late]} {
  file rename -force $out_dir/5_3_eco.odb $out_dir/5_3_eco_clock.odb
  error "partition clocks more than 40 ps late after the spare stage: $late, see $report.alignment.rpt"
}
