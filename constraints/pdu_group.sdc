# Cluster-group partition pdu_group
#
# The flow reads this file alone and leaves scan_en free, so that shift paths
# get hold repair too. The sign-off modes set sdc_mode and scan_en first.
# The budgets follow from the top's, as derived in the constraints document.

if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# Clock
if {!$shift} {
    create_clock -name core_clk -period 1176.47 [get_ports clk]
} else {
    create_clock -name core_clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The header SRAMs and metadata register files have only a typical Liberty
# view, so their own delays get twice the derate of the cells.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Port budgets, delay outside the partition in ps
if {!$shift} {
    set header_budget 500
    set reset_budget 700
    set cluster_write_budget 750
    set cluster_release_budget 710
    set return_budget 450
    set scan_budget 880
    set scan_enable_budget 588
} else {
    # 4 ns of the tester plus the top's share.
    foreach name {header reset cluster_write cluster_release return scan scan_enable} {
        set ${name}_budget 4300
    }
}

# Every partner of a port may be clocked up to 40 ps after this partition's
# registers, and at least 10 ps of top-level path lies between them.
set hold_budget -30

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Header bus and reclaim from the hub
set header_in [get_ports {hb_* reclaim*}]
set_input_delay {*}$core -max $header_budget $header_in
set_input_delay {*}$core -min $hold_budget $header_in

# Synchronized reset from the top
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min $hold_budget [get_ports rst_n]

# Cluster writes and releases
set_output_delay {*}$core -max $cluster_write_budget [get_ports cw_*]
set_output_delay {*}$core -min $hold_budget [get_ports cw_*]
set_input_delay {*}$core -max $cluster_release_budget [get_ports cr_*]
set_input_delay {*}$core -min $hold_budget [get_ports cr_*]

# Releases and completions to the arbiter
set returns [get_ports {rel_* done_*}]
set_output_delay {*}$core -max $return_budget $returns
set_output_delay {*}$core -min $hold_budget $returns

# Scan
# scan_en is held by case analysis in both sign-off modes, so its delay only
# sizes the flow's buffer tree.
set_input_delay {*}$core -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core -min $hold_budget [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min $hold_budget [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min $hold_budget [get_ports scan_out*]
