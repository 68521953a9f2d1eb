# The top spare stage's router-report reader (marker_nets in
# flow/dupion_pdu/spare.tcl), on a small block made here: the nets that a
# good report names, and an error for each bad report. The procedure is
# taken from the stage's script by its text, so that the stage runs nothing.
set here [file dirname [info script]]
# SPARE_STAGE names another copy of the script, to see the test fail on it.
if {[info exists ::env(SPARE_STAGE)]} {
  set stage $::env(SPARE_STAGE)
} else {
  set stage [file normalize $here/../../flow/dupion_pdu/spare.tcl]
}
set file [open $stage]
set text [read $file]
close $file
if {![regexp {\nproc marker_nets \{path\} \{\n.*?\n\}\n} $text procedure]} {
  error "no marker_nets procedure in $stage"
}
eval $procedure

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip markers]
foreach name {VDD {u_header\/stage2_clk} {head_data\[15\]} spare_x0_y3_low_2 n1} {
  odb::dbNet_create $block $name
}
[$block findNet VDD] setSpecial

set work $::env(WORK)
set failures 0
proc report {name text} {
  global work
  set path $work/$name.rpt
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $path
}
proc expect {label script want} {
  global failures
  if {[catch {uplevel 1 $script} got]} {
    set got "error: $got"
  }
  # An error is matched as a pattern, a list of names exactly.
  if {[string match "error: *" $want] ? [string match $want $got] : $got eq $want} {
    puts "pass: $label"
  } else {
    puts "FAIL: $label: got '$got', want '$want'"
    incr failures
  }
}
proc names {nets} {
  return [lsort [lmap net $nets {$net getName}]]
}

set good "violation type: Short
\tsrcs: net:head_data\\\[15\\\] net:spare_x0_y3_low_2
\tbbox = (19.8310, 121.4100) - (20.2910, 121.4280) on Layer M2
violation type: Short
\tsrcs: net:n1 inst:spare_x0_y3_SDFHx1_1
\tbbox = (19.9390, 121.6440) - (20.1830, 121.6620) on Layer M2
violation type: Metal Spacing
\tsrcs: net:VDD net:u_header\\/stage2_clk
\tbbox = (131.3860, 163.3590) - (131.4040, 163.3770) on Layer M2
"
expect "good report: signal nets, escapes kept, supply and instance left out" \
  {names [marker_nets [report good $good]]} \
  [list {head_data\[15\]} n1 spare_x0_y3_low_2 {u_header\/stage2_clk}]
expect "empty report" {names [marker_nets [report empty ""]]} {}
expect "unparsed line" \
  {marker_nets [report unparsed "$good\tcomment: more\n"]} {error: *unparsed line*comment: more*}
expect "unknown source" \
  {marker_nets [report source [string map {inst:spare pin:spare} $good]]} {error: *source 'pin:spare*neither a net nor an instance*}
expect "unknown net" \
  {marker_nets [report net [string map {net:n1 net:n2} $good]]} {error: *names net n2, which is not in the block*}
expect "missing report" {marker_nets $work/none.rpt} {error: *}

puts "spare-markers: $failures failed"
if {$failures} {
  exit 1
}
