# synthesis
RTL_FILES = rtl/lisp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/pipe/*.sv))
BLACKBOXES =
MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeram_256x64
CLOCK_PERIOD_PS = 909
MAX_SLVT_PCT = 32
COUNT_GROUPS =

# floorplan
CORE_WIDTH = 290
CORE_HEIGHT = 130
CORE_MARGIN_X = 0.54
CORE_MARGIN_Y = 1.08
FLOORPLAN_MODULE = pipe_floorplan
PDN_TCL = flow/pdn_pipe.tcl
SCAN_EXCLUDE =
TRIE_CHANNEL = 22
CLUSTER_GAP = 6
MAP_CHANNEL = 14
WEST_ZONE = 28
PIN_HALO = 1.5
MACRO_HALO = 1.0
FLOORPLAN_SETTINGS = TRIE_CHANNEL CLUSTER_GAP MAP_CHANNEL WEST_ZONE PIN_HALO MACRO_HALO

# placement
SDC_FILES = flow/sdc/lisp_pipe.sdc
PLACE_DENSITY = 0.60
SIGNAL_LAYERS = M2-M5
CLOCK_LAYERS = M4-M5
PLACE_SETTINGS =

# checks
CHECK_FLOORPLAN_ARGS = --max-layer M5 --target-util 54 --util-tolerance 3 --channel-max 25
IMAGE_PIXELS_PER_UM = 4
