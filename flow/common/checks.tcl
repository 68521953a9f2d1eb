# Stage checks that stop the flow: constraints, macros and supplies

# Read an SDC and stop if any of its constraints matches nothing
proc read_sdc_checked {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "read_sdc $file: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects|matched nothing)} $log]
  if {$misses > 0} {
    error "$file: $misses constraints match nothing"
  }
}

# Stop on unconstrained endpoints, unclocked registers or combinational loops
proc check_constraints_clean {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {[regexp -line {^Warning: .*(unconstrained endpoint|no clock|combinational loop|generated clock)} $report line]} {
    error "constraints: $line"
  }
}

# Every macro is placed, inside the core, on the manufacturing grid and
# clear of every other macro
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance is on a net
proc check_supplies_connected {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}
