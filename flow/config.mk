export DESIGN = peafowl_smbd
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS = 8

# synthesis
export READ_SLOTS = 16
export LIB_CORNER = SS
export VT_FLAVOURS = R L SL
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*

# floorplan: bounding box of the L, its core margin, and the grids that macros snap to
export BOX_WIDTH = 351.972
export BOX_HEIGHT = 234.9
export CORE_MARGIN = 2.16
export MACRO_GRID_X = 0.432
export MACRO_GRID_Y = 2.16
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25

# macros
export MACRO_HALO = 2.16
export WEST_STRIP = 36.0
export STAGING_CHANNEL = 24.0
export CREDIT_CHANNEL = 12.0
export DESC_CHANNEL = 10.0
export TABLE_CHANNEL = 6.0

# pins
export PIN_LENGTH = 0.5
export PIN_LAYERS_VERTICAL_EDGE = M4 M6
export PIN_LAYERS_HORIZONTAL_EDGE = M5 M7

# power grid
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0
export M7_STRAP_PITCH = 10.8
export SRAM_GRID_HALO = 1.08

# scan
export SCAN_CHAINS = 16
export SCAN_FLOP = SDFHx1_ASAP7_75t_R
export LOCKUP_LATCH = DLLx1_ASAP7_75t_R

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62
