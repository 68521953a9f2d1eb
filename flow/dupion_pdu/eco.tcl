# dupion_pdu repair round on the routed database: design rules, setup and hold on extracted parasitics

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/dupion_pdu/settings.tcl
source $flow_dir/dupion_pdu/reports.tcl
source $flow_dir/common/eco.tcl

set out_dir $::env(OUT_DIR)
set view_dir $::env(VIEW_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/eco

# The typical corner is read for the clock arrival report, which covers
# every corner.
set corners {slow fast typical}
read_kit_lefs
read_lef $view_dir/$partition_master.lef
set views {}
foreach corner $corners {
  dict set views $corner $view_dir/${partition_master}_$corner.lib
}
read_eco_liberty $corners $views
read_db $out_dir/5_route.odb

# parasitics of the routed layout
set rules $platform_dir/rcx_patterns.rules
set spef $out_dir/5_route.spef
extract_in_own_session [info script] $rules $spef

set_estimation_rc $platform_dir/setRC.tcl {M8 8.4e-3 M9 8.9e-3}
set_kit_dont_use
remove_fillers

# before
set before [judge "before ECO, extracted" $report.before.rpt $spef $corners $sdc report_stage_timing]

# partition clock arrival
# The partition's hold budget assumes that every partner is clocked at most
# 40 ps after its own registers. The ECO keeps the clock tree, so a late
# partition stops the stage before the detailed route, once the repair has
# reported what it would do.
set late_limit 40.0
set late [late_partition_clocks $partition_master $corners $late_limit $report.alignment_before.rpt]
if {[llength $late]} {
  puts "WARNING: partition clocks more than $late_limit ps late: $late"
}

# snapshot of placement and connectivity
set old_cells [cell_snapshot]
set old_pins [net_pin_snapshot]
set old_fixed [fixed_snapshot]

# repair
# The margins cover nets that the repair adds, which have no parasitics
# until the next extraction (EST-0027). As in the route stage, setup is
# repaired with scan_en held at 0, and hold with it free, for the shift
# paths. Hold repair gets the small delay cells only, as in the partition's
# ECO, where HB3 and HB4 on scan inputs cost more setup at the slow corner
# than the path had. The hold margin is the partition's 12 ps: the last
# build closed hold at +0.6 ps, and the kit update raises the wire
# capacitance of M1 to M7 by 10%.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.2
global_route -start_incremental

set start [clock seconds]
insert_far_end_buffers BUFx4_ASAP7_75t_L
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 12 -setup_margin 10
hold_topups HB1xp67_ASAP7_75t_L 2.0 50.0 slow
set_dont_use {HB*xp67_ASAP7_75t_L}
puts "repair: [expr {[clock seconds] - $start}] s"
report_stage_timing "after repair, extracted wires, new nets unwired" $report.repair.rpt

set changed_cells [changed_cells $old_cells]
set changed_nets [changed_nets $old_pins]
puts "ECO: [llength $changed_cells] cells new, resized or removed, [llength $changed_nets] nets changed"

if {[llength $changed_cells] == 0 && [llength $changed_nets] == 0} {
  # nothing edited
  puts "ECO: the repair edited nothing, so 5_route.odb goes on unchanged as 5_3_eco.odb"
  if {[llength $late]} {
    error "partition clocks more than $late_limit ps late: $late, see $report.alignment_before.rpt"
  }
  file copy -force $out_dir/5_route.odb $out_dir/5_3_eco.odb
  file copy -force $spef $out_dir/5_3_eco.spef
  file copy -force $report.before.rpt $report.after.rpt
  check_judgement $before $out_dir/5_3_eco.odb $report
  puts "wrote $out_dir/5_3_eco.odb"
  exit
}

# legalization and global routes of the changed nets
# The incremental global route of a database read back holds only the nets
# that it reroutes, so estimated parasitics after it would have no wire on
# any other net: the repair is judged on the extracted wires above.
legalize_changed $old_cells
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt -verbose

if {[llength $late]} {
  error "partition clocks more than $late_limit ps late: $late, see $report.alignment_before.rpt"
}
# ECO_STOP_BEFORE_ROUTE=1 ends a trial here with the legalized, unrouted
# database, which nothing downstream reads.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  write_stage $out_dir/5_3_eco_unrouted.odb
  exit
}

# every net is routed again from its guide
# The router's own check on a routed database read back finds markers where
# the route stage ended with fewer, so an incremental round reworks the
# whole layout (the partition's ECO found 204 where its route had none).
# Every signal and clock wire is removed, and the router routes the whole
# top from the global routes with the route stage's pass limit. Markers
# left do not stop the stage: they are listed by the sign-off's routing
# check, as after the route stage.
set all_nets [routed_nets]
puts "full detailed route: wires removed from [destroy_wires $all_nets] of [llength $all_nets] nets"
# The route stage stops after $route_passes passes, and route-5 ended there
# with 6 markers while the count was still falling (12, 7, 6 in its last
# three passes, 16 s each). This route is the level's last, so the router
# gets twice the passes, and it stops by itself at 0.
set markers [detailed_route_with_retry $report.drc.rpt [list -droute_end_iter [expr {2 * $route_passes}]]]
if {$markers > 0} {
  puts "WARNING: $markers router violations left, see $report.drc.rpt"
}

# fill
fill_rows
report_cell_summary $report.summary.rpt
check_fixed_unchanged $old_fixed
write_stage $out_dir/5_3_eco.odb

# after
judge_written "after ECO, extracted" $report $out_dir/5_3_eco.odb $out_dir/5_3_eco.spef \
  $rules $corners $sdc report_stage_timing
set late [late_partition_clocks $partition_master $corners $late_limit $report.alignment_after.rpt]
if {[llength $late]} {
  file rename -force $out_dir/5_3_eco.odb $out_dir/5_3_eco_clock.odb
  error "partition clocks more than $late_limit ps late after ECO: $late, see $report.alignment_after.rpt"
}
