# dupion_pdu placement, from the floorplan to a repaired, legal database

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/dupion_pdu/settings.tcl

set out_dir $::env(OUT_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $out_dir/reports

read_kit_lefs
read_lef $view_dir/$partition_master.lef
read_kit_liberty slow
read_liberty -corner slow $view_dir/${partition_master}_slow.lib
read_db $out_dir/2_floorplan.odb
read_sdc $::env(SDC)
set_kit_rc
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance
}
set_kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# scan swap
scan_swap scan_en
global_connect

# Flops whose D comes straight from a reset pin are the synchronizers' first
# stages, which never end a chain. They are found before the pins get buffers.
set first_stages {}
foreach port {rst_n axi_rst_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend first_stages [[$iterm getInst] getName]
    }
  }
}
if {[llength $first_stages] != 2} {
  error "expected two synchronizer first stages, found: $first_stages"
}

# Flops by clock domain, following the clock net back through clock gates
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match ICG* [[$driver getMaster] getName]]} {
      error "clock net [$net getName] reaches no clock port"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
puts "scan flops: [dict get [dict map {name flops} $domains {llength $flops}]]"

# port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# port buffer bands
# Cluster port buffers are fenced into the band between their partition and
# the die edge, which holds nothing else. The fences are set after global
# placement, because it counts every tap of the design as fixed area in each
# region (1,915 um2 in a band of 1,477) and diverges. Legalization and the
# later stages keep to them.
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the fuse keep-out as the only placement blockage"
}
set keep_x0 [[[lindex $blockages 0] getBBox] xMin]
set core [$block getCoreArea]
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Partitions by quadrant of the die, and the band that each one's cluster
# ports feed
set die [$block getDieArea]
set band_of [dict create]
foreach inst $partitions {
  lassign [box_of $inst] x0 y0 x1 y1
  set quadrant [expr {$y0 + $y1 > [$die yMin] + [$die yMax] ? "N" : "S"}][expr {$x0 + $x1 > [$die xMin] + [$die xMax] ? "E" : "W"}]
  dict set box_in $quadrant [list $x0 $y0 $x1 $y1]
  dict set band_of [$inst getName] [dict get {NW north NE north SW south SE escape} $quadrant]
}
lassign [dict get $box_in NW] p0_x0 p0_y0 p0_x1 p0_y1
lassign [dict get $box_in SW] p2_x0 p2_y0 p2_x1 p2_y1
lassign [dict get $box_in SE] p3_x0 p3_y0 p3_x1 p3_y1

# The bands stop at the partitions' halo, where their rows end.
set halo [expr {round($macro_halo * $dbu)}]
set bands [dict create \
  north [list [$core xMin] [expr {$p0_y1 + $halo}] [$core xMax] [$core yMax]] \
  south [list [$core xMin] [$core yMin] $p2_x1 [expr {$p2_y0 - $halo}]] \
  escape [list $p3_x0 [$core yMin] $keep_x0 [expr {$p3_y0 - $halo}]]]

# global placement
# The escape band under P3 is almost empty while the spine is spread, so at
# the spine's density the placer filled it with hub logic, which the band's
# fence then evicted and legalization could not place (DPL-0036, 15 cells).
# The band is blocked above the die edge's port-buffer strip for the
# placement only.
lassign [dict get $bands escape] escape_x0 escape_y0 escape_x1 escape_y1
set escape_blockage [odb::dbBlockage_create $block $escape_x0 [expr {$escape_y0 + round($cluster_band * $dbu)}] $escape_x1 $escape_y1]
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
puts "global placement: [expr {[clock seconds] - $start}] s"
odb::dbBlockage_destroy $escape_blockage

set regions [dict create]
dict for {name box} $bands {
  set region [odb::dbRegion_create $block ${name}_band]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  dict set regions $name [odb::dbGroup_create $region ${name}_band]
}
set fenced [dict create north 0 south 0 escape 0]
set port_buffers [dict create north {} south {} escape {}]
foreach bterm [$block getBTerms] {
  if {![regexp {^(cw|cr)_} [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "[$bterm getName] has no port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set partition {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $partition_master} {
        set partition [[$other getInst] getName]
      }
    }
  }
  set band [dict get $band_of $partition]
  [dict get $regions $band] addInst $buffer
  dict incr fenced $band
  set port_box [$bterm getBBox]
  dict lappend port_buffers $band [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] $buffer]
}
puts "fenced port buffers: $fenced"

# Cluster port buffers straight across from their ports
# Global placement spread each band's buffers evenly along it, up to 12 um
# from their ports, and their wires then ran along the band. At P1's west
# end, where the band meets the P0-P1 channel, that left 138 global-route
# overflows (grt-2). Each buffer now sits at its port's x, in the free row
# nearest the die edge, and is fixed, so its wires cross the band straight.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc rows_in {box edge} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {$middle > $y0 && $middle < $y1 && [$row_box xMax] > $x0 && [$row_box xMin] < $x1} {
      lappend found [list [$row_box yMin] $row]
    }
  }
  set order [expr {$edge eq "north" ? "-decreasing" : "-increasing"}]
  return [lmap pair [lsort -integer -index 0 $order $found] {lindex $pair 1}]
}
proc mark_sites {occupied row x0 x1} {
  upvar $occupied sites
  global site_width
  set origin [lindex [$row getOrigin] 0]
  for {set site [expr {($x0 - $origin) / $site_width}]} {$site * $site_width + $origin < $x1} {incr site} {
    dict set sites [$row getName] $site 1
  }
}
set max_shift 40
dict for {band entries} $port_buffers {
  set rows [rows_in [dict get $bands $band] [expr {$band eq "north" ? "north" : "south"}]]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        mark_sites occupied $row [$box xMin] [$box xMax]
      }
    }
  }
  set worst_shift 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry port_x buffer
    set width [[$buffer getMaster] getWidth]
    set sites [expr {($width + $site_width - 1) / $site_width}]
    set placed 0
    for {set step 0} {$step <= 2 * $max_shift && !$placed} {incr step} {
      set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
      foreach row $rows {
        set origin [lindex [$row getOrigin] 0]
        set row_box [$row getBBox]
        set first [expr {int(round(double($port_x - $width / 2 - $origin) / $site_width)) + $shift}]
        set x [expr {$origin + $first * $site_width}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set free 1
        for {set site $first} {$site < $first + $sites} {incr site} {
          if {[dict exists $occupied [$row getName] $site]} {
            set free 0
            break
          }
        }
        if {$free} {
          $buffer setOrient [$row getOrient]
          $buffer setLocation $x [$row_box yMin]
          $buffer setPlacementStatus FIRM
          mark_sites occupied $row $x [expr {$x + $width}]
          set worst_shift [expr {max($worst_shift, abs($shift))}]
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "no free site within $max_shift sites of [$buffer getName]'s port in the $band band"
    }
  }
  puts [format "%s band: %d port buffers across from their ports, worst shift %d sites" $band [llength $entries] $worst_shift]
}
set_dont_touch [get_cells -quiet [lmap entry [concat {*}[dict values $port_buffers]] {[lindex $entry 1] getName}]]

# header bus tree
# Each hb_ bit fans out to the same pin of all four partitions, two above
# and two below the spine's hub, from one driver or from two that synthesis
# split. Driving both pairs over 100 um of wire, 101 of those drivers missed
# the 320 ps slew limit at SS once routed (finish-1). Where a net reaches
# both the west pair (P0 over P2) and the east pair (P1 over P3), each
# pair's pins get a buffer of their own, on the line between them, so no
# branch is longer than the distance between a pair's pins.
set hub_pins [dict create]
foreach inst $partitions {
  lassign [box_of $inst] x0 y0 x1 y1
  set side [expr {$x0 + $x1 < [$die xMin] + [$die xMax] ? "west" : "east"}]
  foreach iterm [$inst getITerms] {
    if {![string match hb_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    set pins [expr {[dict exists $hub_pins $net_name $side] ? [dict get $hub_pins $net_name $side] : {}}]
    dict set hub_pins $net_name $side [concat $pins [list $iterm]]
  }
}
set tree_buffers 0
set index 0
dict for {net_name sides} $hub_pins {
  if {[dict size $sides] < 2} {
    continue
  }
  dict for {side pins} $sides {
    set xs {}
    set ys {}
    foreach iterm $pins {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # Buffers of neighbouring bits are staggered over the middle half of a
    # pair's span, so that the hub's rows are not packed along one line.
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set y [expr {$low + ($high - $low) * (0.25 + 0.5 * ($index % 8) / 7.0)}]
    set x [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}]
    insert_buffer -buffer_cell $hub_tree_buffer \
      -load_pins [lmap iterm $pins {sta::find_pin [$iterm getName]}] \
      -location [list [um $x] [um $y]] -buffer_name hb_tree_${side}_$index -net_name hb_tree_${side}_net_$index
    incr tree_buffers
  }
  incr index
}
puts "header bus tree: $tree_buffers buffers on $index nets"

# scan stitch
# The top's core-domain flops fill chains 32 to 38 and the AXI-domain flops
# chain 39, each chain a strip snaking north and south.
proc stitch_chains {flops first count avoid_last} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set flops [lmap pair [lsort -integer -index 0 [lmap flop $flops {list [lindex [scan_location $flop] 0] $flop}]] {lindex $pair 1}]
  set total [llength $flops]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set end [expr {($index + 1) * $total / $count}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [scan_snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [scan_snake [lrange $strip $half end] $band 0]]
    if {[lsearch -exact $avoid_last [[lindex $order end] getName]] >= 0} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      scan_reconnect [$flop findITerm SI] $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    scan_free_output $out_net
    set tail [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    lassign [scan_location $tail] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [$tail getName]"
    set start $end
  }
}
stitch_chains [dict get $domains clk] $first_chain [expr {$chain_count - 1}] $first_stages
stitch_chains [dict get $domains axi_clk] [expr {$first_chain + $chain_count - 1}] 1 $first_stages
global_connect

# Follow every top chain from its scan_in through SI and QN to its scan_out.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {$net ne $out_net} {
    set next [scan_next $net $out_net]
    if {[llength $next] != 1} {
      error "chain $chain forks or breaks after [llength $flops] flops at [$net getName]"
    }
    if {$next eq $out_net} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}
set chain_lengths {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  set flops [trace_chain $chain]
  if {[lsearch -exact $first_stages [[lindex $flops end] getName]] >= 0} {
    error "chain $chain ends on a synchronizer first stage"
  }
  lappend chain_lengths [llength $flops]
}
puts "top scan chains: $chain_lengths"
write_stage $out_dir/3_1_gpl.odb

# design repair
estimate_parasitics -placement
repair_design
report_design_area

# detailed placement
detailed_placement
optimize_mirroring
check_placement

# timing repair at the slow corner
# Both sign-off modes hold scan_en by case analysis, so setup is repaired
# with it held too. Left free, the repair only shortens the scan enable tree
# (the flow SDC gives scan_en the same 588 ps as each partition does) and
# strips the buffers that keep its slew legal.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set start [clock seconds]
repair_timing -setup -repair_tns 100 -max_passes 4 -verbose
puts "repair_timing: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
set report $out_dir/reports/place
set setup [open $report.setup.rpt w]
puts $setup "scan_en held at 0, as in both sign-off modes"
close $setup
report_worst_slack -max >> $report.setup.rpt
report_tns >> $report.setup.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $report.setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report.setup.rpt
unset_case_analysis [get_ports scan_en]
set setup [open $report.setup.rpt a]
puts $setup "\nscan_en free, as in the flow SDC"
close $setup
report_worst_slack -max >> $report.setup.rpt
report_tns >> $report.setup.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $report.setup.rpt
report_worst_slack -min > $report.hold.rpt
report_tns -min >> $report.hold.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

# Utilization of the logic region (everything placeable outside the bands)
# and of each band on its own. Macros count in the region that holds them.
proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set w [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set h [expr {min($by1, $y1) - max($by0, $y0)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}
set area [dict create logic 0.0 north 0.0 south 0.0 escape 0.0]
set used [dict create logic 0.0 north 0.0 south 0.0 escape 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rest [expr {double([$box dx]) * [$box dy]}]
  dict for {name band} $bands {
    set part [overlap $band [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set area $name [expr {[dict get $area $name] + $part}]
    set rest [expr {$rest - $part}]
  }
  dict set area logic [expr {[dict get $area logic] + $rest}]
}
set cells 0
set slvt 0
set by_kind [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [scan_location $inst] x y
  set where logic
  dict for {name band} $bands {
    if {[overlap $band $x $y [expr {$x + 1}] [expr {$y + 1}]] > 0} {
      set where $name
    }
  }
  if {[$master isBlock]} {
    dict set area $where [expr {[dict get $area $where] + $cell_area}]
  }
  dict set used $where [expr {[dict get $used $where] + $cell_area}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $report.summary.rpt w]
puts $summary [format "cells %d\nslvt_cells %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
foreach name {logic north south escape} {
  puts $summary [format "%-7s area_um2 %10.1f used_um2 %9.1f utilization %5.1f%%" $name \
    [expr {[dict get $area $name] / $dbu / $dbu}] [expr {[dict get $used $name] / $dbu / $dbu}] \
    [expr {100.0 * [dict get $used $name] / [dict get $area $name]}]]
}
puts $summary "top_scan_chains $chain_lengths"
puts $summary "fenced_port_buffers $fenced"
set strays 0
dict for {name group} $regions {
  foreach inst [$group getInsts] {
    lassign [scan_location $inst] x y
    if {[overlap [dict get $bands $name] $x $y [expr {$x + 1}] [expr {$y + 1}]] == 0} {
      incr strays
    }
  }
}
puts $summary "port_buffers_outside_band $strays"
close $summary
foreach file {summary setup hold drv} {
  puts [exec head -30 $report.$file.rpt]
}

write_stage $out_dir/3_place.odb

# The picture needs the offscreen Qt platform in a batch session.
save_image -width 1600 -display_option {Layers/* false} $out_dir/3_place.png
