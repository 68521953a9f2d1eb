# dupion_pdu power grid, sourced by the floorplan after the taps

# layers
set_kit_rc
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $resistance
}

# nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core
# The via rows between M6 and M7 need a cut pitch of 0.078 um and those
# between M8 and M9 of 0.114 um, or the default arrays break the deck's spacing.
# M8 takes no strap wider than 2 um, so the mesh gets its conductance from
# the pitch, with the two nets spread evenly across it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset 2.0
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $upper_width -spacing [expr {$upper_pitch / 2 - $upper_width}] \
    -pitch $upper_pitch -offset 4.0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro straps
# The static IR check draws a macro's whole current at the middle of each of
# its supply pin shapes, so each macro grid puts a VDD/VSS pair of straps
# astride the macro's middle line. pdngen takes a macro grid's offset from the
# macro's own edge to the first strap's centre, in any orientation.
proc middle_offset {master width spacing pitch} {
  set macro_width [expr {[[[ord::get_db] findMaster $master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {fmod($macro_width / 2 - ($width + $spacing) / 2, $pitch)}]
}

# partitions
# The supply pins are M6 straps. Over a partition its own M7 straps replace
# the core's, at the same pitch.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_stripe -grid partition -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch \
  -offset [middle_offset $partition_master $m7_width $m7_width $m7_pitch]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# register files
# The supply pins are M4 bars, crossed by M5 and M6 straps of their own.
set sram_master fakeregfile_128x64
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient {R0 MY} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing 0.072 -pitch 2.7 \
  -offset [middle_offset $sram_master $sram_m5_width 0.072 2.7]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch \
  -offset [middle_offset $sram_master $m7_width $m7_width $m7_pitch]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
