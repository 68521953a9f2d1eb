# Dupion-PDU top level, functional mode
set sdc_mode func

# Scan off
# scan_en is low in normal operation, so the clock gates follow their enables
# and the scan flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dupion_pdu.sdc]
