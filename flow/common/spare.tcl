# Procedures of the spare-cell stage, at either level

# logic cells
# Standard logic cells outside the partitions and outside any placement
# group. At the top the groups are the fenced port-buffer bands, so what is
# left is the spine and the register-file corner.
proc spare_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# anchors
# The core is cut into tiles of about pitch um. Each tile that holds at
# least min_cells logic cells gets one group, anchored at the logic cell
# nearest the tile's centre, so that the group lands among the logic that
# it serves and not in an SRAM or an empty corner. Logic in sparse tiles
# (the top's channels) can then lie far from every group, so while any
# logic cell is farther than fill_reach from every anchor, the farthest one
# becomes an anchor too.
proc spare_anchors {cells pitch min_cells fill_reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {max(1, round([$core dx] / ($pitch * $dbu)))}]
  set rows [expr {max(1, round([$core dy] / ($pitch * $dbu)))}]
  set tile_x [expr {double([$core dx]) / $columns}]
  set tile_y [expr {double([$core dy]) / $rows}]

  set tiles [dict create]
  set points {}
  foreach inst $cells {
    lassign [inst_centre $inst] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_x))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_y))}]
    dict lappend tiles [list $row $column] [list $x $y]
    lappend points [list $x $y $column $row]
  }

  set anchors {}
  foreach tile [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $tiles]]] {
    set tile_points [dict get $tiles $tile]
    if {[llength $tile_points] < $min_cells} {
      continue
    }
    lassign $tile row column
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_x}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_y}]
    set best {}
    set best_distance Inf
    foreach point $tile_points {
      lassign $point x y
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend anchors [list spare_x${column}_y${row} {*}$best]
  }
  set tile_anchors [llength $anchors]

  # farthest logic first
  set limit [expr {$fill_reach * $dbu}]
  set nearest [lmap point $points {expr {Inf}}]
  set added {}
  while {1} {
    set new_anchors [expr {[llength $added] ? [lrange $anchors end end] : $anchors}]
    set worst -1.0
    set worst_index -1
    set index 0
    foreach point $points distance $nearest {
      lassign $point x y
      foreach anchor $new_anchors {
        lassign $anchor name anchor_x anchor_y
        set distance [expr {min($distance, hypot($x - $anchor_x, $y - $anchor_y))}]
      }
      lset nearest $index $distance
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $limit} {
      break
    }
    lassign [lindex $points $worst_index] x y column row
    set name spare_x${column}_y${row}
    set suffix 1
    while {[lsearch -exact -index 0 $anchors $name] >= 0} {
      set name spare_x${column}_y${row}_[incr suffix]
    }
    lappend anchors [list $name $x $y]
    lappend added $name
  }
  puts [format "spare tiles: %d x %d of %.1f x %.1f um, %d with at least %d logic cells, %d more groups for logic beyond %.1f um" \
    $columns $rows [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}] $tile_anchors $min_cells [llength $added] $fill_reach]
  return $anchors
}

proc make_spare_inst {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spare $name could not be created"
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# groups
# Each group's cells are created at its anchor, and the legalizer then puts
# them into the free sites around it. Every signal input, the flops' clock,
# data, scan data and scan enable included, is tied low by a tie cell of the
# group, which drives at most tie_loads pins, and every output stays open.
# Every name starts with spare_, which is how a later fix finds them.
proc insert_spare_groups {anchors mix tie_master tie_loads} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach anchor $anchors {
    lassign $anchor group x y
    set members {}
    foreach {master count} $mix {
      set base [lindex [cell_flavour $master] 0]
      for {set index 0} {$index < $count} {incr index} {
        lappend members [make_spare_inst ${group}_${base}_$index $master $x $y]
      }
    }

    set pins [concat {*}[lmap inst $members {signal_inputs $inst}]]
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
      set index [llength $ties]
      set tie [make_spare_inst ${group}_tie_$index $tie_master $x $y]
      set net [odb::dbNet_create $block ${group}_low_$index]
      $net setSigType SIGNAL
      set outputs [lmap iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set iterm
      }]
      if {[llength $outputs] != 1} {
        error "tie cell $tie_master has [llength $outputs] outputs"
      }
      [lindex $outputs 0] connect $net
      foreach pin [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
        $pin connect $net
      }
      lappend ties $tie
    }
    dict set groups $group [concat $members $ties]
  }
  return $groups
}

# Placed spares and their tie nets carry do-not-touch, set once they are
# connected and legalized, since odb refuses both on such a cell.
proc keep_spares {groups} {
  foreach inst [concat {*}[dict values $groups]] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# Only spare cells may be new, and no other cell may have moved, flipped or
# changed its master.
proc check_only_spares_changed {old_cells} {
  set other [lmap name [changed_cells $old_cells] {
    if {[string match spare_* $name]} continue
    set name
  }]
  if {[llength $other]} {
    error "[llength $other] cells other than spares changed, first [lrange $other 0 4]"
  }
}

# reach
# The distance from every logic cell to the centre of the nearest group,
# as {worst_um cell group}
proc spare_reach {cells groups} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set centres [dict create]
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [inst_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $group [list [expr {double($sum_x) / [llength $members]}] [expr {double($sum_y) / [llength $members]}]]
  }
  set worst [list 0.0 {} {}]
  foreach inst $cells {
    lassign [inst_centre $inst] x y
    set nearest Inf
    set nearest_group {}
    dict for {group centre} $centres {
      lassign $centre group_x group_y
      set distance [expr {hypot($x - $group_x, $y - $group_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    set nearest [expr {$nearest / $dbu}]
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest [$inst getName] $nearest_group]
    }
  }
  return $worst
}

proc report_spares {groups path} {
  set file [open $path w]
  set area 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $file [format "%-44s %-24s %10s %10s %s" instance master x_um y_um orient]
  dict for {group members} $groups {
    foreach inst $members {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      puts $file [format "%-44s %-24s %10.3f %10.3f %s" [$inst getName] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  close $file
  return $area
}
