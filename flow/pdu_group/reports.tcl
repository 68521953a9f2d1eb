# Stage reports shared by the clock tree, routing and finishing stages

set report_corners {slow fast}

# Setup and hold at each corner in ps, written as a table and returned as
# {corner {setup_wns setup_tns hold_wns hold_tns}}
proc report_timing_summary {label path} {
  global report_corners
  set summary {}
  set file [open $path w]
  puts $file "# $label"
  puts $file [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $report_corners {
    set scene [sta::find_scene $corner]
    set row {}
    foreach side {max min} {
      lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    dict set summary $corner $row
    puts $file [format "%-8s %10.2f %12.2f %10.2f %12.2f" $corner {*}$row]
  }
  close $file
  foreach corner $report_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end >> $path
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end >> $path
  }
  report_checks -scenes slow -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $path
  report_checks -scenes fast -path_delay min -group_path_count 2 -fields {slew cap fanout} >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "$label\n[exec head -[expr {[llength $report_corners] + 2}] $path]"
  return $summary
}

# Nets of the clock tree from the clk port, through buffers, inverters and
# clock gates, as {net gated} pairs. gated is 1 below a clock gate.
proc clock_tree_nets {} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    lappend found $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [expr {$gated || [string match ICG* [$master getName]]}]
          lappend queue [list [$output getNet] $below]
        }
      }
    }
  }
  return $found
}

# Latency of a register clock pin at each corner, midway between early and
# late, in ps
proc clock_pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend times $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# Registers that capture from an input port or launch to an output port
# through logic, scan and clock ports aside
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set registers {}
  set visited {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|scan_en|scan_in.*|scan_out.*)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $visited f$net]} {
      continue
    }
    dict set visited f$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        dict set registers [$inst getName] 1
      } elseif {![string match fake* $master] && ![string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $visited b$net]} {
      continue
    }
    dict set visited b$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        dict set registers [$inst getName] 1
      } elseif {![string match fake* $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return [lmap name [dict keys $registers] {sta::find_pin $name/CLK}]
}

# Clock latency, spread and slew at the register clock pins, the port
# registers' distance from the mean, and the worst slew at any pin of the
# tree (buffers, gates and clock pins), per corner
proc report_clock_tree {path {corners {}}} {
  global report_corners
  if {$corners eq {}} {
    set corners $report_corners
  }
  set tree_pins {}
  set buffers 0
  foreach entry [clock_tree_nets] {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      lappend tree_pins [sta::find_pin [$iterm getName]]
      if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  sta::worst_slack_cmd max
  set registers {}
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    if {[string match SDF* [get_property [$pin instance] ref_name]]} {
      lappend registers $pin
      dict set latencies [get_full_name $pin] [clock_pin_latency $pin]
    }
  }
  set port_registers [lmap pin [port_register_clock_pins] {get_full_name $pin}]

  set file [open $path w]
  puts $file "clock buffers: $buffers, register clock pins: [llength $registers], port registers: [llength $port_registers], clock tree pins: [llength $tree_pins]"
  puts $file [format "%-8s %8s %8s %8s %8s %10s %10s %10s" corner min_ps mean_ps max_ps spread_ps port_off_ps reg_slew_ps tree_slew_ps]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set values [lmap name [dict keys $latencies] {dict get $latencies $name $corner}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_off 0.0
    foreach name $port_registers {
      set port_off [expr {max($port_off, abs([dict get $latencies $name $corner] - $mean))}]
    }
    set register_slew 0.0
    foreach pin $registers {
      set vertex [lindex [$pin vertices] 0]
      set register_slew [expr {max($register_slew, [$vertex slew_scenes_string rise $scene max 0 3])}]
    }
    set tree_slew 0.0
    set worst {}
    foreach pin $tree_pins {
      foreach vertex [$pin vertices] {
        set slew [$vertex slew_scenes_string rise $scene max 0 3]
        if {$slew > $tree_slew} {
          set tree_slew $slew
          set worst [get_full_name $pin]
        }
      }
    }
    puts $file [format "%-8s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %10.1f  %s" $corner \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
      $port_off $register_slew $tree_slew $worst]
  }
  close $file
  foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 >> $path
  }
  puts "clock tree\n[exec head -[expr {[llength $corners] + 2}] $path]"
}

# Cell count and area, SLVT share and utilization
proc report_cell_summary {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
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
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set file [open $path w]
  puts $file [format "cells %d\nbuffers %d\nslvt_cells %d (%.1f%%)\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.2f%%" \
    $cells $buffers $slvt [expr {100.0 * $slvt / $cells}] $cell_area $macro_area $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $file
  puts [exec cat $path]
}

# Every row must end up covered from end to end by cells, taps and fill.
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows 0
  set gaps {}
  foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set x [$box xMin]
    if {[dict exists $covered [$box yMin]]} {
      foreach span [lsort -integer -index 0 [dict get $covered [$box yMin]]] {
        lassign $span x0 x1
        if {$x1 <= $x || $x0 >= [$box xMax]} {
          continue
        }
        if {$x0 > $x} {
          break
        }
        set x [expr {max($x, $x1)}]
      }
    }
    if {$x < [$box xMax]} {
      lappend gaps [format "%s at x %.3f um" [$row getName] [expr {double($x) / [$block getDbUnitsPerMicron]}]]
    }
  }
  if {$rows == 0} {
    error "check_rows_filled: the block has no rows"
  }
  if {[llength $gaps]} {
    error "[llength $gaps] of $rows rows have a gap, first [lrange $gaps 0 4]"
  }
  puts "check_rows_filled: all $rows rows are covered"
}
