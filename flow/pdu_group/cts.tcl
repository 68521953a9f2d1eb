# pdu_group clock tree, timing repair at both corners, detailed placement

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/pdu_group/settings.tcl
source $flow_dir/pdu_group/reports.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/cts

read_kit_lefs
read_kit_liberty {slow fast}
read_db $out_dir/3_place.odb
read_sdc $sdc
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The platform's clock wire (51 ohm/um) is a narrow low layer. The tree is
# routed on M4 to M6, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins
# Left on clk, the SRAMs would get a macro tree of their own, clocked well
# ahead of the registers. They are taken off for the build and hung on the
# nearest leaf of the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
puts "SRAM clock pins: [llength $sram_clock_pins]"
foreach iterm $sram_clock_pins {
  $iterm disconnect
}

# clock tree
# LVT buffers only, so that the kit update's SLVT bans never reach the
# tree. BUFx12 drives the trunk across the partition, BUFx4 to BUFx8 the
# branches and leaves.
set start [clock seconds]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"

# SRAM clocks on the register tree
# An SRAM clock pin loads 25 fF, more than a whole leaf cluster of 20
# flops, so each pin gets a BUFx8 leaf of its own. Its input joins the net
# that feeds the nearest register leaf buffer, so the SRAM is clocked with
# the registers around it.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_buffers {}
foreach entry [clock_tree_nets] {
  lassign $entry net gated
  if {$gated} {
    continue
  }
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne {} && $registers > 0} {
    lappend leaf_buffers [list [$driver getInst] {*}[pin_center $driver]]
  }
}
puts "register tree: [llength $leaf_buffers] leaf buffers"

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach iterm $sram_clock_pins {
  lassign [pin_center $iterm] x y
  set best {}
  foreach leaf $leaf_buffers {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $buffer $distance]
    }
  }
  set feed [[[lindex $best 0] findITerm A] getNet]
  $iterm connect $feed
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [sta::find_pin [$iterm getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  puts "[$iterm getName]: clkbuf_sram_$index on [$feed getName], beside [[lindex $best 0] getName]"
  incr index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_tree $report.tree.rpt

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_timing_summary "before repair" $report.before.rpt

# timing repair at both corners
# Setup gets 20 ps of margin for the step to global route. Hold gets 10 ps
# of margin, because flat timing of the top reads hold
# inside the partition 4 to 6 ps worse than the partition alone. Every
# input port's minimum delay of -30 ps and the SRAMs' 50 ps hold need about
# 40 ps of delay per pin at the fast corner, so the LVT delay cells, which
# the platform's don't-use list bars, are freed for hold repair alone.
set start [clock seconds]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 20
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10

# The first pass takes HB4 for most pins. On the scan inputs HB4 costs over
# 100 ps at the slow corner, more than their setup slack, so the pass stops
# short there. A second pass with the small delay cells finishes them.
set_dont_use {HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
set_dont_use {HB*xp67_ASAP7_75t_L}
puts "repair_timing: [expr {[clock seconds] - $start}] s"

# detailed placement
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_timing_summary "after repair" $report.after.rpt
report_clock_tree $report.tree_final.rpt
report_cell_summary $report.summary.rpt
write_stage $out_dir/4_cts.odb
