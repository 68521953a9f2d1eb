# dupion_pdu clock trees, timing repair at both corners, detailed placement

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/dupion_pdu/settings.tcl
source $flow_dir/dupion_pdu/reports.tcl

set out_dir $::env(OUT_DIR)
set view_dir $::env(VIEW_DIR)
set sdc $::env(SDC)
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$out_dir/3_place.odb"}]
file mkdir $out_dir/reports
set report $out_dir/reports/cts

read_kit_lefs
read_lef $view_dir/$partition_master.lef
read_kit_liberty {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $view_dir/${partition_master}_$corner.lib
}
read_db $in_db
read_sdc $sdc
set_kit_rc
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance
}
set_kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins
# The register files' wclk and rclk and the partitions' clk come off clk for
# the build and are hung on the register tree afterwards. Left on, they share
# a macro tree with the clock gates, which the tree builder balances from the
# slow view's insertion delay alone, and the partitions' flops came out 50 to
# 80 ps after the top's at the fast corner.
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
set partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partition_clock_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
puts "SRAM clock pins: [llength $sram_clock_pins], partition clock pins: [llength $partition_clock_pins]"
foreach iterm [concat $sram_clock_pins $partition_clock_pins] {
  $iterm disconnect
}

# clock trees
set start [clock seconds]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30
puts "clock_tree_synthesis: [expr {[clock seconds] - $start}] s"

# Timing after an edit of the tree
# Parasitics estimated straight after insert_buffer, before any timing
# update, left every clock pin of the session without a clock arrival.
proc update_clock_timing {} {
  sta::worst_slack_cmd max
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_propagated_clock [all_clocks]
update_clock_timing
repair_clock_nets
update_clock_timing

# clock slew
# The tree builder sizes for latency and skew. On the first build the
# registers' clock pins read 81 ps at the slow corner and 68.5 ps at the
# typical one, against sign-off's 60 ps, and the worst were behind the
# header stages' ICGx1 gates. Every driver of a clock net whose sinks are
# over the target at the slow corner is upsized one step a round, before
# the tree is balanced, so the balance sees the final drivers.
set clock_slew_target 52.0
set upsize_steps {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
proc next_size {master} {
  global upsize_steps
  set index [lsearch -exact $upsize_steps $master]
  if {$index < 0 || [string range [lindex $upsize_steps $index+1] 0 2] ne [string range $master 0 2]} {
    return {}
  }
  return [lindex $upsize_steps $index+1]
}

# Nets of both trees, from the clk and axi_clk ports through buffers,
# inverters and clock gates
proc both_clock_trees {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm axi_clk] getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $queue
}

proc clock_slew_misses {target corner} {
  set scene [sta::find_scene $corner]
  set misses {}
  foreach net [both_clock_trees] {
    set driver {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      foreach vertex [[sta::find_pin [$iterm getName]] vertices] {
        set worst [expr {max($worst, [$vertex slew_scenes_string rise $scene max 0 3])}]
      }
    }
    if {$driver ne {} && $worst > $target} {
      lappend misses [list $driver $worst]
    }
  }
  return $misses
}

for {set round 1} {$round <= 4} {incr round} {
  set misses [clock_slew_misses $clock_slew_target slow]
  set resized 0
  set stuck {}
  foreach miss $misses {
    lassign $miss inst slew
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger eq {}} {
      lappend stuck [format "%s (%s, %.1f ps)" [$inst getName] [[$inst getMaster] getName] $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr resized
  }
  puts "clock slew, round $round: [llength $misses] drivers over $clock_slew_target ps, $resized upsized"
  if {$stuck ne {}} {
    puts "clock slew: no larger size for [join $stuck {, }]"
  }
  if {$resized == 0} {
    break
  }
  update_clock_timing
}

# Tree balancing
# Three kinds of clock sink have a tree of their own behind them, so the
# register tree must reach them early by that tree's latency: the clock
# gates of the header stages (their built subtrees), the partitions (the
# clock-tree path of their view) and the whole axi_clk tree. Each is padded
# with BUFx4 stages, and a partition first moved to the best tap of the
# register tree, until its registers' mean is within the tolerance of the
# top's core_clk mean.
set tolerance 8.0
set repeater_step 60.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The buffer that insert_buffer put in front of a pin, whose name gets a
# number appended
proc buffer_before {iterm} {
  return [[net_driver [$iterm getNet]] getInst]
}

proc pad_before {iterm name} {
  global dbu
  lassign [pin_center $iterm] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [sta::find_pin [$iterm getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  return [buffer_before $iterm]
}

# Registers clocked through a clock gate's output
proc gated_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $master]} {
        lappend found $iterm
      } elseif {[string match BUF* $master] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc mean_latency {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_latency $iterm $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# clock gates
# Offset of a gate's registers from the ungated registers' mean
set ungated {}
foreach entry [clock_tree_nets] {
  lassign $entry net gated
  if {$gated} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend ungated $iterm
    }
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
proc balance_gates {} {
  global gates ungated tolerance
  set ungated_mean [mean_latency $ungated slow]
  puts [format "ungated registers: %d, mean %.1f ps" [llength $ungated] $ungated_mean]
  foreach gate $gates {
    set registers [gated_registers $gate]
    set pads 0
    set input [$gate findITerm CLK]
    while {[set offset [expr {[mean_latency $registers slow] - $ungated_mean}]] < -$tolerance && $pads < 20} {
      pad_before $input clkbuf_gate_pad
      incr pads
      update_clock_timing
    }
    puts [format "%s: %d registers, %d pad stages, offset %.1f ps" [$gate getName] [llength $registers] $pads $offset]
  }
}
balance_gates

# partitions
set partition_latency [dict create]
foreach corner {slow fast} {
  dict set partition_latency $corner [view_latency $corner]
}
puts "partition tree latency from the views: $partition_latency"

proc partition_offset {iterm corner} {
  global partition_latency
  return [expr {[pin_latency $iterm $corner] + [dict get $partition_latency $corner] - [mean_clock_arrival core_clk $corner]}]
}

# Pad stages and wires scale apart between the corners, so a partition is
# balanced on its offsets' average at the slow and fast corners.
proc balanced_offset {iterm} {
  return [expr {([partition_offset $iterm slow] + [partition_offset $iterm fast]) / 2}]
}

# Pad stages go in as chains until the measured gap is within the
# tolerance. The first round adds one stage, and each later round as many
# as the last round's delay a stage says, rounded down. The first stage
# drives the whole fanout and is slower than the rest, so starting with
# several overshot by 50 ps.
proc pad_until {measure pad} {
  global tolerance
  set gap [{*}$measure]
  set total 0
  set stage 1e9
  for {set round 0} {$gap > $tolerance && $round < 8} {incr round} {
    set count [expr {max(1, int(floor(($gap - $tolerance / 2) / $stage)))}]
    {*}$pad $count
    incr total $count
    set after [{*}$measure]
    set stage [expr {max(5.0, ($gap - $after) / $count)}]
    set gap $after
  }
  return $total
}

# Buffers and nets made in odb, because insert_buffer stops on a pin that
# odb has just connected (EST-0104)
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets of the ungated register tree, with their driver's arrival at the slow
# corner, earliest first
proc tap_points {} {
  set taps {}
  foreach entry [clock_tree_nets] {
    lassign $entry net gated
    set driver [net_driver $net]
    if {$gated || $driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[regexp {^clkbuf_(partition|gate|sram)} [[$driver getInst] getName]]} {
      continue
    }
    lappend taps [list $net [pin_latency $driver slow] {*}[pin_center $driver]]
  }
  return [lsort -real -index 1 $taps]
}

# Each partition pin gets a BUFx12 at a tap of the register tree, a BUFx12
# repeater every 60 um, and a BUFx8 just outside the partition beside the
# pin. The tap is the latest one that arrives early enough for the
# tap-to-pin delay, first guessed and then measured. When the measurement
# moves the tap, the trunk is laid again from the new tap: finish-1 kept the
# repeaters of the first guess, which left 132 um unbuffered from the clk
# port to u_group1's first repeater (127.5 ps of slew there, and its pin
# 50 ps later once routed than the tree's estimate said).
# Tap buffers stand a few microns from their tap towards the pin, so that
# they don't pile up around the tap's driver.
set tap_offset 4.0

# A point the given distance along the trunk, first along x and then along y
proc trunk_point {tap_x tap_y end_x end_y along} {
  set run_x [expr {abs($end_x - $tap_x)}]
  if {$along <= $run_x} {
    return [list [expr {$tap_x + ($end_x > $tap_x ? $along : -$along)}] $tap_y]
  }
  return [list $end_x [expr {$tap_y + ($end_y > $tap_y ? 1 : -1) * ($along - $run_x)}]]
}

proc lay_trunk {kind name tap iterms end_x end_y {tap_cell BUFx12_ASAP7_75t_L} {pin_cell BUFx8_ASAP7_75t_L}} {
  global dbu repeater_step tap_offset
  lassign $tap tap_net tap_arrival tap_x tap_y
  set length [expr {abs($end_x - $tap_x) + abs($end_y - $tap_y)}]
  set trunk [clock_net clknet_${kind}_${name}_trunk]
  set buffers {}
  lassign [trunk_point $tap_x $tap_y $end_x $end_y [expr {min($tap_offset * $dbu, $length / 2.0)}]] x y
  lappend buffers [clock_buffer $tap_cell clkbuf_${kind}_${name}_tap $tap_net $trunk $x $y]
  set stages [expr {int(ceil($length / ($repeater_step * $dbu))) - 1}]
  puts "$name: trunk of [expr {$length / $dbu}] um from [$tap_net getName], $stages repeaters"
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [trunk_point $tap_x $tap_y $end_x $end_y [expr {$length * $stage / ($stages + 1)}]] x y
    set next [clock_net clknet_${kind}_${name}_trunk$stage]
    lappend buffers [clock_buffer BUFx12_ASAP7_75t_L clkbuf_${kind}_${name}_repeater$stage $trunk $next $x $y]
    set trunk $next
  }
  set pin_net [clock_net clknet_${kind}_$name]
  set pin_buffer [clock_buffer $pin_cell clkbuf_${kind}_${name}_pin $trunk $pin_net $end_x $end_y]
  lappend buffers $pin_buffer
  foreach iterm $iterms {
    $iterm connect $pin_net
  }
  update_clock_timing
  return $buffers
}

proc remove_trunk {buffers iterms} {
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# A point 2 um outside the macro's edge nearest to the pin
proc outside_point {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  lassign [pin_center $iterm] pin_x pin_y
  set step [expr {2 * $dbu}]
  set edges [list \
    [list [expr {abs($pin_y - [$box yMax])}] 0 $step] \
    [list [expr {abs($pin_y - [$box yMin])}] 0 -$step] \
    [list [expr {abs($pin_x - [$box xMax])}] $step 0] \
    [list [expr {abs($pin_x - [$box xMin])}] -$step 0]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> out_x out_y
  return [list [expr {$pin_x + $out_x}] [expr {$pin_y + $out_y}]]
}

set taps [tap_points]
set pin_buffers [dict create]
puts [format "register tree: %d tap points, %.1f to %.1f ps" [llength $taps] [lindex $taps 0 1] [lindex $taps end 1]]
foreach iterm $partition_clock_pins {
  set name [[$iterm getInst] getName]
  lassign [outside_point $iterm] end_x end_y
  set target [expr {[mean_clock_arrival core_clk slow] - [dict get $partition_latency slow]}]

  set delay 60.0
  set tap [lindex $taps 0]
  foreach candidate $taps {
    if {[lindex $candidate 1] + $delay <= $target} {
      set tap $candidate
    }
  }
  set buffers [lay_trunk partition $name $tap [list $iterm] $end_x $end_y]
  for {set round 0} {$round < 4} {incr round} {
    set delay [expr {[pin_latency $iterm slow] - [lindex $tap 1]}]
    puts [format "%s: tap %s at %.1f ps, tap to pin %.1f ps, offset %.1f ps" $name [[lindex $tap 0] getName] \
      [lindex $tap 1] $delay [partition_offset $iterm slow]]
    set better [lindex $taps 0]
    foreach candidate $taps {
      if {[lindex $candidate 1] + $delay <= $target + $tolerance} {
        set better $candidate
      }
    }
    if {[lindex $better 0] eq [lindex $tap 0]} {
      break
    }
    remove_trunk $buffers [list $iterm]
    set tap $better
    set buffers [lay_trunk partition $name $tap [list $iterm] $end_x $end_y]
  }
  dict set pin_buffers $name [lindex $buffers end]
}

# A partition far from the clk port can't be reached early enough from the
# first tap. The rest of the register tree is then padded after that tap
# until the latest partition is within the tolerance. The tree builder
# hangs the clock gates' tree on the clk port's net beside the register
# tree's first buffer, so each pad stage goes in on both: in make-signoff-4,
# whose root took 11 stages on the register side alone, the gated header
# registers were clocked about 300 ps before the ungated ones.
set root_net [lindex $taps 0 0]
set port_net [[$block findBTerm clk] getNet]
proc latest_partition {} {
  global partition_clock_pins
  return [tcl::mathfunc::max {*}[lmap iterm $partition_clock_pins {balanced_offset $iterm}]]
}

proc pad_root {root_net count} {
  global dbu port_net
  set root_inst [[net_driver $root_net] getInst]
  for {set index 0} {$index < $count} {incr index} {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_partition* [[$iterm getInst] getName]]} {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    lassign [pin_center [net_driver $root_net]] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_root_pad -net_name clknet_root_pad
    if {$port_net eq $root_net} {
      continue
    }
    set side_loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $root_inst
          && ![string match clkbuf_partition* [[$iterm getInst] getName]]} {
        lappend side_loads $iterm
      }
    }
    if {[llength $side_loads]} {
      lassign [pin_center [lindex $side_loads 0]] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap iterm $side_loads {sta::find_pin [$iterm getName]}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_gate_root_pad -net_name clknet_gate_root_pad
    }
  }
  update_clock_timing
}

set root_pads [pad_until latest_partition [list pad_root $root_net]]
set late [latest_partition]
puts [format "register tree: %d pad stages after %s, latest partition %.1f ps" $root_pads [$root_net getName] $late]
# The two sides' pad stages drive different loads, and in a trial of the
# shared padding the gated registers ended 25 ps before the ungated ones
# after 7 stages, so the gates are balanced again.
balance_gates
set gated {}
foreach gate $gates {
  lappend gated {*}[gated_registers $gate]
}
puts [format "registers, slow corner: %d ungated at a mean of %.1f ps, %d behind clock gates at %.1f ps" \
  [llength $ungated] [mean_latency $ungated slow] [llength $gated] [mean_latency $gated slow]]

foreach iterm $partition_clock_pins {
  set name [[$iterm getInst] getName]
  set pads 0
  while {[balanced_offset $iterm] < -$tolerance && $pads < 12} {
    pad_before [[dict get $pin_buffers $name] findITerm A] clkbuf_partition_pad
    incr pads
    update_clock_timing
  }
  puts [format "%s: %d pad stages, offset %.1f ps slow, %.1f ps fast" $name $pads \
    [partition_offset $iterm slow] [partition_offset $iterm fast]]
}

# axi_clk
# axi_clk has its own port and a short tree. Paths between the two clocks
# are timed as synchronous from aligned pins, so its root is padded until
# the two means agree.
set axi_net [[$block findBTerm axi_clk] getNet]
if {[llength [$axi_net getITerms]] != 1} {
  error "axi_clk drives [llength [$axi_net getITerms]] pins, not its tree's root alone"
}
proc axi_gap {} {
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}
proc pad_axi {axi_net count} {
  for {set index 0} {$index < $count} {incr index} {
    pad_before [lindex [$axi_net getITerms] 0] clkbuf_axi_pad
  }
  update_clock_timing
}
set pads [pad_until axi_gap [list pad_axi $axi_net]]
puts [format "axi_clk: %d pad stages, mean %.1f ps against %.1f ps for core_clk" $pads \
  [mean_clock_arrival axi_clk slow] [mean_clock_arrival core_clk slow]]

# register files
# Each register file's clock pins get a trunk of their own from the register
# tree, as a partition's clk does: a buffer beside a tap, a repeater every
# 60 um and a buffer just outside the file beside the pins.
# The tap is the nearest one whose arrival plus the trunk's measured delay
# lands within the tolerance of the core_clk registers' mean at the slow
# corner, and a pin that is still early is padded on its slow and fast
# offsets' average. Until release 1.2 a file's pin was joined, through a
# BUFx8, to the net that fed the nearest register leaf: in make-signoff-4
# that net's driver stood 40 um away across the file row, the pins came 119
# to 145 ps after the registers' mean at the slow corner, and the hold
# buffers on the files' data pins left the tagger's write-back 216 ps short
# at global route. The taps are read again here, after the register tree's
# root was padded.
proc sram_offset {iterm corner} {
  return [expr {[pin_latency $iterm $corner] - [mean_clock_arrival core_clk $corner]}]
}

proc sram_balanced_offset {iterm} {
  return [expr {([sram_offset $iterm slow] + [sram_offset $iterm fast]) / 2}]
}

# The nearest tap whose arrival plus the delay lies between three
# tolerances early and one late of the target, or else the latest tap that
# is early enough
proc sram_tap {taps x y target delay} {
  global tolerance
  set best {}
  foreach candidate $taps {
    lassign $candidate net arrival tap_x tap_y
    set gap [expr {$arrival + $delay - $target}]
    if {$gap > $tolerance || $gap < -3 * $tolerance} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  if {$best ne {}} {
    return [lindex $best 0]
  }
  set fallback [lindex $taps 0]
  foreach candidate $taps {
    if {[lindex $candidate 1] + $delay <= $target + $tolerance} {
      set fallback $candidate
    }
  }
  return $fallback
}

# A file's wclk and rclk sit side by side and share one trunk, whose pin
# buffer is a BUFx12 for the two 25 fF pins and whose tap buffer is a BUFx4.
# A first version gave each pin its own trunk with a BUFx12 at the tap: all
# eight landed on one level-3 net, whose slew then rose to 157 ps at the
# slow corner at global route, and the registers below it read 66.9 ps.
set files [dict create]
foreach iterm $sram_clock_pins {
  dict lappend files [[$iterm getInst] getName] $iterm
}
set taps [tap_points]
set index 0
dict for {file iterms} $files {
  set iterm [lindex $iterms 0]
  lassign [outside_point $iterm] end_x end_y
  set target [mean_clock_arrival core_clk slow]
  set delay 80.0
  set tap [sram_tap $taps $end_x $end_y $target $delay]
  set trunk_args [list BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L]
  set buffers [lay_trunk sram $index $tap $iterms $end_x $end_y {*}$trunk_args]
  for {set round 0} {$round < 4} {incr round} {
    set delay [expr {[pin_latency $iterm slow] - [lindex $tap 1]}]
    puts [format "%s: tap %s at %.1f ps, tap to pin %.1f ps, offset %.1f ps" $file \
      [[lindex $tap 0] getName] [lindex $tap 1] $delay [sram_offset $iterm slow]]
    set better [sram_tap $taps $end_x $end_y $target $delay]
    if {[lindex $better 0] eq [lindex $tap 0]} {
      break
    }
    remove_trunk $buffers $iterms
    set tap $better
    set buffers [lay_trunk sram $index $tap $iterms $end_x $end_y {*}$trunk_args]
  }
  set pads 0
  while {[sram_balanced_offset $iterm] < -$tolerance && $pads < 12} {
    pad_before [[lindex $buffers end] findITerm A] clkbuf_sram_pad
    incr pads
    update_clock_timing
  }
  foreach iterm $iterms {
    puts [format "%s: %d pad stages, offset %.1f ps slow, %.1f ps fast" [$iterm getName] $pads \
      [sram_offset $iterm slow] [sram_offset $iterm fast]]
  }
  incr index
}

# clock root clear of the via stacks
# The rails reach the M7 straps through stacked vias, which take M3 to M6
# over the whole strap width (M5 stacks likewise). The clk port's buffer and the root's first
# loads sat under the first VDD stack beside the port, and the router left
# the root net shorted to VDD on M3 there (drt-3). Every cell on the port's
# net or on the net its buffer drives moves east of any strap it lies under.
set stack_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M3 M5 M7}} {
        lappend stack_columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set stack_clearance [expr {round(0.3 * $dbu)}]
set root_cells {}
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
  lappend root_cells [$iterm getInst]
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        lappend root_cells [$load getInst]
      }
    }
  }
}
set moved 0
foreach inst [lsort -unique $root_cells] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach column [lsort -integer -index 0 $stack_columns] {
    lassign $column x0 x1
    if {$x < $x1 + $stack_clearance && $x + $width > $x0 - $stack_clearance} {
      set x [expr {$x1 + $stack_clearance}]
    }
  }
  if {$x != [lindex [$inst getLocation] 0]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "clock root: $moved of [llength [lsort -unique $root_cells]] cells moved clear of the strap via stacks"

detailed_placement
update_clock_timing
report_clock_tree $report.tree.rpt
report_clock_alignment $report.alignment.rpt
write_stage $out_dir/4_1_tree.odb
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "tree"} {
  exit
}

# port budgets from the balanced tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_stage_timing "before repair" $report.before.rpt

# timing repair at both corners
# Setup is repaired with scan_en held at 0, as in both sign-off modes, and
# gets 20 ps of margin for the step to global route. Hold is repaired with
# scan_en free, so that the shift paths are covered, and with 12 ps of
# margin, because flat timing reads hold across a partition's edge 4 to 6 ps
# worse than the partition's view does and the kit update's 10% more wire
# capacitance must not reopen it. The LVT delay cells, which the platform's
# don't-use list bars, are freed for hold repair alone.
set start [clock seconds]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 20

# Hold delay stays off setup-critical nets. The repair put three HB4 cells
# (305 ps) on e3_hash[4]'s output for its shift path to sweep_row[2]'s SI,
# and that output also starts the tagger's write-back into the sequence
# table, which then read -22 to -32 ps at global route; -setup_margin did
# not keep it off, because this estimate reads the path 80 ps better than
# global route does. Every net whose driver has under 350 ps of setup slack
# here is untouchable during hold repair, and the scan inputs on those nets
# first get a buffer of their own, where their hold delay can go.
set critical_nets [dict create]
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < $hold_keepout_slack} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set critical_nets [get_full_name $net] $net
    }
  }
}
unset_case_analysis [get_ports scan_en]
set scan_branches 0
dict for {name net} $critical_nets {
  set scan_inputs {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_inputs $pin
    }
  }
  if {[llength $scan_inputs]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $scan_inputs \
      -buffer_name scan_branch_$scan_branches -net_name scan_branch_net_$scan_branches
    incr scan_branches
  }
}
set_dont_touch [dict values $critical_nets]
puts "hold repair: [dict size $critical_nets] setup-critical nets kept, $scan_branches scan inputs split off them"
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 12 -setup_margin 20
set_dont_use {HB*xp67_ASAP7_75t_L}
unset_dont_touch [dict values $critical_nets]
puts "repair_timing: [expr {[clock seconds] - $start}] s"

# detailed placement
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_stage_timing "after repair" $report.after.rpt
report_clock_tree $report.tree_final.rpt
report_clock_alignment $report.alignment_final.rpt
report_cell_summary $report.summary.rpt
write_stage $out_dir/4_cts.odb
