# Scan netlist of a placed or final database, without physical-only cells

set odb_file $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)

read_db $odb_file
set block [ord::get_db_block]

# physical-only masters
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical $name] >= 0} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical $name
  }
}
puts "physical-only masters left out: [lsort $physical]"

write_verilog -remove_cells $physical $netlist
puts "wrote $netlist"
