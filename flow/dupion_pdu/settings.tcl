# dupion_pdu settings by stage

# outline
set core_margin 1.08
set side_margin 2.0
set cluster_band 6.0
set partition_channel 12.0
set keepout_width 50.0
set keepout_height 40.0
set pin_clearance 3.0

# partitions
set partition_master pdu_group
set quadrant_orients {NW MX NE R180 SW R0 SE MY}
set clusters_per_edge 16
set partition_chains 8

# macros
set macro_halo 1.08
set sram_channel 10.0
set sram_hub_gap 12.0
# The strip between P2 and the register files gets a VDD and a VSS strap of
# the M7 grid whatever the grid's phase there, so it is one strap pitch plus
# a strap pair high.
set sram_lift 9.0

# taps
set tap_distance 25

# grid
set m7_pitch 7.2
set m7_width 0.544
set upper_pitch 7.2
set upper_width 2.0
set sram_m5_width 0.216

# routing
set min_routing_layer M2
set max_routing_layer M7
# The first detailed route took 20 to 30 minutes a pass at 4 threads, so the
# router stops after this many and the stage reports what is left.
set route_passes 10

# placement
set chain_count 8
set first_chain 32
# The spine's logic fills 31% of its region, but at 0.55 the placer packed
# the hub (header bus register and arbiter) so tightly that the first
# detailed route left 2,400 of its 5,561 markers there, mostly M2 and M3
# shorts at cell pins. The lower density and a site of padding on each side
# spread the hub over the room that the spine has.
set place_density 0.40
set place_padding 1
set hub_tree_buffer BUFx4f_ASAP7_75t_L

# clock tree
set hold_keepout_slack 350.0
