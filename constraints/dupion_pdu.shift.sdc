# Dupion-PDU top level, scan shift mode
set sdc_mode shift

# Scan on
# scan_en is high for the whole shift, so every clock gate is open and every
# flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dupion_pdu.sdc]
