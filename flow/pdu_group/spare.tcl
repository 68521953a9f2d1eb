# pdu_group spare cells on the kit update's final database, with their tie nets routed incrementally

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/pdu_group/settings.tcl
source $flow_dir/pdu_group/spare_settings.tcl
source $flow_dir/pdu_group/reports.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/spare.tcl

set_thread_count $spare_threads

set out_dir $::env(OUT_DIR)
set kit_dir $::env(KIT_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/spare

set corners {slow fast}
read_kit_lefs
read_eco_liberty $corners
read_db $::env(IN_DB)
set_estimation_rc $kit_dir/setRC.tcl
set_kit_dont_use
source $kit_dir/dont_use.tcl

# The filler comes out here and goes back into the sites that the spares
# leave free, so the snapshot holds every other cell.
remove_fillers
set old_cells [cell_snapshot]
set old_fixed [fixed_snapshot]

# routing state of the kit update's wiring
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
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

# tie nets
# The kit update's wires stay, and the router connects the new nets.
global_route -end_incremental -verbose
set markers [detailed_route_with_retry $report.drc.rpt]
if {$markers > 0} {
  write_stage $out_dir/5_3_eco_violations.odb
  error "$markers router violations, see $report.drc.rpt"
}

# fill
fill_rows
report_cell_summary $report.summary.rpt
check_fixed_unchanged $old_fixed
write_stage $out_dir/5_3_eco.odb

# after
judge_written "after spare cells, extracted, raised capacitance" $report $out_dir/5_3_eco.odb $out_dir/5_3_eco.spef \
  $kit_dir/rcx_patterns.rules $corners $sdc report_timing_summary
