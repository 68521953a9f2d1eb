# dupion_pdu kit update on the frozen final database: banned cells swapped, repair at the raised wire capacitance, every net routed again

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/dupion_pdu/settings.tcl
source $flow_dir/dupion_pdu/reports.tcl
source $flow_dir/common/eco.tcl

set out_dir $::env(OUT_DIR)
set kit_dir $::env(KIT_DIR)
set view_dir $::env(VIEW_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/kit_eco

# The views are the partition's after its own kit update.
set corners {slow fast typical}
read_kit_lefs
read_lef $view_dir/$partition_master.lef
set views {}
foreach corner $corners {
  dict set views $corner $view_dir/${partition_master}_$corner.lib
}
read_eco_liberty $corners $views
read_db $::env(IN_DB)

# parasitics of the frozen layout at the raised capacitance
set rules $kit_dir/rcx_patterns.rules
set spef $out_dir/6_final_kit.spef
extract_in_own_session [info script] $rules $spef

# The kit update's estimation RC replaces the platform's. It raises M1 to
# M7 only, and M8 and M9 keep the route stage's values.
set_estimation_rc $kit_dir/setRC.tcl {M8 8.4e-3 M9 8.9e-3}
set_kit_dont_use
source $kit_dir/dont_use.tcl
remove_fillers

# before
judge "frozen layout, raised capacitance" $report.before.rpt $spef $corners $sdc report_stage_timing

# partition clock arrival
# The partition's hold budget assumes that every partner is clocked at most
# 40 ps after its own registers.
set late_limit 40.0
set late [late_partition_clocks $partition_master $corners $late_limit $report.alignment_before.rpt]
if {[llength $late]} {
  puts "WARNING: partition clocks more than $late_limit ps late: $late"
}

# snapshot of placement and connectivity
set old_cells [cell_snapshot]
set old_pins [net_pin_snapshot]
set old_fixed [fixed_snapshot]

# banned cells
set banned [read_cell_list $kit_dir/banned_cells.txt]
puts "banned instances before the swap: [banned_instances $banned]"
swap_banned_cells $banned $report.swap.rpt
report_stage_timing "after the swap, extracted wires" $report.swap_timing.rpt

# repair
# As in the top's ECO round (eco.tcl)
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

set left [banned_instances $banned]
if {$left > 0} {
  error "$left banned instances after the swap and repair"
}
puts "ECO: [llength [changed_cells $old_cells]] cells new, resized or removed, [llength [changed_nets $old_pins]] nets changed, no banned instance left"

legalize_changed $old_cells
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt -verbose

# The ECO keeps the clock tree, so a late partition stops the stage before
# the detailed route.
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
# Markers left after the route stage's pass limit are reported, as after
# the route stage, and listed by the sign-off's routing check.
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
judge_written "after kit ECO, extracted, raised capacitance" $report $out_dir/5_3_eco.odb $out_dir/5_3_eco.spef \
  $rules $corners $sdc report_stage_timing
set late [late_partition_clocks $partition_master $corners $late_limit $report.alignment_after.rpt]
if {[llength $late]} {
  file rename -force $out_dir/5_3_eco.odb $out_dir/5_3_eco_clock.odb
  error "partition clocks more than $late_limit ps late after the kit ECO: $late, see $report.alignment_after.rpt"
}
