# Dupion-PDU top level
#
# The flow reads this file alone and leaves scan_en free, so that shift paths
# get hold repair too. The sign-off modes set sdc_mode and scan_en first.

if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# Clocks
if {!$shift} {
    create_clock -name core_clk -period 1176.47 [get_ports clk]

    # axi_clk is clk divided by two in the NPU's clock controller, rising with
    # every other core_clk edge, so the two are timed together. No path joins
    # the two pins, so with propagated clocks OpenSTA warns (STA-1062) and
    # counts axi_clk from its own pin, which is where the edges are aligned.
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
} else {
    # The tester drives both clock pins with the same 100 MHz shift clock.
    create_clock -name core_clk -period 10000 [get_ports clk]
    create_clock -name axi_clk -period 10000 [get_ports axi_clk]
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

# The sequence-table register files have only a typical Liberty view, so
# their own delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets, outside delay in ps
if {!$shift} {
    set rx_budget 530
    set body_budget 470
    set cluster_write_budget 640
    set cluster_release_budget 590
    set axil_budget 940
    set scan_budget 588.24
} else {
    # The tester allows 4 ns at every port during shift.
    foreach name {rx body cluster_write cluster_release axil scan} {
        set ${name}_budget 4000
    }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Ingress, core_clk
set rx_in [get_ports rx_* -filter "direction == input"]
set_input_delay {*}$core -max $rx_budget $rx_in
set_input_delay {*}$core -min 0 $rx_in
set_output_delay {*}$core -max $rx_budget [get_ports rx_tready]
set_output_delay {*}$core -min 0 [get_ports rx_tready]

# Body, core_clk
# body_tready is not registered at the pin: it loads the body output register
# directly within its budget.
set body_out [get_ports body_* -filter "direction == output"]
set_output_delay {*}$core -max $body_budget $body_out
set_output_delay {*}$core -min 0 $body_out
set_input_delay {*}$core -max $body_budget [get_ports body_tready]
set_input_delay {*}$core -min 0 [get_ports body_tready]

# Cluster writes and releases, core_clk
# Both are registered inside the partitions and pass the top's port buffers.
set_output_delay {*}$core -max $cluster_write_budget [get_ports cw_*]
set_output_delay {*}$core -min 0 [get_ports cw_*]
set_input_delay {*}$core -max $cluster_release_budget [get_ports cr_*]
set_input_delay {*}$core -min 0 [get_ports cr_*]

# Configuration, axi_clk
# s_axil_bready and s_axil_rready load their response registers directly.
set axil_in [get_ports s_axil_* -filter "direction == input"]
set axil_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axi -max $axil_budget $axil_in
set_input_delay {*}$axi -min 0 $axil_in
set_output_delay {*}$axi -max $axil_budget $axil_out
set_output_delay {*}$axi -min 0 $axil_out

# Scan, core_clk
# scan_en is held by case analysis in both sign-off modes, so its delay only
# sizes the flow's buffer tree. The AXI chains' ports are also timed on
# core_clk, which is exact because the two clocks share their rising edges.
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Resets
# rst_n and axi_rst_n are asynchronous at the pin and reach only the first
# flop of their domain's two-flop synchronizer (u_core_reset, u_axi_reset).
# Their pin-to-flop delay is bounded to half a period of the domain, and hold
# is not checked, because the synchronizer decides the cycle in which a reset
# edge is seen. The input delay of 0 only gives the bound its start, on the
# clock pin rather than the mean arrival, so that the bound is the pin-to-flop
# delay alone.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 588 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
