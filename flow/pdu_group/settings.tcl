# pdu_group settings by stage

# outline
set target_utilization 0.52
set aspect_ratio 1.6
# The routed partition's cells come out about 24% above the synthesized
# area with the scan swap (port, repair and hold buffers, the clock tree).
# The floorplan check holds both the placed and the final layout to 52%
# within 2 points, so the allowance is 17%, which puts the placed layout
# near 50.5% and the routed one near 53%.
set placement_growth 0.17
set core_margin 1.08

# pins
set pin_free_length 50.0
set pin_step 0.063
set cluster_count 8
set chain_count 8

# macros
set macro_halo 2.0
set meta_channel 20.0
set hub_strip 8.64

# taps
set tap_distance 25

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set place_density 0.60
