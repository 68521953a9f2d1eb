# Full scan by odb: flop swap before placement, stitching by location after

# Replace every DFFHQN/DFFHQ flop by the SDFH of equal drive and threshold.
# SDFH has only QN, so a DFFHQx4 gets an inverter behind it. SE goes to the
# scan enable port and SI to the flop's own QN until the chains are stitched.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|ASYNC)} $old_master]} {
      continue
    }
    if {![regexp {^DFFH(QN?)x(\d)_ASAP7_75t_(\w+)$} $old_master -> output drive vt]} {
      error "no scan twin for [$inst getName] ($old_master)"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    [$flop findITerm SE] connect $enable_net
    if {$output eq "QN"} {
      set qn_net $output_net
    } else {
      set qn_net [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$vt] ${name}_q]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $output_net
      incr inverted
    }
    [$flop findITerm QN] connect $qn_net
    [$flop findITerm SI] connect $qn_net
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped, $inverted with an output inverter"
  scan_free_tied_outputs
  return $swapped
}

# Scan outputs come out of synthesis tied low, through buffers. The tie
# cone goes now, before the resizer has seen it, and the port stays
# undriven until stitching.
proc scan_free_tied_outputs {} {
  set block [ord::get_db_block]
  set freed 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set driver [scan_driver [$bterm getNet]]
    set inst $driver
    while {$inst ne {} && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set inst [scan_driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq {} || ![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    [$driver findITerm Y] disconnect
    scan_destroy_unused $driver
    incr freed
  }
  puts "scan_free_tied_outputs: $freed scan outputs freed"
}

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc scan_destroy_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [scan_driver $net]
    if {[llength [$net getITerms]] == ($driver ne {})} {
      if {$driver ne {}} {
        [lindex [$net getITerms] 0] disconnect
        scan_destroy_unused $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a strip as a snake of bands: north to south or back.
proc scan_snake {flops band southward} {
  set rows [dict create]
  foreach flop $flops {
    lassign [scan_location $flop] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$southward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap pair $row {lindex $pair 1}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc scan_reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Detach whatever still drives a scan output net. scan_swap has removed
# the tie cones already. Cells are never deleted here: once the resizer has
# run, a deleted cell's pins stay in its tables and repair_design crashes.
proc scan_free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

# Stitch all SDFH flops into chains of equal length, one per vertical strip,
# from scan_in[k] to scan_out[k]. A flop named in avoid_last never ends a
# chain (the first stage of a synchronizer, at the top).
proc scan_stitch {chain_count {avoid_last {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [scan_location $inst] 0] $inst]
    }
  }
  set flops [lmap pair [lsort -integer -index 0 $flops] {lindex $pair 1}]
  set total [llength $flops]
  if {$total < 2 * $chain_count} {
    error "scan_stitch: only $total scan flops for $chain_count chains"
  }

  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $total / $chain_count}]
    set strip [lrange $flops $first [expr {$last - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [scan_snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [scan_snake [lrange $strip $half end] $band 0]]
    if {[lsearch -exact $avoid_last [[lindex $order end] getName]] >= 0} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous $in_net
    foreach flop $order {
      scan_reconnect [$flop findITerm SI] $previous
      set previous [[$flop findITerm QN] getNet]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer [scan_driver $out_net]
    if {$port_buffer ne {}} {
      set out_net [[$port_buffer findITerm A] getNet]
      if {![regexp {^BUF} [[$port_buffer getMaster] getName]] || [scan_driver $out_net] ne {}} {
        error "scan_stitch: scan_out\[$chain\] is driven by [$port_buffer getName]"
      }
    }
    set tail [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    lassign [scan_location $tail] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    puts "scan_stitch: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [$tail getName]"
    set first $last
  }
}

# Scan inputs reached from a net through buffers, and whether the port net
# is among the nets passed
proc scan_next {net out_net} {
  set found {}
  if {$net eq $out_net} {
    lappend found $out_net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_next [$output getNet] $out_net]
        }
      }
    }
  }
  return $found
}

# Follow each chain from scan_in[k] through SI and QN to scan_out[k].
proc scan_trace {chain_count} {
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {$net ne $out_net} {
      set next [scan_next $net $out_net]
      if {[llength $next] != 1} {
        error "scan_trace: chain $chain forks or breaks after $length flops at [$net getName]"
      }
      if {$next eq $out_net} {
        break
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
  }
  return $lengths
}
