# Procedures of the repair rounds on a routed database, at either level

# Liberty by corner, with the level's own views (a dict of corner and files)
# The kit's library list knows SS and FF only, so the typical corner's TT
# files are named from the FF ones.
proc read_eco_liberty {corners {views {}}} {
  global lib_dir sram_masters
  define_corners {*}$corners
  foreach corner $corners {
    set files [kit_liberty_files [expr {$corner eq "slow" ? "slow" : "fast"}]]
    if {$corner eq "typical"} {
      set files [string map {_FF_ _TT_} $files]
    }
    foreach master $sram_masters {
      lappend files $lib_dir/$master.lib
    }
    if {[dict exists $views $corner]} {
      lappend files {*}[dict get $views $corner]
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}

# extraction
# Extraction rewrites the wires and drops the router's patches, after which
# the router found 414,445 violations in its first pass on the partition. A
# session that edits and writes the database therefore never extracts it
# before writing: the calling script runs again with ECO_STEP=extract, reads
# the same inputs up to this call, extracts here and exits.
proc extract_in_own_session {script rules spef} {
  if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ECO_SPEF)
    exit
  }
  set start [clock seconds]
  file delete $spef
  exec env ECO_STEP=extract ECO_SPEF=$spef openroad -exit -no_init -threads [sta::thread_count] $script >@stdout 2>@1
  if {![file exists $spef]} {
    error "extraction wrote no $spef"
  }
  puts "extraction with [file tail $rules]: [expr {[clock seconds] - $start}] s"
}

# estimation RC
# rc_file is the platform's setRC.tcl or the kit update's raised one, and
# layers holds {layer resistance} pairs that a level sets beyond it.
proc set_estimation_rc {rc_file {layers {}}} {
  uplevel #0 [list source $rc_file]
  foreach {layer resistance} $layers {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer M5
}

# judgement on a SPEF
# Each corner reads the SPEF on its own, or the fast corner keeps the slow
# one's parasitics. The SDC follows the parasitics, because the top's port
# budgets count from the mean clock arrival. timing is the level's report
# proc, which returns {corner {setup_wns setup_tns hold_wns hold_tns ...}}.
proc judge {label path spef corners sdc timing} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set summary [$timing $label $path]
  # The violation counts crash (signal 11 in CheckFanouts) in a session
  # where report_check_types has not run yet.
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set rules [dict create slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
  puts "$label: design rule violations $rules"
  return [list $summary $rules]
}

# setup and hold misses as {corner check wns}
proc timing_misses {judgement} {
  set misses {}
  dict for {corner row} [lindex $judgement 0] {
    foreach index {0 2 4} check {setup hold hold_scan_en_free} {
      if {$index < [llength $row] && [lindex $row $index] < 0.0} {
        lappend misses [list $corner $check [lindex $row $index]]
      }
    }
  }
  return $misses
}

proc rule_misses {judgement} {
  return [tcl::mathop::+ {*}[dict values [lindex $judgement 1]]]
}

# snapshots
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_pin_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

# Macros, partitions and the block's pins, which no ECO may move
proc fixed_snapshot {} {
  set block [ord::get_db_block]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set fixed "instance [$inst getName]" [list [$inst getLocation] [$inst getOrient]]
    }
  }
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set fixed "pin [$bterm getName]" [lsort $boxes]
  }
  return $fixed
}

proc check_fixed_unchanged {old} {
  set now [fixed_snapshot]
  set moved {}
  dict for {name place} $old {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] || [dict size $now] != [dict size $old]} {
    error "[llength $moved] macros, partitions or pins moved or lost, first [lrange $moved 0 4]"
  }
  puts "macros, partitions and pins: [dict size $old] unchanged"
}

# Cells that are new, resized, moved, flipped or removed since the snapshot
proc changed_cells {old_cells} {
  set block [ord::get_db_block]
  set changed [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $now} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $old_cells] {
    if {![dict exists $seen $name]} {
      dict set changed $name 1
    }
  }
  return [dict keys $changed]
}

# Nets that are new, removed or connect other pins since the snapshot
proc changed_nets {old_pins} {
  set now [net_pin_snapshot]
  set changed {}
  dict for {name pins} $now {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $pins} {
      lappend changed $name
    }
  }
  foreach name [dict keys $old_pins] {
    if {![dict exists $now $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# far-end slew buffers
# Load pins that extraction puts over the slew limit sit at the end of long
# wires. The resizer times a net that it has just split without a wire
# (EST-0027), so its buffer beside the driver looked like a cure and left
# the long wire behind it. Each such net gets a buffer halfway along,
# driving only the loads over the limit. Driver pins over the limit are
# left to repair_design, which sizes them against the extracted wire.
proc slew_violator_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "slew violator $name is not a pin"
      }
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "cannot read slew violator line '$line'"
    }
  }
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "[sta::max_slew_violation_count] slew violations, but none read from report_check_types"
  }
  return $pins
}

proc insert_far_end_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  set buffers 0
  dict for {net_name loads} $far_loads {
    set driver {}
    foreach iterm [[$block findNet $net_name] getITerms] {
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
    set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
    # Without a name of its own, insert_buffer crashed (signal 11 in makeNewInstName).
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $loads {lindex $load 0}] -location $location \
      -buffer_name far_end_$buffers -net_name far_end_net_$buffers
    incr buffers
  }
  puts "far-end slew: $buffers buffers inserted halfway on [dict size $far_loads] nets"
  return $buffers
}

# hold top-ups
# repair_timing can end with endpoints still under the hold margin
# (RSZ-0064). Each endpoint whose hold slack is below slack_limit gets a
# delay cell in front of its pin, when its setup slack at setup_corner is at
# least setup_floor; the slacks are in ps.
proc hold_topups {delay_cell slack_limit setup_floor setup_corner {rounds 2}} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $slack_limit -group_path_count 200 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set setup_end [find_timing_paths -path_delay max -to $pin -corner $setup_corner]
      if {[llength $setup_end] == 0 || [[lindex $setup_end 0] slack] < $setup_floor * 1e-12} {
        puts "hold top-up: [get_full_name $pin] left, setup slack cannot pay for a delay cell"
        continue
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name hold_topup_${round}_$inserted -net_name hold_topup_net_${round}_$inserted
      incr inserted
    }
    incr total $inserted
    if {$inserted == 0} {
      break
    }
  }
  puts "hold top-up: $total delay cells"
  return $total
}

# legalization of new and resized cells
# Unchanged cells are locked, so that the legalizer moves nothing whose
# wiring stays, and so are macros and partitions, which no ECO moves.
# A new cell whose centre the repair put inside an exclusive region joins
# the region's group. The top fences its cluster port buffers into bands
# along the die edge, and hold buffers in front of them could otherwise
# only be placed beyond the partitions, farther than the legalizer reaches
# (DPL-0036 on four of them in a trial). The centre is taken into the core
# first, since the repair puts a cell at its pin, and port pins stand
# outside the core.
proc legalize_changed {old_cells} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE" && [llength [$region getGroups]]} {
      foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
      }
    }
  }
  set core [$block getCoreArea]
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  if {$joined} {
    puts "legalization: $joined new cells joined the exclusive region they stand in"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set unchanged [expr {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]}]
    if {($unchanged && $status eq "PLACED") || ([[$inst getMaster] isBlock] && $status ne "LOCKED")} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
}

proc routed_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set net
  }]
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
  set margin [$block getDbUnitsPerMicron]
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

# route and count the markers left
proc detailed_route_with_retry {drc_report {options {}}} {
  set start [clock seconds]
  set attempt 1
  set retried {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$options} message]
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
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_report]]]
  puts "router violations: $markers"
  return $markers
}

# fill
# Each filler takes the threshold flavour of its neighbours, and both levels
# use SLVT and RVT cells as well as LVT, so every flavour needs fillers.
proc fill_rows {} {
  filler_placement [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  global_connect
  check_placement
  check_rows_filled
}

# after
# The database is written before extraction, which drops the patches.
# Setup and hold misses stop the stage, and the database is renamed so that
# nothing downstream reads it. Design rule misses are reported and left to
# the sign-off's electrical check.
proc judge_written {label report db spef rules corners sdc timing} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set judgement [judge $label $report.after.rpt $spef $corners $sdc $timing]
  check_judgement $judgement $db $report
  return $judgement
}

proc check_judgement {judgement db report} {
  set misses [timing_misses $judgement]
  if {[llength $misses]} {
    set kept [file rootname $db]_timing.odb
    file rename -force $db $kept
    error "after ECO: setup or hold missed ($misses), see $report.after.rpt; database kept as $kept"
  }
  if {[rule_misses $judgement] > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.rules_left.rpt
    puts "after ECO: design rule misses remain ([lindex $judgement 1]), see $report.rules_left.rpt"
  }
}

# partition clock arrival
# A partition's registers are clocked its view's tree latency after its clk
# pin, measured against the mean of the top's core_clk registers with the
# top's report procs (flow/dupion_pdu/reports.tcl). Pins later than limit
# (ps) are returned as {corner pin offset}.
proc late_partition_clocks {master corners limit report} {
  report_clock_alignment $report $corners
  set late {}
  foreach corner $corners {
    set core [mean_clock_arrival core_clk $corner]
    set latency [view_latency $corner]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set iterm [$inst findITerm clk]
      set offset [expr {[pin_latency $iterm $corner] + $latency - $core}]
      if {$offset > $limit} {
        lappend late [list $corner [$iterm getName] [format %.1f $offset]]
      }
    }
  }
  return $late
}

# kit update
proc read_cell_list {path} {
  set file [open $path]
  set names [dict create]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set names [lindex $line 0] 1
    }
  }
  close $file
  if {[dict size $names] == 0} {
    error "$path lists no cells"
  }
  return $names
}

proc banned_instances {banned} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc dont_use_cells {} {
  utl::redirectStringBegin
  report_dont_use
  set lines [split [string trim [utl::redirectStringEnd]] "\n"]
  if {[lindex $lines 0] ne "Don't Use Cells:"} {
    error "report_dont_use: unexpected first line '[lindex $lines 0]'"
  }
  set cells [dict create]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      error "report_dont_use: cannot read '$line'"
    }
    dict set cells $name 1
  }
  return $cells
}

proc cell_flavour {name} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

# output drive resistance, and a clock pin for flops, latches and gates
proc cell_drive {cell} {
  set resistance 0.0
  set clocked 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port is_clock]} {
      set clocked 1
    }
    if {[get_property $port direction] eq "output"} {
      set resistance [expr {$resistance + [get_property $port drive_resistance]}]
    }
  }
  return [list $resistance $clocked]
}

# The allowed cell that replaces a banned one. Equivalence (function, pins
# and timing arcs) is the sta's. A logic cell takes the next larger SLVT
# drive, else the LVT cell of the same drive; a flop, latch or clock gate
# takes its LVT twin, else its RVT twin.
proc allowed_equivalent {cell cells unusable} {
  lassign [cell_flavour [get_name $cell]] base
  lassign [cell_drive $cell] resistance clocked
  set stronger {}
  set twins [dict create]
  dict for {name other} $cells {
    if {[dict exists $unusable $name] || [llength [cell_flavour $name]] == 0 || ![sta::equiv_cells $cell $other]} {
      continue
    }
    lassign [cell_flavour $name] other_base vt
    if {$other_base eq $base} {
      dict set twins $vt $name
    }
    set other_resistance [lindex [cell_drive $other] 0]
    if {$vt eq "SL" && $other_resistance < $resistance} {
      lappend stronger [list $name $other_resistance]
    }
  }
  if {!$clocked && [llength $stronger]} {
    return [lindex [lsort -real -decreasing -index 1 $stronger] 0 0]
  }
  foreach vt {L R} {
    if {$vt eq "R" && !$clocked} {
      break
    }
    if {[dict exists $twins $vt]} {
      return [dict get $twins $vt]
    }
  }
  error "no allowed equivalent of [get_name $cell]"
}

# Every instance of a banned master is replaced, and the choices are written
# to report. The Liberty cells of the first corner stand for each name.
proc swap_banned_cells {banned report} {
  set unusable [dict merge [dont_use_cells] $banned]
  set cells [dict create]
  foreach cell [get_lib_cells */*] {
    if {![dict exists $cells [get_name $cell]]} {
      dict set cells [get_name $cell] $cell
    }
  }
  set choices [dict create]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $banned $master]} {
      continue
    }
    if {![dict exists $choices $master]} {
      if {![dict exists $cells $master]} {
        error "banned master $master has no Liberty cell"
      }
      dict set choices $master [allowed_equivalent [dict get $cells $master] $cells $unusable]
    }
    replace_cell [$inst getName] [dict get $choices $master]
    dict incr counts $master
  }
  set file [open $report w]
  puts $file [format "%-28s %-28s %8s" banned replacement instances]
  dict for {master count} $counts {
    puts $file [format "%-28s %-28s %8d" $master [dict get $choices $master] $count]
  }
  close $file
  puts "swap: [tcl::mathop::+ 0 {*}[dict values $counts]] instances of [dict size $counts] banned masters\n[exec cat $report]"
  return $counts
}
