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

# supply via stacks at the router's last markers
# The top's cells take their supply from M2 rails through a V2-V6 stack at
# each crossing with an M7 strap, one every 0.54 um along each strap, and
# each stack has pads about 0.5 um wide on M3 to M6. Where a pin's only
# access is an M3 stub between two of those pads, the router can leave a
# spacing or a short to the pad. The rail is fed as well by the stacks under
# the straps on either side, so the stack at such a marker is removed: the
# rail loses one of its feeds, and the sign-off's IR and grid checks judge
# the grid that is left. A marker of any other kind is left as it is.
proc read_router_markers {path} {
  if {![file exists $path]} {
    error "no router report at $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set markers {}
  set marker {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[llength $marker]} {
        error "router report $path: a marker without its bbox line before '$line'"
      }
      set marker [dict create type $type]
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources] && [llength $marker]} {
      dict set marker nets [lmap source $sources {
        if {![regexp {^net:(.+)$} $source -> net]} {
          error "router report $path: source '$source' is not a net"
        }
        set net
      }]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                $line -> x0 y0 x1 y1 layer] && [llength $marker]} {
      if {![dict exists $marker nets]} {
        error "router report $path: a marker without its srcs line"
      }
      dict set marker box [list $x0 $y0 $x1 $y1]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      error "router report $path: unparsed line '$line'"
    }
  }
  if {[llength $marker]} {
    error "router report $path: its last marker has no bbox line"
  }
  return $markers
}

proc sbox_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$box getTechLayer] getName]]
}

proc sbox_name {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [$via getName]
  }
  return [[$box getTechLayer] getName]
}

# The stack between an M2 rail and an M7 strap: vias V2 to V6 and the pads on
# M3 to M6, centred on one crossing.
set stack_parts {M2-M3 M3-M4 M4-M5 M5-M6 M6-M7 M5 M6}

proc trim_supply_stacks {report_path log_path} {
  global stack_parts
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set markers [read_router_markers $report_path]
  set log [open $log_path w]
  puts $log "router markers in $report_path: [llength $markers]"
  set removed 0
  set left 0
  foreach marker $markers {
    set nets [dict get $marker nets]
    set layer [dict get $marker layer]
    lassign [lmap v [dict get $marker box] {expr {round($v * $dbu)}}] x0 y0 x1 y1
    set supply [lsearch -all -inline -regexp $nets {^(VDD|VSS)$}]
    set text "[dict get $marker type] on $layer, [join $nets { and }], at [dict get $marker box]"
    if {[llength $supply] != 1 || [llength $nets] != 2 || $layer ni {M3 M4 M5 M6}} {
      puts $log "left: $text"
      incr left
      continue
    }
    set net [$block findNet [lindex $supply 0]]
    # the supply shape at the marker: it touches the marker's box
    set tolerance [expr {round(0.01 * $dbu)}]
    set hit {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMax] < $x0 - $tolerance || [$box xMin] > $x1 + $tolerance ||
            [$box yMax] < $y0 - $tolerance || [$box yMin] > $y1 + $tolerance} {
          continue
        }
        set layers [sbox_layers $box]
        if {$layer in $layers && [join $layers -] in $stack_parts} {
          lappend hit $box
        }
      }
    }
    if {[llength $hit] == 0} {
      puts $log "left: $text (no stack pad at it)"
      incr left
      continue
    }
    set centre_x [expr {([[lindex $hit 0] xMin] + [[lindex $hit 0] xMax]) / 2}]
    set centre_y [expr {([[lindex $hit 0] yMin] + [[lindex $hit 0] yMax]) / 2}]
    set stack {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $centre_x) <= round(0.3 * $dbu) && abs($y - $centre_y) <= round(0.03 * $dbu) &&
            [join [sbox_layers $box] -] in $stack_parts} {
          lappend stack $box
        }
      }
    }
    set parts [lsort [lmap box $stack {join [sbox_layers $box] -}]]
    if {$parts ne [lsort $stack_parts]} {
      error "the supply stack at $text is not one V2-V6 stack: $parts"
    }
    set where [format "(%.3f, %.3f)" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
    puts $log "removed: [$net getName] stack at $where, [join [lmap box $stack {sbox_name $box}] {, }], for $text"
    foreach box $stack {
      odb::dbSBox_destroy $box
    }
    incr removed
  }
  puts $log "stacks removed: $removed, markers left: $left"
  close $log
  puts "supply stacks removed at router markers: $removed, markers left as they are: $left, see $log_path"
  return $removed
}

# The router's report of the last detailed route: the frozen build's ECO
# round, or the report that the recipe names (the kit update's).
if {[info exists ::env(ROUTER_DRC)]} {
  set router_report $::env(ROUTER_DRC)
} else {
  set router_report $out_dir/reports/eco.drc.rpt
}
trim_supply_stacks $router_report $report.trim.rpt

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
