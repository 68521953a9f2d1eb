# dupion_pdu stage reports, on top of the partition's (flow/pdu_group/reports.tcl)

source [file dirname [info script]]/../pdu_group/reports.tcl

# The partition's version pops its queue by copying it, which took minutes
# on the top's 48,000 cells. Same traversal, indexed queue.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set visited [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|axi_clk|scan_en|scan_in.*|scan_out.*)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend queue [list [expr {[$bterm getIoType] eq "INPUT"}] [$bterm getNet]]
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] forward net
    if {[dict exists $visited $forward$net]} {
      continue
    }
    dict set visited $forward$net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        dict set registers [$inst getName] 1
      } elseif {![string match fake* $master] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend queue [list $forward [$other getNet]]
          }
        }
      }
    }
  }
  return [lmap name [dict keys $registers] {sta::find_pin $name/CLK}]
}

# A partition's flops are clocked its own tree's latency after its clk pin.
# That latency is read from its view's clock-tree path, midway between the
# min and max rising values, as the top's own latencies are counted.
proc view_latency {corner} {
  global view_dir partition_master
  set text [exec cat $view_dir/${partition_master}_$corner.lib]
  if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> early late]} {
    error "no clock-tree path on clk in the $corner view"
  }
  return [expr {($early + $late) / 2.0}]
}

proc pin_latency {iterm corner} {
  return [dict get [clock_pin_latency [sta::find_pin [$iterm getName]]] $corner]
}

# Where the partitions' flops and the register files' clock pins are clocked
# against the mean of the top's core_clk flops, and axi_clk's mean against
# core_clk's, per corner
proc report_clock_alignment {path {corners {slow fast}}} {
  global partition_master
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file [format "%-8s %-52s %10s %10s %10s" corner pin arrival_ps latency_ps offset_ps]
  foreach corner $corners {
    set core [mean_clock_arrival core_clk $corner]
    set axi [mean_clock_arrival axi_clk $corner]
    puts $file [format "%-8s %-52s %10.1f %10s %10.1f" $corner "axi_clk registers, mean" $axi - [expr {$axi - $core}]]
    set inner [view_latency $corner]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set arrival [pin_latency $iterm $corner]
        set latency [expr {[$master getName] eq $partition_master ? $inner : 0.0}]
        puts $file [format "%-8s %-52s %10.1f %10.1f %10.1f" $corner [$iterm getName] $arrival $latency \
          [expr {$arrival + $latency - $core}]]
      }
    }
    puts $file [format "%-8s %-52s %10.1f" $corner "core_clk registers, mean" $core]
  }
  close $file
  puts "clock alignment\n[exec cat $path]"
}

# Stage timing as the sign-off modes see it, with scan_en held at 0, and
# hold once more with scan_en free, for the shift paths. Returns the table
# of report_timing_summary with hold_free_wns added to each corner's row.
# Left free, setup is bound by scan_en's own tree, which the sign-off modes
# never time (about -300 ps after the tree).
proc report_stage_timing {label path} {
  global report_corners
  set_case_analysis 0 [get_ports scan_en]
  set summary [report_timing_summary "$label, scan_en 0" $path]
  unset_case_analysis [get_ports scan_en]
  set file [open $path a]
  puts $file "\n# $label, scan_en free"
  puts $file [format "%-8s %10s %12s" corner hold_wns hold_tns]
  foreach corner $report_corners {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $file [format "%-8s %10.2f %12.2f" $corner $wns $tns]
    dict lappend summary $corner $wns
  }
  close $file
  report_checks -path_delay min -group_path_count 5 -format end >> $path
  puts "$label, scan_en free: [lmap corner $report_corners {format {%s hold %.2f} $corner [lindex [dict get $summary $corner] 4]}]"
  return $summary
}
