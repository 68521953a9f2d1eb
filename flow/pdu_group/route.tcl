# pdu_group routing: global route and its judgement, detailed route, fill

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/pdu_group/settings.tcl
source $flow_dir/pdu_group/reports.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/route

read_kit_lefs
read_kit_liberty {slow fast}
read_db $out_dir/4_cts.odb
set_kit_rc
set_kit_dont_use

# The router finds clock nets through the SDC, whose port budgets count
# from the mean arrival, so the SDC is read once parasitics are estimated.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc

# global route
# M2 carries most pin access under the followpin straps and M3 the
# south-edge cluster pins, so they keep the most spare tracks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
set start [clock seconds]
global_route -guide_file $out_dir/route.guide -congestion_iterations 50 \
  -congestion_report_file $report.congestion.rpt -verbose
puts "global_route: [expr {[clock seconds] - $start}] s"

# timing at global route
estimate_parasitics -global_routing
set timing [report_timing_summary "global route" $report.grt.rpt]

# Repair at this stage only tops up a small miss. The flow-only scan paths
# (scan_en into the clock gates' SE pins, scan inputs through hold buffers)
# come out up to about 90 ps short here, because the clock tree stage sees
# the long nets of the scan_en buffer tree with placement parasitics. A miss
# beyond 100 ps means the clock tree stage is wrong, so the run stops. The nets are then routed
# again from scratch, because incremental global routing gave some rerouted
# nets slews near 1 ns and moved leaf clocks by 100 ps.
proc check_timing_at_route {timing setup_limit hold_limit} {
  set setup [lindex [dict get $timing slow] 0]
  set hold [tcl::mathfunc::min [lindex [dict get $timing slow] 2] [lindex [dict get $timing fast] 2]]
  if {$setup < $setup_limit || $hold < $hold_limit} {
    error "global route: setup $setup ps, hold $hold ps, limits $setup_limit and $hold_limit ps"
  }
  return [expr {$setup < 0.0 || $hold < 0.0}]
}

if {[check_timing_at_route $timing -100.0 -50.0]} {
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin 20
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 10
  set_dont_use {HB*xp67_ASAP7_75t_L}
  detailed_placement
  check_placement
  global_route -guide_file $out_dir/route.guide -congestion_iterations 50 -verbose
  estimate_parasitics -global_routing
  set timing [report_timing_summary "global route, repaired" $report.grt_repair.rpt]

  # The hold repair above sees new hold buffers without routes, so a scan
  # input path can come back 15 ps short at the fast corner after the full
  # route. The repair round on the routed database fixes hold on extracted
  # parasitics, so only a miss beyond 20 ps stops the run.
  check_timing_at_route $timing -10.0 -20.0
}

# design rules on the final global routes
# The repair above sees only the first routes, and the second full route
# left 35 pins over the slew limit. The few nets that this repair changes
# are routed incrementally, and the stage stops if any slew, capacitance or
# fanout miss remains, since detailed routing would only carry it into the
# layout. The slew margin is 30%, because extraction of the first routed
# layout read up to 56% more slew than this estimate on nets that detour
# around the header SRAMs. Hold is repaired again behind it, because one trial read a fast
# hold miss of 9.8 ps after the buffering.
# The rebuilt partition (row-end straps, M5 tracks moved) left one pin over
# the limit after a single round, the input of a buffer that the round had
# placed at the end of a detour, so the repair is repeated on the new
# routes, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 20
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 10 -setup_margin 10
  set_dont_use {HB*xp67_ASAP7_75t_L}
  detailed_placement
  check_placement
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  set timing [report_timing_summary "global route, design rules, round $round" $report.grt_rules.rpt]
  check_timing_at_route $timing -10.0 -5.0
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

# detailed route
set start [clock seconds]
detailed_route -output_drc $report.drc.rpt -verbose 1
puts "detailed_route: [expr {[clock seconds] - $start}] s"
set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report.drc.rpt]]]
puts "router violations: $violations"
if {$violations > 0} {
  write_stage $out_dir/5_route_violations.odb
  error "$violations router violations, see $report.drc.rpt"
}
write_stage $out_dir/5_2_route.odb

# fill
# Each threshold flavour has its own implant, so a gap is filled with the
# flavour of its neighbours, and every flavour in use needs fillers.
filler_placement [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
check_rows_filled

report_cell_summary $report.summary.rpt
write_stage $out_dir/5_route.odb
