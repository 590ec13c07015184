# synthesis
# the partition is a black box here and comes in as its placed abstract
RTL_FILES = rtl/lisp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/pipe/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BLACKBOXES = lisp_pipe
# the channel reset stages are equal registers, which synthesis would merge into one
SLANG_KEEP_HIERARCHY = 1
MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeram_256x64
BLOCK_DIR = $(BUILD)/lisp_pipe
# the top is built on the routed partition's views, which sign-off and flat timing read too; on the views after its tree
# (make lisp_pipe-cts_views) the LEF differed from the routed one, and their latency was 30 ps over the routed tree's
BLOCK_VIEW_DIR = $(BUILD)/lisp_pipe
BLOCK_LEFS = $(BLOCK_VIEW_DIR)/lisp_pipe.lef
BLOCK_LIBS = $(BLOCK_VIEW_DIR)/lisp_pipe_SS.lib
BLOCK_DEPS = $(BLOCK_LEFS)
CLOCK_PERIOD_PS = 909
MAX_SLVT_PCT = 32
COUNT_GROUPS = --group "FIFO flops=u_punt_path\..*u_fifo\." --group "pass-through flops=^(u_pt_(north|south)\.|pt_north\[|pt_out\[)" \
  --group "counters=^u_stat_counters\."

# floorplan
# eight 130 um partitions, seven 10 um channels, a 45 um north and a 12 um south region; the partition's 281.2 um and
# its two 5 um port-buffer strips give the die width at RTL freeze (doc/spec.rst, "Outline at RTL freeze")
CORE_WIDTH = 291.2
CORE_HEIGHT = 1167
CORE_MARGIN_X = 0.54
CORE_MARGIN_Y = 1.08
FLOORPLAN_MODULE = top_floorplan
PDN_TCL = flow/pdn_top.tcl
SCAN_EXCLUDE = _sync\.stage1_reg$$
PIPES = 8
# at 30 um the region held 65.7% of its area in cells after placement, and 1,538 of its gcells were over capacity after
# the tree's hold buffers (runs/lisp_engine_first_pass.rst)
NORTH_REGION = 45
SOUTH_REGION = 12
CHANNEL = 10
EDGE_STRIP = 5
MACRO_HALO = 1.0
# fences for the north and south regions and for the channels that hold register slices
TOP_FENCES = 1
FLOORPLAN_SETTINGS = PIPES NORTH_REGION SOUTH_REGION CHANNEL EDGE_STRIP MACRO_HALO TOP_FENCES SCAN_DOMAINS

# placement
# the north region holds 62% of its area in cells before repair, and the placer raises its density to 0.82 (GPL-0302)
SDC_FILES = flow/sdc/lisp_engine.sdc
GLOBAL_PLACE_TCL = flow/top_global_place.tcl
DETAIL_PLACE_TCL = flow/top_place.tcl
PLACE_HOOKS = flow/top_fences.tcl
PLACE_DENSITY = 0.75
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_SETTINGS = CRITICAL_NETS_PERCENT
# the share of nets by slack that the global router lifts to low-resistance layers
CRITICAL_NETS_PERCENT = 10

# timing at placement, with a global route for the wire layers
REPORT_TIMING_TCL = flow/top_timing.tcl

# the detailed router's result depends on the thread count, so every stage runs with seven, beside the partition's eight,
# and the detailed route, which runs once the partition is done, with fourteen
override THREADS := 7
$(DIR)/5_route.odb: private override THREADS := 14

# checks
CHECK_FLOORPLAN_ARGS = --max-layer M7 --channel-max 12 --north-height $(NORTH_REGION) --south-height $(SOUTH_REGION) \
  --scan-top-first 128
IMAGE_PIXELS_PER_UM = 1

# scan: the top's own chains, 20 on clk and 4 on apb_clk; bits 0 to 127 belong to the partitions
SCAN_CHAINS = 24
SCAN_DOMAINS = clk:128-147 apb_clk:148-151
SCAN_CHAIN_MAX = 500
SCAN_COLUMN = 3
# the top's chains enter at the north edge and leave at the south edge, so each is a stripe walked north to south
# that ends on the south region's flops; as bands, the north-most chain ran 1,140 um to its port (-2,574 ps after the tree)
SCAN_WALK = stripes

# clock tree and repair
CTS_TCL = flow/top_cts.tcl
LEVEL_CTS_VARS = PLACE_HOOKS DPL_ARGS GRT_ARGS PIPE_CLOCK_LEAD PIPE_PAD_BUFFER PIPE_PAD_FINE REPAIR_PADDING BAND_OFFSETS LEG_REPEATER_VT \
  SCAN_DELAY_CELL SCAN_DELAY_MARGIN SCAN_PORT_BUFFER SPINE_SPACING SPINE_TRUNK_OFFSET
# the clock spine: a free track on each side of every spine wire on M4 to M7 (one pitch plus the minimum spacing; M1 to
# M3 keep theirs, for pin access), and the trunk's repeaters 4 um west of the branches that run back north beside it
# (flow/top_cts.tcl)
SPINE_SPACING = M1 0.018 M2 0.018 M3 0.018 M4 0.072 M5 0.072 M6 0.096 M7 0.096
SPINE_TRUNK_OFFSET = 4
# the channel 2 band (first pass-through stage) is clocked late and the channel 6 band (second stage) early, which
# the middle leg's four hops can spare and the port legs need; with each band's own spread under 15 ps the port
# registers stay inside the 45.45 ps skew limit (doc/spec.rst, "Pass-through legs"). The bands are set on placement
# parasitics, and on the routed top built on the fifth closure run's views the channel bands came out earlier against
# the north region (whose 7,097 registers set the mean) than set: channel 2 by 14.2 ps, channel 4 by 20.7 ps, channel 6
# by 25.5 ps, since the routed spine is faster than its estimate (runs/lisp_engine_sixth_views.rst). The offsets carry
# that shift, so that the routed bands stand at +15, 0 and -15 ps.
BAND_OFFSETS = channel_2 29 channel_4 21 channel_6 10
# the partitions' scan inputs are port paths: delay cells in the port-buffer strip, to 20 ps of hold at FF, since flat
# timing reads hold into a partition up to 15 ps worse than its views (review case R15); the hook puts them in ahead
# of the general repair of the tree's stage
# the top's chains are ordered by clock leaf there too, since 4,780 of its 8,736 hold buffers stood on scan hops
# between leaves
# the top's scan ports then move over their chains' ends (flow/top_scan_ports.tcl), before the scan inputs' port
# buffers are placed at them
$(DIR)/4_cts.hash $(DIR)/4_cts.odb: private PLACE_HOOKS += flow/top_clock_estimate.tcl flow/top_scan_order.tcl \
  flow/top_scan_ports.tcl flow/top_scan_delay.tcl flow/top_legs.tcl flow/top_leg_repeaters.tcl
# the port legs' repeaters: super-low threshold, 18 ps faster a hop than the repair's regular cells (review case R11)
LEG_REPEATER_VT = SL
SCAN_DELAY_CELL = BUFx2_ASAP7_75t_R
SCAN_DELAY_MARGIN = 20
# the port buffer of buffer_ports, for the top's own scan inputs that the stitch connected straight to a flop
SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
# with 10,000 hold buffers after the tree, a site of padding on each side of every cell filled the north fence, and
# legalisation had not ended after 50 minutes (runs/lisp_engine_clock.rst)
REPAIR_PADDING = 0
# the routed partition's port registers sit 380 ps behind its clock pin at SS (their mean latency in its sign-off run),
# so the top's registers are clocked that much after the partitions' pins
PIPE_CLOCK_LEAD = 380
PIPE_PAD_BUFFER = BUFx4_ASAP7_75t_L
# the pads of the later rounds; with BUFx4 pads alone (25 ps each) the bands ended 19 to 56 ps after their targets
PIPE_PAD_FINE = BUFx2_ASAP7_75t_L
# long top wires go to the low-resistance layers first
GRT_ARGS = -resistance_aware -critical_nets_percentage $(CRITICAL_NETS_PERCENT)
# a search of 50 x 20 um left 18 buffers on the even partitions' pin nets unplaced (DPL-0036), and one of 150 x 30 um
# left 9 of 10,353 hold buffers unplaced in the north fence after the tree
DPL_ARGS = -max_displacement {300 40}
CORNERS = SS FF
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 50
CTS_GATE_CELL = ICGx2_ASAP7_75t_L
SETUP_MARGIN = 10
HOLD_MARGIN = 10
# hold buffers up to 22% of the cells; at 15% the tree's repair stopped at its cap with 10,772 buffers and hold at
# -111.4 ps, the worst on scan inputs of the punt FIFOs
HOLD_BUFFER_PERCENT = 22

# routing and finish
# at 0.10 and at 0.08 one gcell of the north region (x 206 um) kept an overflow of 1 after the tree's repair
# (GRT-0116), so the global route goes on with it and the detailed router clears it
ROUTING_ADJUSTMENT = 0.08
$(DIR)/5_1_grt.hash $(DIR)/5_1_grt.odb: private GRT_ARGS += -allow_congestion
# each block of congestion iterations takes about 25 minutes at the top while that gcell stays over, and the incremental
# route after the repair had not ended after 2 hours at 50 iterations without -allow_congestion (runs/lisp_engine_route.rst)
GRT_INCREMENTAL_ARGS = -congestion_iterations 5 -allow_congestion
# the tree's non-default rule comes off the top's short clock nets before global routing (flow/top_route_ndr.tcl)
$(DIR)/5_1_grt.hash $(DIR)/5_1_grt.odb: private PLACE_HOOKS += flow/top_route_ndr.tcl
# the top's global route: ten congestion iterations and hold repair only (flow/top_global_route.tcl); with the
# 291.2 um die the first route left 633 gcells of the north region over capacity (902 in all, x 160 to 260 um)
GRT_TCL = flow/top_global_route.tcl
# the detailed router's iterations are bounded as in the partition; the router counts its end iteration in. with the
# 30 um north region over capacity, the first pass stopped after two iterations at 164,592 violations
ROUTE_END_ITER = 16
# the ECO on the routed top: hold, slew and capacitance on its extracted parasitics, then the route of the changed nets
# and fill; hold into a partition keeps 20 ps, since flat timing reads those paths up to 15 ps worse than the views
# (review case R15). the tree's clock drivers keep their size, which the band balance rests on
FINAL_IN = $(DIR)/5_2_eco.odb
ECO_HOLD_MARGIN = 15
ECO_PARTITION_HOLD_MARGIN = 20
ECO_CLOCK_SLEW = 0
ECO_PLACE_HOOKS = flow/top_fences.tcl
# the tree's hold repair, judged on the placement estimate, leaves some input port paths with more hold buffers than
# hold at FF needs on the route's parasitics, where each buffer costs about twice its FF delay at SS: at global route
# scan_in[134] had +23.6 ps of hold at FF and -13.7 ps of setup at SS behind eight hold buffers, and desc_data[530]
# +32.3 ps and -11.6 ps behind four (runs/lisp_engine_seventh_views.rst). The ECO takes hold buffers off an input's
# chain from the port, one at a time, while its setup is under 20 ps and its hold keeps 20 ps (flow/eco_port_paths.tcl,
# the partition's own step); the sizing step of that file does not run at the top (no rounds), since sizing a hold
# buffer up takes its hold
ECO_PORT_PATHS = desc_* hdr_ready* scan_in* pt_in* punt_ready upd_valid upd_data*
ECO_PORT_SETUP_MARGIN = 20
ECO_PORT_HOLD_KEEP = 20
ECO_PORT_SIZE_ROUNDS = 0
ECO_WITHDRAWN = $(KIT_DIR)/withdrawn.txt
LEVEL_ECO_VARS = ECO_PARTITION_HOLD_MARGIN ECO_PLACE_HOOKS DPL_ARGS ECO_PORT_PATHS ECO_PORT_SETUP_MARGIN ECO_PORT_HOLD_KEEP \
  ECO_PORT_SIZE_ROUNDS ECO_WITHDRAWN
$(DIR)/5_2_eco.odb: private override THREADS := 14
FILL_CELLS = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) DECAPx1_ASAP7_75t_$(flavour) \
  DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))
GDS_EMPTY = fakeram.*
# the partition's layout comes from its own GDS
GDS_BLOCKS = $(BLOCK_DIR)/6_final.gds
