# dupion_pdu final views: database, DEF, netlist, GDS with the partition's merged, timing on extracted parasitics, picture

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/dupion_pdu/settings.tcl
source $flow_dir/dupion_pdu/reports.tcl

set out_dir $::env(OUT_DIR)
set view_dir $::env(VIEW_DIR)
set sdc $::env(SDC)
set partition_gds [file normalize $out_dir/../pdu_group/6_final.gds]
file mkdir $out_dir/reports
set report $out_dir/reports/final

# Liberty of three corners
# The typical corner is read only for the clock slew, whose limit applies
# there. The shared library list knows SS and FF, so the TT files are named
# from the FF ones.
read_kit_lefs
read_lef $view_dir/$partition_master.lef
define_corners slow fast typical
foreach corner {slow fast typical} {
  set files [kit_liberty_files [expr {$corner eq "slow" ? "slow" : "fast"}]]
  if {$corner eq "typical"} {
    set files [string map {_FF_ _TT_} $files]
  }
  foreach master $sram_masters {
    lappend files $lib_dir/$master.lib
  }
  lappend files $view_dir/${partition_master}_$corner.lib
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $out_dir/5_3_eco.odb

# supply connection
# global_connect skips don't-touch instances (ODB-0383), and the cluster
# port buffers are don't-touch from placement on, so 8,576 of them reached
# the route stage with no supply net. Nothing is repaired from here on, so
# every mark is cleared before the connection.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net after global_connect"
}

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_stage $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] $out_dir/6_final.v

# GDS
# The run-time .lyt names its LEFs relative to the DEF's folder, or the
# streamed GDS would lose its vias. The partition's abstract is replaced by
# its own GDS. The platform ships no GDS for the register files, so their
# cells stay empty (GDS_ALLOW_EMPTY).
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend lefs $lef_dir/$master.lef
}
lappend lefs $view_dir/$partition_master.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $out_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $out_dir
file copy -force $platform_dir/KLayout/asap7.lyp $out_dir/klayout.lyp
set file [open $out_dir/klayout.lyt]
set tech [read $file]
close $file
set file [open $out_dir/klayout.lyt w]
puts -nonewline $file [string map {asap7.lyp klayout.lyp} $tech]
close $file
if {![file exists $partition_gds]} {
  error "no partition GDS at $partition_gds"
}
# The partition's own via cells are renamed before the merge. Its
# VIA_VIA45_1_2_58_58 has the name of one of the top's with other M4
# shapes, and the merge joined the two, so that the partition in the top's
# GDS differed from its own GDS and the sign-off's LVS stopped.
set partition_copy $out_dir/pdu_group_cells.gds
set rename [open $out_dir/pdu_group_cells.py w]
puts $rename "import klayout.db as db
layout = db.Layout()
layout.read('$partition_gds')
for cell in layout.each_cell():
    if cell.name != '$partition_master' and '_ASAP7_75t_' not in cell.name and not cell.name.startswith('fake'):
        cell.name = '${partition_master}_' + cell.name
layout.write('$partition_copy')"
close $rename
exec klayout -zz -r $out_dir/pdu_group_cells.py >@stdout 2>@1
set gds_files [lmap vt {L SL R} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
lappend gds_files $partition_copy
set gds_log $out_dir/logs/6_gds.log
file mkdir [file dirname $gds_log]
set start [clock seconds]
if {[catch {exec env GDS_ALLOW_EMPTY=fake.* klayout -zz \
      -rd design_name=dupion_pdu -rd in_def=$out_dir/6_final.def -rd in_files=[join $gds_files] \
      -rd seal_file= -rd out_file=$out_dir/6_final.gds -rd tech_file=$out_dir/klayout.lyt \
      -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py > $gds_log 2>@1} message]} {
  puts [exec tail -20 $gds_log]
  error "GDS stream failed: $message"
}
puts "GDS: [expr {[clock seconds] - $start}] s, [exec grep -c {^\[WARNING\]} $gds_log] warnings"

# picture
save_image -width 1600 $out_dir/6_final.png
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
report_stage_timing "final, extracted" $report.timing.rpt
report_clock_tree $report.clock.rpt {slow fast typical}
report_clock_alignment $report.alignment.rpt {slow fast typical}
report_cell_summary $report.summary.rpt
report_design_area
