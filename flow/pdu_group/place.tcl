# pdu_group placement: scan swap, global placement, stitching, repair, detailed placement

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/pdu_group/settings.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

# views and floorplan
read_kit_lefs
read_kit_liberty slow
read_db $out_dir/2_floorplan.odb
read_sdc_checked $::env(SDC)
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# scan swap
scan_swap scan_en
global_connect

# global placement
set start [clock seconds]
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density
puts "global placement: [expr {[clock seconds] - $start}] s"

# scan stitch
scan_stitch $chain_count
puts "scan chains: [scan_trace $chain_count]"
global_connect
check_constraints_clean
check_macros_legal
check_supplies_connected
write_stage $out_dir/3_1_gpl.odb
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "gpl"} {
  exit
}

# design repair
estimate_parasitics -placement
repair_design
report_design_area

# detailed placement
detailed_placement
optimize_mirroring
check_placement

# timing repair at the slow corner
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -repair_tns 100 -verbose
puts "repair_timing: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
set report $out_dir/reports/place
report_worst_slack -max > $report.setup.rpt
report_tns >> $report.setup.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $report.setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report.setup.rpt
report_worst_slack -min > $report.hold.rpt
report_tns -min >> $report.hold.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report.summary.rpt w]
puts $summary [format "cells %d\nslvt_cells %d (%.1f%%)\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.2f%%" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $cell_area $macro_area $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "scan_chains [scan_trace $chain_count]"
close $summary
foreach file {summary setup hold drv} {
  puts [exec head -30 $report.$file.rpt]
}

write_stage $out_dir/3_place.odb

# The picture needs the offscreen Qt platform in a batch session.
save_image -width 1600 $out_dir/3_place.png
