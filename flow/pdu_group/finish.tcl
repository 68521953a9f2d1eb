# pdu_group final views: database, DEF, netlist, GDS, timing on extracted parasitics, picture

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/pdu_group/reports.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/final

# Liberty of three corners
# The typical corner is read only for the clock slew, whose limit applies
# there. The shared library list knows SS and FF, so the TT files are named
# from the FF ones.
read_kit_lefs
define_corners slow fast typical
foreach corner {slow fast typical} {
  set files [kit_liberty_files [expr {$corner eq "slow" ? "slow" : "fast"}]]
  if {$corner eq "typical"} {
    set files [string map {_FF_ _TT_} $files]
  }
  foreach master $sram_masters {
    lappend files $lib_dir/$master.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $out_dir/5_3_eco.odb
global_connect

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_stage $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical_only [list TAPCELL_ASAP7_75t_L]
foreach vt {L SL R} {
  lappend physical_only FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# GDS
# The run-time .lyt names its LEFs relative to the DEF's folder, or the
# streamed GDS would lose its vias. The platform ships no GDS for either
# SRAM, so their cells stay empty (GDS_ALLOW_EMPTY).
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend lefs $lef_dir/$master.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $out_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $out_dir
set cell_gds [lmap vt {L SL R} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set gds_log $out_dir/logs/6_gds.log
file mkdir [file dirname $gds_log]
set start [clock seconds]
if {[catch {exec env GDS_ALLOW_EMPTY=fake.* klayout -zz \
      -rd design_name=pdu_group -rd in_def=$out_dir/6_final.def -rd in_files=$cell_gds \
      -rd seal_file= -rd out_file=$out_dir/6_final.gds -rd tech_file=$out_dir/klayout.lyt \
      -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py > $gds_log 2>@1} message]} {
  puts [exec tail -20 $gds_log]
  error "GDS stream failed: $message"
}
set log [open $gds_log]
set warnings [regexp -all -line {^\[WARNING\]} [read $log]]
close $log
puts "GDS: [expr {[clock seconds] - $start}] s, $warnings warnings"

# picture, without the supply grid, which would hide the signal wiring
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/6_final.png
puts "wrote $out_dir/6_final.png"

# timing on extracted parasitics
# Each corner reads the SPEF on its own, or the fast corner keeps the slow
# one's parasitics. The SDC follows the parasitics, because its port
# budgets count from the mean clock arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $out_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc
report_timing_summary "final, extracted" $report.timing.rpt
report_clock_tree $report.clock.rpt {slow fast typical}
report_cell_summary $report.summary.rpt
report_design_area
