# synthesis
# the partition is a black box here and comes in as its placed abstract
RTL_FILES = rtl/lisp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/pipe/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BLACKBOXES = lisp_pipe
MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeram_256x64
BLOCK_DIR = $(BUILD)/lisp_pipe
BLOCK_LEFS = $(BLOCK_DIR)/lisp_pipe.lef
BLOCK_LIBS = $(BLOCK_DIR)/lisp_pipe_SS.lib
BLOCK_DEPS = $(BLOCK_LEFS)
CLOCK_PERIOD_PS = 909
MAX_SLVT_PCT = 32
COUNT_GROUPS = --group "FIFO flops=u_punt_path\..*u_fifo\." --group "pass-through flops=^(u_pt_(north|south)\.|pt_north\[|pt_out\[)" \
  --group "counters=^u_stat_counters\."

# floorplan
# eight 130 um partitions, seven 10 um channels, a 30 um north and a 12 um south region
CORE_WIDTH = 300
CORE_HEIGHT = 1152
CORE_MARGIN_X = 0.54
CORE_MARGIN_Y = 1.08
FLOORPLAN_MODULE = top_floorplan
PDN_TCL = flow/pdn_top.tcl
SCAN_EXCLUDE = _sync\.stage1_reg$$
PIPES = 8
NORTH_REGION = 30
SOUTH_REGION = 12
CHANNEL = 10
EDGE_STRIP = 5
MACRO_HALO = 1.0
FLOORPLAN_SETTINGS = PIPES NORTH_REGION SOUTH_REGION CHANNEL EDGE_STRIP MACRO_HALO

# placement
SDC_FILES = flow/sdc/lisp_engine.sdc
PLACE_DENSITY = 0.55
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_SETTINGS =

# checks
CHECK_FLOORPLAN_ARGS = --max-layer M7 --channel-max 12 --north-height $(NORTH_REGION) --south-height $(SOUTH_REGION) \
  --scan-top-first 128
IMAGE_PIXELS_PER_UM = 1
