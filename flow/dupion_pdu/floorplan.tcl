# dupion_pdu floorplan, from the synthesized netlist and the partition's views

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/dupion_pdu/settings.tcl

set out_dir $::env(OUT_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $out_dir/reports

# views and netlist
read_kit_lefs
read_lef $view_dir/$partition_master.lef
read_kit_liberty slow
read_liberty -corner slow $view_dir/${partition_master}_slow.lib
read_verilog $::env(NETLIST)
link_design dupion_pdu
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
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

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# outline
# The west edge carries every rx_ and body_ pin on M4 and M6 at two-track
# spacing, and that span with the other west pins sets the spine's height.
set row_h 0.27
set site_w 0.054
set partitions [instances_of $partition_master 4]
set partition [$db findMaster $partition_master]
set part_w [um [$partition getWidth]]
set part_h [um [$partition getHeight]]
set pins_per_um [expr {1 / (2 * 0.048) + 1 / (2 * 0.064)}]
set stream_ports [concat [ports_matching rx_*] [ports_matching body_*]]
set west_extra [expr {3 + 4 * $partition_chains + 2 * ($chain_count - 1)}]
set stream_span [expr {[llength $stream_ports] / $pins_per_um}]
set spine_h [snap_up [expr {($stream_span + $west_extra / $pins_per_um) + 2 * $pin_clearance}] $row_h]
set band [snap_up $cluster_band $row_h]
set escape [snap_up [expr {$keepout_height + $cluster_band}] $row_h]
set die_h [expr {2 * $band + 2 * $part_h + $spine_h}]
set core_w [snap_up [expr {2 * $part_w + $partition_channel + 2 * $side_margin - 2 * $core_margin}] $site_w]
set die_w [expr {$core_w + 2 * $core_margin}]
set keepout [list [expr {$die_w - $keepout_width}] 0.0 $die_w $keepout_height]

set report [open $out_dir/reports/outline.rpt w]
foreach {name value} [list \
    partition_width_um $part_w partition_height_um $part_h \
    stream_pins [llength $stream_ports] stream_span_um $stream_span other_west_pins $west_extra \
    spine_height_um $spine_h band_um $band escape_band_um $escape \
    die_width_um $die_w die_height_um $die_h \
    keepout_x0_um [lindex $keepout 0] keepout_y1_um [lindex $keepout 3]] {
  puts $report [format "%-22s %10.3f" $name $value]
}
close $report
puts [exec cat $out_dir/reports/outline.rpt]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
make_kit_tracks

# fuse keep-out
# No row, cell or M1-M7 shape may enter the fuse bank's corner, so the rows
# there are shortened and every layer up to M7 is obstructed.
lassign [lmap value $keepout {dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keep_x0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1

# partitions
# Each partition's quadrant follows from the clusters it serves. Clusters 0
# to 15 are on the north edge, and each edge's clusters run west to east.
proc first_cluster {inst} {
  set first {}
  foreach iterm [$inst getITerms] {
    if {![string match {cw_valid*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[regexp {^cw_valid\[(\d+)\]$} [$bterm getName] -> cluster] && ($first eq {} || $cluster < $first)} {
        set first $cluster
      }
    }
  }
  if {$first eq {}} {
    error "[$inst getName] drives no cw_valid port"
  }
  return $first
}
set quadrant_of [dict create]
foreach inst $partitions {
  set cluster [first_cluster $inst]
  set side [expr {$cluster < $clusters_per_edge ? "N" : "S"}]
  set half [expr {$cluster % $clusters_per_edge < $clusters_per_edge / 2 ? "W" : "E"}]
  dict set quadrant_of [$inst getName] $side$half
}
if {[lsort [dict values $quadrant_of]] ne {NE NW SE SW}} {
  error "partitions don't fill the four quadrants: $quadrant_of"
}
proc in_quadrant {quadrant} {
  global partitions quadrant_of
  foreach inst $partitions {
    if {[dict get $quadrant_of [$inst getName]] eq $quadrant} {
      return $inst
    }
  }
}

# Cluster pins face the north and south edges, hub pins the spine. P3 sits on
# the escape band above the fuse bank, so its pin-free end lies over it.
set east_x [expr {$side_margin + $part_w + $partition_channel}]
set places [dict create \
  NW [list $side_margin [expr {$die_h - $band - $part_h}]] \
  NE [list $east_x [expr {$die_h - $band - $part_h}]] \
  SW [list $side_margin $band] \
  SE [list $east_x $escape]]

# Partition pins sit on the partition's own M3 and M5 tracks, which are the
# top's. An unmirrored copy keeps them on track where its origin is a multiple
# of both pitches. A copy mirrored in x needs origin + width = 2 x offset
# modulo each pitch, which the M5 offset chosen for the kit's tracks allows.
# Mirrored copies move west to align, so the channel stays within 12 um.
proc partition_x {x width orient} {
  global block tech
  set x [dbu $x]
  set grids {}
  foreach layer {M3 M5} {
    lappend grids [lrange [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] 0 2]
  }
  for {set shift 0} {$shift < 10000} {incr shift} {
    set aligned 1
    foreach grid $grids {
      lassign $grid origin count pitch
      if {$orient in {R0 MX}} {
        set candidate [expr {$x + $shift}]
        set aligned [expr {$aligned && $candidate % $pitch == 0}]
      } else {
        set candidate [expr {$x - $shift}]
        set aligned [expr {$aligned && ($candidate + $width - 2 * $origin) % $pitch == 0}]
      }
    }
    if {$aligned} {
      return $candidate
    }
  }
  error "no origin near [um $x] um puts a $orient partition's pins on track"
}

proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set misses [dict create M3 0 M5 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {($x - $origin) % $pitch != 0} {
      dict incr misses [$layer getName]
    }
  }
  return $misses
}

set report [open $out_dir/reports/macros.rpt w]
foreach inst $partitions {
  set name [$inst getName]
  set quadrant [dict get $quadrant_of $name]
  set orient [dict get $quadrant_orients $quadrant]
  lassign [dict get $places $quadrant] x y
  $inst setOrient $orient
  $inst setLocation [partition_x $x [$partition getWidth] $orient] [dbu $y]
  $inst setPlacementStatus FIRM
  set misses [off_track_pins $inst]
  if {[dict get $misses M3] + [dict get $misses M5] > 0} {
    error "$name: pins off track ($misses)"
  }
  puts $report "$name $quadrant off-track pins: $misses"
}

# sequence table
# The four register files stand in a row on the south side of the spine, west
# of the hub pins, in facing pairs (MY, R0) so that each channel between a
# pair holds the tagger logic for both pin edges.
proc pin_west_x {inst pattern} {
  set west {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set x [[$iterm getBBox] xMin]
      if {$west eq {} || $x < $west} {
        set west $x
      }
    }
  }
  return $west
}
set srams [instances_of fakeregfile_128x64 4]
foreach inst $srams {
  if {![string match u_header/* [$inst getName]]} {
    error "[$inst getName] is not a sequence table macro"
  }
}
set sram_w [um [[[lindex $srams 0] getMaster] getWidth]]
set hub_west [um [pin_west_x [in_quadrant SW] hb_*]]
set sram_x [expr {$hub_west - $sram_hub_gap - 4 * $sram_w - 2 * $sram_channel}]
set sram_y [expr {$band + $part_h + $sram_lift}]
set x $sram_x
foreach inst $srams orient {MY R0 MY R0} gap [list $sram_channel 0 $sram_channel 0] {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $sram_w + $gap}]
}
foreach inst [concat $partitions $srams] {
  set box [$inst getBBox]
  puts $report [format "%-44s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
puts [exec cat $out_dir/reports/macros.rpt]

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $flow_dir/dupion_pdu/grid.tcl

# pins
suppress_message PPL 70
proc bus_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $bterm]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus} {
      lappend bits [list $bit $bterm]
    }
  }
  if {$bits eq {}} {
    error "no port $bus"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc partition_pin {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
      return $iterm
    }
  }
  error "[$bterm getName] reaches no partition pin"
}

# Side pins fill the next free slot of M4 or M6, two tracks apart on each,
# northward from y.
proc place_side_pins {bterms x y} {
  global block tech
  set next [dict create M4 $y M6 $y]
  set step [dict create M4 0.096 M6 0.128]
  set size [dict create M4 {0.192 0.024} M6 {0.256 0.032}]
  foreach bterm $bterms {
    set layer [expr {[dict get $next M4] <= [dict get $next M6] ? "M4" : "M6"}]
    lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternY 0] origin count pitch
    set want [dbu [dict get $next $layer]]
    set track [expr {$origin + int(ceil(double($want - $origin) / $pitch)) * $pitch}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [um $track]] \
      -pin_size [dict get $size $layer] -force_to_die_boundary -placed_status
    dict set next $layer [expr {[um $track] + [dict get $step $layer]}]
  }
  return [expr {max([dict get $next M4], [dict get $next M6])}]
}

proc side_span {count} {
  return [expr {$count / $::pins_per_um}]
}

proc partition_scan_ports {quadrant} {
  set inst [in_quadrant $quadrant]
  set ports {}
  foreach bus {scan_in scan_out} {
    foreach bterm [bus_bits $bus] {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
          lappend ports $bterm
        }
      }
    }
  }
  if {[llength $ports] != 2 * $::partition_chains} {
    error "[$inst getName] has [llength $ports] scan ports, not [expr {2 * $::partition_chains}]"
  }
  return $ports
}

# Each rx_ bit sits next to the body_ bit of the same lane, because the cutter
# passes every body segment straight from one to the other.
set stream {}
foreach field {tdata tkeep} {
  foreach rx_bit [bus_bits rx_$field] body_bit [bus_bits body_$field] {
    lappend stream $rx_bit $body_bit
  }
}
foreach bus {rx_tuser rx_tlast rx_tvalid rx_tready body_tuser body_tlast body_tvalid body_tready} {
  lappend stream {*}[bus_bits $bus]
}

# West edge, in the spine: P2's scan ports, the stream, the core clock,
# reset and scan enable, the top's core-domain chains, P0's scan ports.
set core_chains [expr {$chain_count - 1}]
set scan_ins [bus_bits scan_in]
set scan_outs [bus_bits scan_out]
set top_core_scan {}
for {set chain $first_chain} {$chain < $first_chain + $core_chains} {incr chain} {
  lappend top_core_scan [lindex $scan_ins $chain] [lindex $scan_outs $chain]
}
set west [concat [partition_scan_ports SW] $stream \
  [bus_bits clk] [bus_bits rst_n] [bus_bits scan_en] $top_core_scan [partition_scan_ports NW]]
set spine_y0 [expr {$band + $part_h}]
set spine_y1 [expr {$die_h - $band - $part_h}]
set west_y [expr {($spine_y0 + $spine_y1 - [side_span [llength $west]]) / 2}]
if {$west_y < $spine_y0 + $pin_clearance / 2} {
  error "west pins don't fit the spine"
}
set west_end [place_side_pins $west 0 $west_y]

# East edge, in the gap between P1 and P3: the register file's port, the AXI
# clock and reset, the AXI chain, and the two partitions' scan ports.
set axil [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [ports_matching s_axil_*]]
set axi_chain [expr {$first_chain + $chain_count - 1}]
set east [concat [partition_scan_ports SE] [bus_bits axi_clk] [bus_bits axi_rst_n] $axil \
  [list [lindex $scan_ins $axi_chain] [lindex $scan_outs $axi_chain]] [partition_scan_ports NE]]
set gap_y0 [expr {$escape + $part_h}]
set east_y [expr {($gap_y0 + $spine_y1 - [side_span [llength $east]]) / 2}]
set east_end [place_side_pins $east $die_w $east_y]

# North and south edges: each cluster port straight across the band from its
# partition pin, on the same layer and track.
set size [dict create M3 {0.018 0.144} M5 {0.024 0.192}]
foreach bterm [concat [ports_matching cw_*] [ports_matching cr_*]] {
  set iterm [partition_pin $bterm]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[string match N* [dict get $quadrant_of [[$iterm getInst] getName]]] ? $die_h : 0}]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
    -pin_size [dict get $size [$layer getName]] -force_to_die_boundary -placed_status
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
puts [format "west pins y %.3f to %.3f, east pins y %.3f to %.3f" $west_y $west_end $east_y $east_end]

# checks
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_stage $out_dir/2_floorplan.odb
