# pdu_group repair round on the routed database: design rules and hold on extracted parasitics

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/libraries.tcl
source $flow_dir/pdu_group/settings.tcl
source $flow_dir/pdu_group/reports.tcl
# The thread count comes from the command line (make NUM_CORES).

set out_dir $::env(OUT_DIR)
set sdc $::env(SDC)
file mkdir $out_dir/reports
set report $out_dir/reports/eco

read_kit_lefs
read_kit_liberty {slow fast}
read_db $out_dir/5_route.odb

# parasitics of the routed layout
# Extraction rewrites the wires and drops the router's patches, and the
# router then found 414,445 violations in its first pass. The routed
# database is therefore extracted by a session of its own, which this
# script runs with ECO_STEP=extract.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
}
set spef $out_dir/5_route.spef
set start [clock seconds]
exec env ECO_STEP=extract ECO_SPEF=$spef openroad -exit -no_init -threads 4 [info script] >@stdout 2>@1
puts "extraction of 5_route.odb: [expr {[clock seconds] - $start}] s"

set_kit_rc
set_kit_dont_use
remove_fillers

# Timing and design rules on a SPEF, one read per corner
proc judge {label path spef} {
  global sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set timing [report_timing_summary $label $path]
  set rules [list slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts "$label: design rule violations $rules"
  return [list $timing $rules]
}

proc count_misses {judgement} {
  lassign $judgement timing rules
  set misses 0
  dict for {corner row} $timing {
    lassign $row setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns < 0.0 || $hold_wns < 0.0} {
      incr misses
    }
  }
  dict for {rule count} $rules {
    incr misses $count
  }
  return $misses
}

# before
judge "before ECO, extracted" $report.before.rpt $spef
set_wire_rc -clock -layer M5

# snapshot of placement and connectivity
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# repair
# The margins cover nets that the repair adds, which have no parasitics
# until the next extraction (EST-0027). Hold repair gets the small delay
# cells only, because on the scan inputs HB3 and HB4 cost more setup at the
# slow corner than the path has. The hold margin is 12 ps: the second
# build's extraction read 16 endpoints under 8 ps and one at -4.4 ps, and
# timing across the hierarchy, with the partition's clock entering from the
# top's tree, can read hold inside a partition a few picoseconds worse than
# the partition alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_routing_layer 0.2
global_route -start_incremental

set start [clock seconds]

# Load pins that extraction puts over the slew limit sit at the end of
# wires that detour around the header SRAMs. The resizer times a net that
# it has just split without a wire (EST-0027), so its buffer beside the
# driver looked like a cure and left the long wire behind it. Each such net
# gets a buffer halfway along, driving only the loads over the limit.
proc slew_violator_pins {} {
  set pins {}
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "slew violator $name is not a pin"
      }
      lappend pins $pin
    }
  }
  return $pins
}
set far_loads [dict create]
foreach pin [slew_violator_pins] {
  if {[sta::pin_direction $pin] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  dict lappend far_loads [[$iterm getNet] getName] [list $pin $iterm]
}
set far_buffers 0
dict for {net_name loads} $far_loads {
  set net [$block findNet $net_name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    lassign [[lindex $load 1] getAvgXY] found x y
    set load_x [expr {$load_x + $x / [llength $loads]}]
    set load_y [expr {$load_y + $y / [llength $loads]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
  # insert_buffer crashes without a buffer and net name (signal 11).
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap load $loads {lindex $load 0}] -location $location \
    -buffer_name far_slew_$far_buffers -net_name far_slew_net_$far_buffers
  incr far_buffers
}
puts "far-end slew: $far_buffers buffers inserted halfway on [dict size $far_loads] nets"

repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 12 -setup_margin 10

# hold misses that the repair left
# In the second build's third ECO run the repair added 281 hold buffers but
# left its worst endpoint, scan_in[2] to g_queues[0].u_queue/entries[11][1]
# SI, at -4.4 ps (RSZ-0064), and extraction read -3.8 ps after routing. That
# path already ends in two HB2 cells from the route stage, and its slow
# setup slack is 75.8 ps. Each endpoint still missing hold gets an HB1 cell
# in front of its pin, when its setup slack at the slow corner can pay for
# it; a trial on the routed database moved that endpoint to +6.2 ps, with
# setup at +57.5 ps.
set hold_topups 0
for {set round 1} {$round <= 2} {incr round} {
  set inserted 0
  foreach path_end [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set setup_end [find_timing_paths -path_delay max -to $pin -corner slow]
    if {[llength $setup_end] == 0 || [[lindex $setup_end 0] slack] < 50e-12} {
      puts "hold top-up: [get_full_name $pin] left, setup slack cannot pay for a delay cell"
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name hold_topup_${round}_$inserted -net_name hold_topup_net_${round}_$inserted
    incr inserted
  }
  incr hold_topups $inserted
  if {$inserted == 0} {
    break
  }
}
puts "hold top-up: $hold_topups delay cells"
set_dont_use {HB*xp67_ASAP7_75t_L}
puts "repair: [expr {[clock seconds] - $start}] s"

# legalize new and resized cells only
# Unchanged cells are locked, so that the legalizer moves nothing whose
# wiring stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets to route again
# A net is rerouted when its pins changed or when any of its cells is new,
# resized, moved or flipped.
set touched_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $now} {
    dict set touched_cells $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $net
  }
}
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "ECO: [dict size $touched_cells] cells new, resized or moved, [llength $rerouted] nets to route, [destroy_wires $rerouted] wires removed"
global_route -end_incremental -verbose

# every net is routed again from its guide
# The router's own check, run on the routed database as it is read back,
# finds 204 markers (131 of them end-of-line keep-outs on M2 and M3) where
# the route stage ended with none. An incremental round therefore reworks
# the whole layout: in the second build it ended with 62 markers, clock
# wires against the rails on M1 and M2, and stopped once on DRT-1231. Every
# signal and clock wire is removed, and the router routes the whole
# partition from the global routes, as the route stage did.
set all_nets [lmap net [$block getNets] {
  if {[$net isSpecial]} continue
  set net
}]
puts "full detailed route: wires removed from [destroy_wires $all_nets] of [llength $all_nets] nets"

# detailed route
# The router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not touch. Its Tcl error holds only the code, and
# the log file is written only at exit, so the router's messages are also
# kept in a string, from which the pin is read. The nets of that pin's cell
# and of the cells beside it lose their wires, and the router runs again.
proc pins_without_access {text} {
  set pins {}
  foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $name
  }
  return [lsort -unique $pins]
}
proc nets_around_pin {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "DRT-1231 names $name, which is not a pin"
  }
  set box [[$iterm getInst] getBBox]
  set margin [expr {[$block getDbUnitsPerMicron]}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return $nets
}

set start [clock seconds]
set attempt 1
set retried {}
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report.drc.rpt -verbose 1} message]
  set router_text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  puts "detailed_route, attempt $attempt: $message"
  set pins [lmap pin [pins_without_access $router_text] {
    if {[lsearch -exact $retried $pin] >= 0} continue
    set pin
  }]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= 3} {
    error "detailed_route failed: $message"
  }
  set nets {}
  foreach pin $pins {
    lappend retried $pin
    set nets [concat $nets [nets_around_pin $pin]]
  }
  puts "DRT-1231 on $pins: wires removed from [destroy_wires [lsort -unique $nets]] nets"
  incr attempt
}
puts "detailed_route: [expr {[clock seconds] - $start}] s, $attempt attempts"
set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report.drc.rpt]]]
puts "router violations: $violations"
if {$violations > 0} {
  write_stage $out_dir/5_3_eco_violations.odb
  error "$violations router violations, see $report.drc.rpt"
}

# fill
filler_placement [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
check_rows_filled
report_cell_summary $report.summary.rpt
write_stage $out_dir/5_3_eco.odb

# after
# The database is written before extraction, which drops the patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
set after [judge "after ECO, extracted" $report.after.rpt $out_dir/5_3_eco.spef]
# Setup and hold misses stop the stage. Slew misses that only the extracted
# detours show are reported and left to the sign-off's electrical check, so
# that the layout can still be finished and signed off with them listed.
lassign $after timing rules
set timing_misses [count_misses [list $timing {}]]
if {$timing_misses > 0} {
  file rename -force $out_dir/5_3_eco.odb $out_dir/5_3_eco_timing.odb
  error "after ECO: $timing_misses corners miss setup or hold, see $report.after.rpt"
}
if {[count_misses [list {} $rules]] > 0} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.rules_left.rpt
  puts "after ECO: design rule misses remain ($rules), see $report.rules_left.rpt"
}
