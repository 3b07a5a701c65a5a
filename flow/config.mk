# fec_slice flow settings

# Design
export DESIGN_NAME   = fec_slice
export COL_DECODERS  = 2
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export THREADS       = 4

# Libraries
# The first Vt gives the flops and the clock buffers. SLVT is kept for timing
# repair and may reach at most 35% of the cells.
export VT_LIST       = L SL
export PRIMARY_VT    = L
export SLVT_MAX_PCT  = 35
export LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export MACRO_NAME    = fakeram_256x128
export MACRO_LEF     = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export MACRO_LIB     = $(LIB_DIR)/$(MACRO_NAME).lib
export SITE          = asap7sc7p5t
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export CLOCK_PERIOD_PS = 941
export SYNTH_CORNER    = SS
export SYNTH_VT        = L SL
export SYNTH_SETTINGS  = DESIGN_NAME COL_DECODERS SYNTH_CORNER SYNTH_VT PRIMARY_VT DONT_USE_CELLS CLOCK_PERIOD_PS

# Floorplan
# The aspect ratio is height over width, and the utilization counts the macros.
export CORE_UTILIZATION  = 46
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 2.16
export KEEPOUT_SIZE      = 24
export MACRO_HALO        = 2.0
export TAP_DISTANCE      = 25
export PIN_LAYER_H       = M4
export PIN_LAYER_V       = M5
export FLOORPLAN_SETTINGS = VT_LIST PRIMARY_VT CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN \
                            KEEPOUT_SIZE MACRO_HALO TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V

# Power grid
export PDN_SETTINGS = VT_LIST PRIMARY_VT

# Scan
export SCAN_CHAINS     = 16
export SCAN_RING_CHAIN = 15
export SCAN_SETTINGS   = SCAN_CHAINS SCAN_RING_CHAIN DONT_USE_CELLS

# Placement
export CORNERS             = SS
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PLACE_DENSITY       = 0.62
export ROUTABILITY_DRIVEN  = 1
# Scan flops may be sized from here on, but flops and clock gates stay LVT.
export PLACE_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
export PLACE_SETTINGS = CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY ROUTABILITY_DRIVEN \
                        PLACE_DONT_USE SLVT_MAX_PCT THREADS
