# Black-box partition instances at the top
# The front end copies the partition's generate parameters onto each black-box
# instance (pdu_group #(.b(...), .c(...))), which OpenSTA can't read, so they
# are dropped here. The four placements must all be present.
select -assert-count 4 t:pdu_group

set dump [tee -q -s result.string dump t:pdu_group]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:pdu_group
}
