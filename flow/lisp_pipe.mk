# synthesis
RTL_FILES = rtl/lisp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/pipe/*.sv))
BLACKBOXES =
MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeram_256x64
CLOCK_PERIOD_PS = 909
MAX_SLVT_PCT = 32
COUNT_GROUPS =

# floorplan
CORE_WIDTH = 281.2
CORE_HEIGHT = 130
CORE_MARGIN_X = 0.54
CORE_MARGIN_Y = 1.08
FLOORPLAN_MODULE = pipe_floorplan
PDN_TCL = flow/pdn_pipe.tcl
SCAN_EXCLUDE =
TRIE_CHANNEL = 22
CLUSTER_GAP = 12
MAP_CHANNEL = 16
WEST_ZONE = 22
PIN_HALO = 1.5
MACRO_HALO = 1.0
# a routing strip above the north trie SRAMs for the north pins
NORTH_STRIP = 8
# north pins from the first trie channel's mouth to the map channel's
NORTH_PIN_SPAN = 190
FLOORPLAN_SETTINGS = TRIE_CHANNEL CLUSTER_GAP MAP_CHANNEL WEST_ZONE PIN_HALO MACRO_HALO NORTH_STRIP NORTH_PIN_SPAN

# placement
SDC_FILES = flow/sdc/lisp_pipe.sdc
PLACE_DENSITY = 0.60
SIGNAL_LAYERS = M2-M5
CLOCK_LAYERS = M4-M5
PLACE_SETTINGS =

# checks
CHECK_FLOORPLAN_ARGS = --max-layer M5 --target-util 54 --util-tolerance 3 --channel-max 25
IMAGE_PIXELS_PER_UM = 4

# the detailed router's result depends on the thread count, so every stage runs with eight
override THREADS := 8

# scan
SCAN_CHAINS = 16
# the clock port and the scan port bits of its chains
SCAN_DOMAINS = clk:0-15
SCAN_CHAIN_MAX = 500
SCAN_COLUMN = 3

# clock tree and repair
CORNERS = SS FF
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 50
CTS_GATE_CELL = ICGx2_ASAP7_75t_L
# the SRAMs' clock lead over the registers that launch into them, in ps at SS
# 95 ps gave 46 ps at FF on the RLOC SRAM after the tree (runs/lisp_pipe_cts.rst), a ratio of about 0.48, so 110 ps is
# asked for at SS to leave at least 50 at FF
SRAM_CLOCK_LEAD = 110
# the buffer that carries an SRAM's clock from its tap on the tree to the SRAM's own gate
SRAM_FEED_BUFFER = BUFx8_ASAP7_75t_L
# a feed longer than this (um) gets repeaters of the same cell: the map-cache SRAM's 178 um feed from the clock port
# read 0.53 ns of slew at its gate's clock pin at SS, while the feeds of 98 to 138 um stayed under the limit
# (runs/lisp_pipe_closure.rst, "Second run")
SRAM_FEED_SPAN = 100
# the SRAM's own gate; against an ICGx2 it takes 24 ps off the RLOC SRAM's clock at SS and 8 ps at FF
SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
# leaf nets with a register clock pin over SPLIT_SLEW ps at SS are split into groups of at most SPLIT_SPAN um
# (half-perimeter), each behind a buffer of its own; at 55 ps the routed partition had 7 clock pins over the 60 ps
# limit at TT (63.1 ps on bus_staged[3]_reg, runs/lisp_pipe_closure.rst)
SPLIT_BUFFER = BUFx8_ASAP7_75t_L
SPLIT_SPAN = 30
SPLIT_SLEW = 50
# a split group of port registers that arrives over SPLIT_PORT_LATE ps after the port registers' mean at SS is hung
# higher on its own branch (punt_data[17]_reg was 55 ps late in the routed pass, runs/lisp_pipe_outline.rst)
SPLIT_PORT_LATE = 20
# the groups are judged again in up to PORT_ROUNDS rounds, and a clock gate that drives a rehung group takes
# PORT_GATE_CELL: six groups on the map-cache gate (ICGx2) slowed it, and punt_data[35]_reg, in a group that the one
# look had left on its leaf, came 81.7 ps after the port registers' mean in sign-off (runs/lisp_pipe_closure.rst)
PORT_ROUNDS = 3
PORT_GATE_CELL = ICGx4_ASAP7_75t_L
# the ungated registers' buffers are each tried on this many of the nearest taps of the tree
REGISTER_TAPS = 6
LEVEL_CTS_VARS = REGISTER_TAPS SRAM_GATE_CELL SRAM_FEED_SPAN PORT_ROUNDS PORT_GATE_CELL PLACE_HOOKS DPL_ARGS
# the repairs of the tree's stage and of global route move SRAM inputs back ahead of the hold buffers that they put
# on nets shared with registers, since the SRAMs' clock lead is to meet their hold (review case R10; 117 SRAM inputs
# sat behind such buffers in the second closure run)
$(DIR)/4_cts.hash $(DIR)/4_cts.odb $(DIR)/5_1_grt.hash $(DIR)/5_1_grt.odb: private PLACE_HOOKS += flow/sram_hold_keep.tcl
DPL_ARGS =
# no clock gate is cloned: clones for registers over 80 um apart raised the skew at SS from 64 to 106 ps and left
# -67 ps of hold at FF after global route (runs/lisp_pipe_clock.rst)
GATE_SPAN =
SETUP_MARGIN = 10
HOLD_MARGIN = 10
HOLD_BUFFER_PERCENT = 20

# routing and finish
ROUTING_ADJUSTMENT = 0.10
# the gcell column across each SRAM's pin edge (flow/global_route.tcl)
PIN_EDGE_ADJUSTMENT = 0.5
$(DIR)/5_1_grt.hash $(DIR)/5_1_grt.odb: private GRT_VARS += PIN_EDGE_ADJUSTMENT
# the estimate at global route read bus_word[23]_reg/D 9% under its routed slew, so the repair there keeps 15%
REPAIR_SLEW_MARGIN = 15
# the router's own bound of 64 iterations: at 16 the ECO's route still fell from 17 to 7 violations over its last
# eight iterations, at 3 to 11 seconds each (runs/lisp_pipe_closure.rst, "Second run"); it stops at none
ROUTE_END_ITER = 64
# hold margin of the repair on the routed block, with room left for flat timing at the top
ECO_HOLD_MARGIN = 8
# clock drivers keep their size in the ECO: resizing every one over 50 ps at SS (47) moved the tree's mean latency and
# the input paths lost 150 ps of setup (runs/lisp_pipe_eco.rst), and resizing those over 70 ps (26) rerouted an SRAM's
# clock feed 340 um longer, 0.80 ns of slew and -106.8 ps of hold at FF (runs/lisp_pipe_closure.rst)
ECO_CLOCK_SLEW = 0
# port registers as sign-off counts them (chain ends included, scan_en held low as in the main mode) that stand over
# 35 ps from the port registers' mean clock arrival (late arrival on the extracted parasitics) move to a clock net within
# 40 um, under the same gate, whose sinks arrive nearer the mean, with 0.3 ps per um allowed for the new branch's wire
# and a slew under 65 ps at SS (flow/eco_ports.tcl); 10 ps of the 45.45 ps limit are left to the route. Clock-pin
# slew reads 1.36 times at SS what it reads at TT (hash_at[283]_reg/CLK 43.3 against 31.95 ps), so 65 ps stands near
# 48 ps at TT against the limit of 60; at 50 ps the leaf nearer the mean that hash_at[283]_reg needed was refused. in the third closure
# run two chain ends stood 67.0 ps (dip_at[151]_reg, SS) and 52.7 ps (hash_at[283]_reg, FF) from the mean after the
# ECO; dip_at[151]_reg's own leaf arrives 60 ps late, and the nearest leaf nearer the mean lies 35 um away
# (runs/lisp_pipe_closure.rst, "Third run")
ECO_PORT_SKEW = 35
ECO_PORT_RADIUS = 40
ECO_PORT_WIRE = 0.3
ECO_PORT_SLEW = 65
# a register that no net near it serves directly may take a buffer of its own, judged at 30 ps at SS with a slow
# input (an allowance): hash_at[283]_reg's nearest nets were all late or over the slew bound, such as the upper net
# clknet_3_7_0_u_carry_dip.clk, 150 ps of slew at its far leaf buffer, 7.2 um away, arriving there at 420.9 ps
ECO_PORT_BUFFER = BUFx4_ASAP7_75t_L
ECO_PORT_BUFFER_DELAY = 30
ECO_PORT_CASE = scan_en 0
ECO_PORT_SKIP = test_mode
# every violation of the third closure run was a via of a net that came down on the M5 track just inside
# g_level[5]'s pin edge and landed its M4 enclosure on the SRAM's VSS strip and obstruction (net12198 at x = 156.204,
# 0.112 um inside the edge); M5 inside each pin edge is kept out over 0.5 um, so such vias land outside the SRAM
ECO_PIN_KEEPOUT = 0.5
ECO_PIN_KEEPOUT_LAYER = M5
# the west-, east-edge and scan ports meet top port paths, which lose about 65 ps of setup at SS and 45 ps of hold
# at FF to the top's clock variation besides the top's buffer and wire (Specification, Partition budgets): their paths
# are sized to 60 ps of setup at SS, and an input's hold buffers come off while it keeps 40 ps of hold at FF
# (flow/eco_port_paths.tcl). In the fourth closure run scan_in[13] had +6.6 ps of setup behind ten hold buffers and
# +65.2 ps of hold at FF, and desc_ready +7.5 ps behind a BUFx2 driving 29 fF at 197 ps of slew
ECO_PORT_PATHS = desc_* hdr_* scan_in* scan_out*
ECO_PORT_SETUP_MARGIN = 60
ECO_PORT_HOLD_KEEP = 40
ECO_PORT_SIZE_ROUNDS = 4
ECO_WITHDRAWN = $(KIT_DIR)/withdrawn.txt
# and the input ports get 60 ps of hold at FF on every branch that can spare the setup: the top's clock variation
# takes about 45 ps of it, and the top's port buffer and wire give back less once its pins stand across from the
# partition's (review case T8); the fifth closure run left 18 to 22 ps (runs/lisp_engine_seventh_views.rst). A hold
# buffer (BUFx2) costs about 35 ps at SS with its wire
ECO_PORT_HOLD_MARGIN = 60
ECO_PORT_HOLD_COST = 35
LEVEL_ECO_VARS = ECO_PORT_SKEW ECO_PORT_RADIUS ECO_PORT_WIRE ECO_PORT_SLEW ECO_PORT_BUFFER ECO_PORT_BUFFER_DELAY ECO_PORT_CASE ECO_PORT_SKIP ECO_PIN_KEEPOUT \
  ECO_PIN_KEEPOUT_LAYER ECO_PORT_PATHS ECO_PORT_SETUP_MARGIN ECO_PORT_HOLD_KEEP ECO_PORT_SIZE_ROUNDS ECO_WITHDRAWN ECO_PORT_HOLD_MARGIN \
  ECO_PORT_HOLD_COST
# the final stage takes the ECO's database, which closed hold with no routing violation (runs/lisp_pipe_eco.rst)
FINAL_IN = $(DIR)/5_2_eco.odb
# fill of each threshold flavour, since the filler placer matches a row's neighbours
FILL_CELLS = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) DECAPx1_ASAP7_75t_$(flavour) \
  DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))
GDS_EMPTY = fakeram.*

# parasitics of a fresh global route of the stage's database, for the clock report at global route
.PHONY: grt_parasitics
grt_parasitics: $(DIR)/5_1_grt.odb
	env $(call settings,MACRO_LIBS SIGNAL_LAYERS CLOCK_LAYERS ROUTING_ADJUSTMENT) KIT_TCL=$(KIT_DIR)/kit.tcl \
	  PLATFORM_DIR=$(PLATFORM_DIR) IN=$< OUT=$(DIR)/5_1_grt.spef REPORT_DIR=$(REPORTS) \
	  $(OPENROAD_RUN) flow/pipe_grt_parasitics.tcl > $(LOGS)/5_1_grt_parasitics.log 2>&1 \
	  || (tail -30 $(LOGS)/5_1_grt_parasitics.log; exit 1)
