# Synthesis settings shared by both levels
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Threshold voltages
# The first flavour gives the flops, tie cells and clock buffers. SLVT is
# left to the mapper and counted after every run against its 32% limit.
export ASAP7_USE_VT = LVT SLVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The clock gate wrapper instantiates ICGx1_ASAP7_75t_R, and the ports are
# driven by BUFx4_ASAP7_75t_R, so the RVT sequential and buffer views are read
# as well. Their corner follows CORNER.
RVT_CORNER = $(if $(filter WC,$(CORNER)),SS,$(if $(filter BC,$(CORNER)),FF,TT))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(RVT_CORNER)_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(RVT_CORNER)_nldm_220122.lib.gz

# Mapping
# The kit's adder map puts arithmetic on its slow FAx1 and HAxp5 cells, so it
# is left out. Yosys's own ABC pass is skipped too, and the flow's ABC run at
# the clock period maps everything.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Hierarchy
# Modules are kept whatever their size, so that cells carry their unit's name
# into placement and reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The fakeregfile has no GDS.
export GDS_ALLOW_EMPTY = fake.*
