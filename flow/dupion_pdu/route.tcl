# dupion_pdu routing: global route and its judgement, detailed route, fill

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/dupion_pdu/settings.tcl
source $flow_dir/dupion_pdu/reports.tcl

set out_dir $::env(OUT_DIR)
set view_dir $::env(VIEW_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/route

read_kit_lefs
read_lef $view_dir/$partition_master.lef
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $view_dir/${partition_master}_$corner.lib
}
# START_AT=drt takes up a run from its 5_1_grt.odb.
set resume [expr {[info exists ::env(START_AT)] && $::env(START_AT) eq "drt"}]
read_db [expr {$resume ? "$out_dir/5_1_grt.odb" : "$out_dir/4_cts.odb"}]
set_kit_rc
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance
}
set_kit_dont_use

# The port budgets count from the mean arrival, so the SDC is read once
# parasitics are estimated.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc

# Signals use M2 to M7 and the tree M4 to M7. M8 and M9 carry only the
# grid, and the fuse keep-out is obstructed on M1 to M7 by the floorplan.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

if {!$resume} {
# global route
# With 0.2 on M4 to M7, 57 gcell edges overflowed, all horizontal and all
# at the hub, where the header bus turns towards the four partitions. With
# 0.05 on M4 and M6 the global route was clean, but detailed routing then
# found 24,303 markers in its first pass, 2,400 of the 5,561 left after the
# next one in the hub. The hub is now spread by placement. A trial with 0.15
# on M4 and M6 over the spread hub ended its 50 extra iterations with 2,153
# overflows, so M4 and M6 keep 0.05.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.2
# That trial's overflows were all at the top of the channel
# between P0 and P1 (x 180 to 220 um, y 280 to 320 um), where the spread hub
# logic climbs the channel and meets the pins of P1's cluster 15. Those 50
# iterations took an hour. Global routing now stops after 20 and goes on with
# any overflow that is left, which the congestion report lists, and detailed
# routing resolves it or reports it.
set start [clock seconds]
global_route -guide_file $out_dir/route.guide -congestion_iterations 20 \
  -congestion_report_file $report.congestion.rpt -allow_congestion -verbose
puts "global_route: [expr {[clock seconds] - $start}] s"

# timing at global route
estimate_parasitics -global_routing
set timing [report_stage_timing "global route" $report.grt.rpt]
report_clock_tree $report.grt_tree.rpt
report_clock_alignment $report.grt_alignment.rpt

# Repair here only tops up a small miss. A larger one means that the clock
# tree stage is wrong, and the run stops. The tagger's write-back into the
# sequence table (read, bypass, increment, wdata_in in one cycle) is the
# worst setup path. It read -29 ps after the tree and -61 ps here, so the
# limit for repair is 100 ps.
proc check_timing_at_route {timing setup_limit hold_limit} {
  set setup [tcl::mathfunc::min [lindex [dict get $timing slow] 0] [lindex [dict get $timing fast] 0]]
  set hold [tcl::mathfunc::min [lindex [dict get $timing slow] 2] [lindex [dict get $timing fast] 2]]
  if {$setup < $setup_limit || $hold < $hold_limit} {
    error "global route: setup $setup ps, hold $hold ps, limits $setup_limit and $hold_limit ps"
  }
  return [expr {$setup < 0.0 || $hold < 0.0}]
}

if {[check_timing_at_route $timing -100.0 -50.0]} {
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100 -setup_margin 20
  unset_case_analysis [get_ports scan_en]
  unset_dont_use {HB*xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 12 -setup_margin 10
  set_dont_use {HB*xp67_ASAP7_75t_L}
  detailed_placement
  check_placement
  # Without a report file of its own this call wrote its congestion report
  # to a file with a control character for a name in the working folder.
  global_route -guide_file $out_dir/route.guide -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $report.congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  set timing [report_stage_timing "global route, repaired" $report.grt_repair.rpt]
  check_timing_at_route $timing -30.0 -5.0
}

# design rules on the final global routes
# The header bus drivers were the top's 101 slew misses at SS on the routed
# layout (finish-1), with no repair after global route unless timing
# failed. Slew and capacitance are repaired on the global routes with the
# partition's margins (30% and 20%, for the detours that extraction shows),
# and hold behind them with the 12 ps margin that the kit update's 10% more
# capacitance needs, up to three rounds on the new routes.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 20
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 12 -setup_margin 10
  set_dont_use {HB*xp67_ASAP7_75t_L}
  detailed_placement
  check_placement
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  set timing [report_stage_timing "global route, design rules, round $round" $report.grt_rules.rpt]
  check_timing_at_route $timing -30.0 -5.0
  set rules [list slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts "global route, round $round: design rule violations $rules"
  if {[tcl::mathop::+ {*}[dict values $rules]] == 0} {
    break
  }
}
if {[tcl::mathop::+ {*}[dict values $rules]] > 0} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.grt_rules.rpt
  error "global route: design rule violations remain ($rules), see $report.grt_rules.rpt"
}

# antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# that changes.
set antenna_nets [check_antennas -report_file $report.antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules, see $report.antenna.rpt"
}
global_connect
write_stage $out_dir/5_1_grt.odb
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "grt"} {
  exit
}
}

# detailed route
set start [clock seconds]
detailed_route -output_drc $report.drc.rpt -verbose 1 -droute_end_iter $route_passes
puts "detailed_route: [expr {[clock seconds] - $start}] s"
set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report.drc.rpt]]]
puts "router violations: $violations"
# Markers left after the router's last pass do not stop the stage, so the
# top is finished and signed off with them, and sign-off's routing check
# lists them.
if {$violations > 0} {
  puts "WARNING: $violations router violations left, see $report.drc.rpt"
}

# The routed database is saved before fill, since the first build lost 133
# minutes of routing when fill stopped on an SLVT row (DPL-0050).
write_stage $out_dir/5_2_route.odb

# fill
# Each filler takes the threshold flavour of its neighbours, and the top
# uses SLVT and RVT cells as well as LVT, so every flavour needs fillers.
filler_placement [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
check_rows_filled

report_cell_summary $report.summary.rpt
write_stage $out_dir/5_route.odb
