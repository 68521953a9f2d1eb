# dupion_pdu spare-cell settings
# They sit apart from settings.tcl, whose content every stage of release 1.0
# is stamped with, so that the 1.0 build stays as it was.

# mix of one group, as master and count
# LVT only: SLVT is kept for timing repair, and no cell here is banned by the
# kit update. The kit has no 2:1 mux, so the AO22 with one of the inverters
# serves as one. The design's flops reset synchronously through their D
# input, so a spare flop takes its reset through the AND2.
set spare_mix {
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 8

# grid
# A tile with fewer logic cells than spare_min_cells gets no group. Logic
# farther than spare_fill_reach from every anchor gets a group of its own,
# and the stage fails when a logic cell lies farther than spare_reach from
# the centre of the nearest placed group.
set spare_pitch 36.0
set spare_min_cells 100
set spare_fill_reach 28.0
set spare_reach 32.0

# threads
# The detailed router's result depends on the thread count, so it is fixed.
set spare_threads 8

# router
# Rounds of detailed routing at most, each in a session of its own; each
# after the first routes again the nets named by the markers of the one
# before. In make-signoff-3 the first pass left 443 markers and the second
# 308, against the 296 that stayed from pass 6 to pass 64, so the first
# round ends after spare_first_route_passes passes.
set spare_route_rounds 3
set spare_first_route_passes 2
