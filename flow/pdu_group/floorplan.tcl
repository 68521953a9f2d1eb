# pdu_group floorplan: outline, rows, macros, taps, grid, pins

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/pdu_group/settings.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

# views and netlist
read_kit_lefs
read_kit_liberty slow
read_verilog $::env(NETLIST)
link_design pdu_group
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
set std_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Taps go in every row at twice the tap distance, staggered, plus an endcap
# at each end, so their area follows the core's height and width.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set row_height 0.27
set core_w 0.0
set core_h 0.0
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set rows [expr {$core_h / $row_height}]
  set tap_total [expr {$rows * (2 + $core_w / (2.0 * $tap_distance)) * $tap_area}]
  set cell_total [expr {($std_area + $scan_growth) * (1 + $placement_growth) + $tap_total}]
  set core_area [expr {($cell_total + $macro_area) / $target_utilization}]
  set core_h [expr {sqrt($core_area / $aspect_ratio)}]
  set core_w [expr {$core_h * $aspect_ratio}]
}
set core_h [expr {round($core_h / 0.54) * 0.54}]
set core_w [expr {round($core_w / 0.432) * 0.432}]
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]

set report [open $out_dir/reports/outline.rpt w]
foreach {name value} [list \
    std_cell_area_um2 $std_area scan_growth_um2 $scan_growth tap_area_um2 $tap_total \
    placement_growth $placement_growth macro_area_um2 $macro_area \
    cell_and_macro_area_um2 [expr {$cell_total + $macro_area}] \
    target_utilization $target_utilization core_area_um2 $core_area \
    core_width_um $core_w core_height_um $core_h die_width_um $die_w die_height_um $die_h \
    expected_utilization [expr {($cell_total + $macro_area) / ($core_w * $core_h)}]] {
  puts $report [format "%-26s %10.3f" $name $value]
}
close $report
puts [exec cat $out_dir/reports/outline.rpt]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
make_kit_tracks

# port groups
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
      lappend bits [list $bit $name]
    }
  }
  if {$bits eq {}} {
    error "no port $bus"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc bus_slice {bus part parts} {
  set bits [bus_bits $bus]
  set width [expr {[llength $bits] / $parts}]
  return [lrange $bits [expr {$part * $width}] [expr {($part + 1) * $width - 1}]]
}

# Cluster pins run from the hub end (east) towards the far end, grouped per
# cluster in writer-bank order, and leave the far end free.
set cluster_pins {}
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  foreach bus {cw_valid cw_addr cw_data cr_valid cr_thread} {
    lappend cluster_pins {*}[bus_slice $bus $cluster $cluster_count]
  }
}
set cluster_pins [lreverse $cluster_pins]
set hub_pins {}
foreach bus {done_cluster done_valid rel_error rel_thread rel_valid reclaim \
             hb_valid hb_cluster hb_thread hb_meta hb_header} {
  lappend hub_pins {*}[lreverse [bus_bits $bus]]
}

# macros
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_w [expr {round(0.054 * $dbu)}]
set row_h [expr {round(0.27 * $dbu)}]

# Macro pins are M4 bars at the M4 pitch, so a macro must also sit on the
# M4 track grid. Only every eighth row does.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
proc m4_pin_phase {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  error "[$master getName] has no M4 signal pin"
}
proc macro_y_below {top master} {
  global core_y0 row_h m4_origin m4_step
  set phase [m4_pin_phase $master]
  set rows [expr {($top - [$master getHeight] - $core_y0) / $row_h}]
  while {$rows >= 0} {
    set y [expr {$core_y0 + $rows * $row_h}]
    if {($y + $phase - $m4_origin) % $m4_step == 0} {
      return $y
    }
    incr rows -1
  }
  error "no macro row for [$master getName] below [expr {$top / 1000.0}] um"
}

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-48s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# Instance names sort by bank, then by half (bytes 0-31 before 32-63), and
# the metadata pair by word (bits 63:0 first).
set headers [instances_of fakeram7_64x256 4]
set metadata [instances_of fakeregfile_128x64 2]
set header_master [[lindex $headers 0] getMaster]
set meta_master [[lindex $metadata 0] getMaster]
set header_w [$header_master getWidth]
set meta_w [$meta_master getWidth]

# The metadata pair sits at the inner edge. The header row sits a strip
# lower, so that the hub's wires reach the writer channels under the
# metadata pair on M2 and M4 too.
set meta_y [macro_y_below $core_y1 $meta_master]
set header_y [macro_y_below [expr {$meta_y - round($hub_strip * $dbu)}] $header_master]

# Each bank's pair faces its writer channel: MY puts the pins on the east
# side. The two banks sit back to back in the middle, the outer macros
# flush with the core edges, so no short rows remain beside them.
set channel [expr {($core_x1 - $core_x0 - 4 * $header_w) / 2}]
set min_channel [expr {round((14.0 + 2 * $macro_halo) * $dbu)}]
if {$channel < $min_channel} {
  error "writer channel [expr {$channel / 1000.0}] um is under [expr {$min_channel / 1000.0}] um"
}
proc on_site {x} {
  global core_x0 site_w
  return [expr {$core_x0 + (($x - $core_x0) / $site_w) * $site_w}]
}
set x0 $core_x0
set x1 [on_site [expr {$x0 + $header_w + $channel}]]
set x2 [expr {$x1 + $header_w + $site_w - 1}]
set x2 [on_site $x2]
set x3 [on_site [expr {$core_x1 - $header_w}]]
set report [open $out_dir/reports/macros.rpt w]
foreach inst $headers x [list $x0 $x1 $x2 $x3] orient {MY R0 MY R0} {
  place_fixed $inst $x $header_y $orient
}

# The metadata pair face each other across a channel of their own, just
# west of the rows under the hub pins, which hold the hb_ register.
set hub_width [expr {round([llength $hub_pins] * $pin_step * $dbu)}]
set meta_x1 [on_site [expr {$core_x1 - $hub_width - $meta_w}]]
set meta_x0 [on_site [expr {$meta_x1 - round($meta_channel * $dbu) - $meta_w}]]
foreach inst $metadata x [list $meta_x0 $meta_x1] orient {MY R0} {
  place_fixed $inst $x $meta_y $orient
}
foreach inst [concat $headers $metadata] {
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $report

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Rows beside a macro end at its halo, and the core strap there can fall in
# the halo, short of the rails. Such a row end was then fed from the next
# strap inside, up to a pitch away, through its M1/M2 rails alone, and that
# gave the partition's worst IR drop (the SRAM clock buffers at the east end
# of the metadata register file). Each row end beside a halo gets a strap
# pair of its own just inside it.
set strap_pair 0.312
set pair_clearance 0.2
set rail_end_margin 0.1
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $core_x0} {
    lappend row_ends [list [expr {([$box xMin] - $core_x0) / double($dbu)}] 1]
  }
  if {[$box xMax] < $core_x1} {
    lappend row_ends [list [expr {([$box xMax] - $core_x0) / double($dbu)}] -1]
  }
}
set end_straps {}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end edge inward
  set centre [expr {$edge + $inward * ($rail_end_margin + $strap_pair / 2)}]

  # A core pair that overlaps the wanted place and lies inside the row already
  # feeds it; one that lies beyond the end pushes the new pair inward.
  set grid_centre [expr {$strap_offset + 0.096 + round(($centre - $strap_offset - 0.096) / $strap_pitch) * $strap_pitch}]
  if {abs($grid_centre - $centre) < $strap_pair + $pair_clearance} {
    if {($grid_centre - $centre) * $inward >= 0} {
      continue
    }
    set centre [expr {$grid_centre + $inward * ($strap_pair + $pair_clearance)}]
  }
  set centre [format %.3f $centre]
  if {[lsearch -exact $end_straps $centre] >= 0} {
    continue
  }
  lappend end_straps $centre
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [format %.3f [expr {$centre - 0.096}]] -number_of_straps 1
}
puts "rail-end strap pairs at [llength $end_straps] x offsets: $end_straps"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are M4 bars across each macro. M5 straps of their
# own cross them and reach the core's M6 straps. The grid's halo stays
# inside the row halo, or the first rail beside a macro loses its vias
# (PDN-0195) and floats.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [$header_master getName] \
  -orient {R0 MY} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The first sign-off read the worst VSS drop (0.673% against 0.6%) beside
# the metadata register files. Their straps are at half the header SRAMs'
# pitch, which doubles the vias from their M4 bars up to the M6 pins. Extra
# core straps from there to the east edge, tried first, made a clock net
# detour at global route (80 ps, and a 52 ps hold miss), so the change stays
# over the macros.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells [$meta_master getName] \
  -orient {R0 MY} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

# pins
# Pins alternate M3 and M5 along an edge, each on the nearest track of its
# layer, starting at x and stepping by step (negative runs westward).
proc place_edge_pins {names x step edge} {
  global block tech dbu die_h
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count pitch
    set want [expr {round(($x + $index * $step) * $dbu)}]
    set track [expr {$origin + round(double($want - $origin) / $pitch) * $pitch}]
    set size [expr {$layer eq "M3" ? {0.018 0.144} : {0.024 0.192}}]
    set y [expr {[lindex $size 1] / 2}]
    if {$edge eq "north"} {
      set y [expr {$die_h - $y}]
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$track / double($dbu)}] $y] \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

set hub_x [expr {$die_w - $core_margin}]
set cluster_step [expr {-($hub_x - $pin_free_length) / [llength $cluster_pins]}]
place_edge_pins $cluster_pins $hub_x $cluster_step south

place_edge_pins $hub_pins $hub_x [expr {-$pin_step}] north
set hub_west [expr {$hub_x - [llength $hub_pins] * $pin_step}]

place_edge_pins [concat [bus_bits scan_en] [bus_bits clk] [bus_bits rst_n]] \
  [expr {$die_w / 2 - $pin_step}] $pin_step north

# One scan pair per chain, spread over the inner edge west of the hub pins
set scan_ins [bus_bits scan_in]
set scan_outs [bus_bits scan_out]
set scan_span [expr {$hub_west - 2.0}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x [expr {($chain + 0.5) * $scan_span / $chain_count}]
  if {abs($x - $die_w / 2) < 1.0} {
    set x [expr {$x + 1.0}]
  }
  place_edge_pins [list [lindex $scan_ins $chain] [lindex $scan_outs $chain]] $x $pin_step north
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "[llength $unplaced] ports without a pin: [lrange $unplaced 0 9]"
}

# checks
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_stage $out_dir/2_floorplan.odb
