# ==============================================================================
# config.mk : flow settings for estuary_ec, by stage
# ==============================================================================

DESIGN_JSON ?= design.json
BUILD       ?= build

# ------------------------------------------------------------------------------
# Kit views, as sign-off reads them
# ------------------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LIB_SLOW      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

MACROS        := RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_64x64_c2_bm_bist

# The SRAM library's views first: the platform's copy of the 64x64 Liberty
# gives its output load limit in farads against a unit of picofarads
macro_view     = $(firstword $(wildcard $(SRAM_DIR)/$(1) $(PLATFORM_DIR)/$(1)))
MACRO_LEFS      := $(foreach m,$(MACROS),$(call macro_view,lef/$(m).lef))
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(call macro_view,lib/$(m)_slow_1p08V_125C.lib))
MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(call macro_view,lib/$(m)_fast_1p32V_m55C.lib))

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

NUM_CORES     := 4
OPENROAD      := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
YOSYS         := yosys -q

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

CLOCK_PERIOD         := 7.233
SYNTH_BOOTH          := 1
ABC_SCRIPT           := flow/abc/delay.script
ABC_MARGIN           := 1.5
ABC_DRIVER_CELL      := sg13g2_buf_4
ABC_LOAD_IN_FF       := 6.0
LATCH_MAP_FILE       := $(PLATFORM_DIR)/cells_latch.v
DONT_USE_CELLS       := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Repair buffers drive up to the fanout limit of 8: the smallest buffer,
# strung into trees, cost about 0.35 to 0.6 ns a level in run R7
REPAIR_DONT_USE_CELLS := sg13g2_buf_1
TIEHI_CELL_AND_PORT  := sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT  := sg13g2_tielo L_LO
UNIT_MODULES         := ec_fft ec_lane ec_step ec_frame ec_seq
SYNCHRONIZER_MODULES := ec_reset_sync

# Implementation constraints: functional, scan controls free
FLOW_SDC             := constraints/flow.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard-cell area that sizes the outline: the cells of the routed layout,
# with scan, ties, the clock tree and repair buffers (1.151 mm2 in run R8,
# whose outline came from 0.98 mm2 and missed both utilization targets).
# Fixed with the outline at RTL freeze.
OUTLINE_CELL_AREA_UM2 := 1100000
UTILIZATION_FULL      := 0.45
UTILIZATION_CUT       := 0.55
UTILIZATION_TOLERANCE := 0.05
CUT_FRACTION          := 0.12

CORE_MARGIN_UM        := 7.56
EDGE_ROWS_UM          := 22.68
CHANNEL_UM            := 140
# Channels of the upper row (u_err, lane 1's history, u_state), whose east
# end then stands 82.9 um from the core's edge
UPPER_CHANNEL_UM      := 110
# u_err and u_state stand this far below the bottom of lane 1's history,
# in whole rows, so that lane 1's band above them is as tall as lane 0's
# under u_echo (162 um). At 0 it was 143 um, 52.7% filled after the clock
# tree against 38.8% in lane 0's, and the route stage's global route took
# 244 nets of lane 1 round their pins (run R11, trial E10)
UPPER_ROW_DROP_UM     := 18.9
HALO_UM               := 10
PIN_KEEPOUT_UM        := 20
# Height of each lane's band between its weight memories and its history
# row. ec_full gives the lanes the height that ec_cut cannot: at 90 um its
# detailed route's first iteration left 51,005 violations, most of them in
# the lanes' product logic in front of the weight memories, and at 120 um
# 42,938 (trials E35, E37). ec_cut's lane bands come from its density
# budget (fences.rpt): at 90 um the centre band was 0.870 full with the
# repair allowance and the lane bands 0.614 and 0.619, and its global
# route overflowed (runs R22, E59); 16 rows (60.48 um) move 2 x 70,000 um2
# to the centre and bring the three bands to 0.746, 0.757 and 0.731.
LANE_BAND_FULL_UM     := 120
LANE_BAND_CUT_UM      := 60.48

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

PIN_LAYER_HORIZONTAL  := Metal3
PIN_LAYER_VERTICAL    := Metal2
SOUTH_PIN_PITCH_UM    := 24
NORTH_PIN_PITCH_UM    := 12
# Span of the centre band, both outlines, that holds the west and east
# pins: the two bands' overlap when the hand-off views of run R22e2 were
# written, with ec_cut's lane bands at 90 um
PIN_SPAN_UM           := 496.79 829.83

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

RAIL_WIDTH_UM         := 0.44
TOP_STRAP_WIDTH_UM    := 2.2
TOP_STRAP_PITCH_UM    := 75.6
MACRO_STRAP_WIDTH_UM  := 3.0
MACRO_STRAP_SPACING_UM := 2.0
MACRO_STRAP_PITCH_UM  := 20.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

SCAN_CHAINS           := 8
SCAN_END_RADIUS_UM    := 250

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placer's target density, raised to the outline's densest band budget
# (fences.rpt) plus a margin where that is higher. R16's detailed route
# left violations in 20 um bins by their routed cell density: 0.2 a bin
# at 0.5 to 0.6, 1.6 at 0.7 to 0.8, 7.0 at 0.8 to 0.9 and 15.7 at 0.9 to
# 1.0, with the placer at 0.886. At 0.631, ec_full's own budget, the
# route stage's global route still overflowed after 30 extra iterations
# (trial E34). The allowance covers what repair and the clock tree add to
# the placed cells (run R12, routed against placed: lane bands 27 to 38%,
# centre band 19%).
PLACE_DENSITY         := 0.75
REPAIR_ALLOWANCE_PCT  := 25
PLACE_DENSITY_MARGIN  := 0.05
# Each macro counts as fixed in the band region whose box holds the
# largest part of it (fences.tcl), unless the band's padded cells would
# then fill more than this of the box less macros and blockages (about
# 0.95 as the placer counts it, with its area for the pins)
PLACE_REGION_UTILIZATION := 0.85
# Outlines whose blockages leave the database during global placement,
# after which only the channels return (place.tcl)
PLACE_LIFT_BLOCKAGES  := ec_cut

# Capacitance of signal wires in estimates on placement, against the
# platform's (setup.tcl gives the calibration, run R12)
WIRE_CAP_SCALE_SLOW   := 1.40
WIRE_CAP_SCALE_FAST   := 1.10
# 1 takes the cells that global placement leaves over the macros into
# their bands by an incremental pass without the regions (place.tcl,
# trial E54); 0 leaves them to legalization, as run R20
PLACE_CELLS_OFF_MACROS := 0
GPL_TIMING_DRIVEN     := 0
GPL_ROUTABILITY_DRIVEN := 1
# 1 takes the placer's congestion from the global router instead of its
# own estimate. On the placed cells before repair the router found at most
# 1.04 of capacity, so the placer inflated under 1% of the cells, and
# placement slack came out 1.0 ns worse (trial E28 against E27)
GPL_ROUTABILITY_USE_GRT := 0
TIE_SEPARATION_UM     := 5
# Pins of one register that share a tie cell (floorplan.tcl), at most
# Liberty's fanout limit of 8
TIE_SHARE             := 8
MAX_WIRE_LENGTH_UM    := 500
REPAIR_MARGIN_PCT     := 10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_CLUSTER_SIZE      := 8
CTS_CLUSTER_DIAMETER  := 60
CTS_BUF_DISTANCE      := 100
CTS_BUF_LIST          := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUF          := sg13g2_buf_16
CTS_TREE_BUF          := sg13g2_buf_8
CTS_SINK_BUF          := sg13g2_buf_4
# Longest side of the box of a clock net that reaches registers alone
# (cts.tcl splits longer ones). 135 of run R18's leaf nets behind clock
# gates spanned over 200 um, 56 over 300 and one 1,195; R17's 939 um net
# gave 186 ps of clock-pin slew at the typical corner against 150.
CTS_LEAF_SPAN_UM      := 300
MACRO_CLOCK_ADVANCE_NS := 0.8
# Outlines whose tree is built without the builder's wide rule on its root
# nets. On ec_cut of trial E61 the route stage's global route took the
# rule off the lane gates' root nets a few at a time, 50 iterations each,
# and had not converged after 136; the routed repair takes it off every
# net in any case (eco.tcl).
CTS_NDR_OFF           := ec_cut
# Outlines whose legalization after the tree's repair is followed by
# detailed improvement (post_cts.tcl)
CTS_IMPROVE           := ec_cut
# Outlines whose registers' clock arrivals are drawn towards their mean
# before the repair after the tree, with the ECO_CLOCK_ settings
# (post_cts.tcl)
CTS_BALANCE           := ec_cut
HOLD_SLACK_MARGIN_NS  := 0.03
SETUP_SLACK_MARGIN_NS := 0.0

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

MIN_ROUTING_LAYER     := Metal2
MAX_ROUTING_LAYER     := Metal5

# Vertical crossings of the macro rows share the channels' Metal2 and Metal4.
# At 0.65 and 0.15 the row of u_err and u_state overflowed once the tree
# and the diodes were in. With the bands fenced, 0.5 on both overflowed
# lane 1's band above u_state at the route stage (6,798 after three
# iterations on ec_cut, run R10). On the committed floorplan 0.5 on Metal2
# alone converged in 7 iterations with 14% more detoured guide length, and
# left 33,954 violations after the detailed route's first iteration against
# 44,383 at 0.3 (trials E11, E12).
GRT_ADJUST_METAL2     := 0.5
GRT_ADJUST_METAL3     := 0.3
GRT_ADJUST_UPPER      := 0.05
GRT_OVERFLOW_LIMIT    := 20
# Outlines whose repairs on global routes end the router's incremental
# mode before their legalization and route the whole design again after it
# (repair_route.tcl): on ec_cut of run R27 the incremental route after the
# route stage's timing repair had not ended after 105 minutes
GRT_FRESH_ROUTE       := ec_cut
# Overflow that a whole new route after a repair may leave to the detailed
# route. ec_cut of run R29 left 220, at most 6 tracks over in any gcell,
# after the route stage's timing repair, whose legalization moved cells by
# up to 196 um, with the wire 7% longer (5.76 to 6.19 m)
GRT_FRESH_OVERFLOW_LIMIT := 400
# Outlines whose legalization after a repair outside the incremental mode is
# followed by detailed improvement before the whole design is routed again
# (repair_route.tcl): on ec_cut of run R29 the legalizations moved cells by
# up to 204 um, and the routes after them overflowed
GRT_FRESH_IMPROVE     := ec_cut

# Capacitance of the signal layers in estimates on global routes, against
# the platform's (route_common.tcl gives the calibration, run R12)
GRT_CAP_SCALE_SLOW    := 1.34
GRT_CAP_SCALE_FAST    := 0.80

# Hold margin of the repair on the final global routes (stage 9_repair).
# At the route stage's 0.03 ns the routed ec_full of run R12 missed hold at
# sign-off's fast corner by 0.069 ns (scan data inputs beside u_ring), and
# ec_cut after this repair read -0.029 ns on its own global routes (trial E13)
GRT_REPAIR_HOLD_MARGIN_NS := 0.1
# Outlines whose legalization after this repair is followed by detailed
# improvement, as after the tree (CTS_IMPROVE)
GRT_REPAIR_IMPROVE    := ec_cut

# Antenna diodes beside the macros' inputs and the gates they drive, then
# the router's own repair on what is left
ANTENNA_CELL          := sg13g2_antennanp
ANTENNA_ITERATIONS    := 5
ANTENNA_MARGIN_PCT    := 10
# Outlines whose antenna repair may leave the global route congested
ANTENNA_ALLOW_CONGESTION := ec_cut

# ------------------------------------------------------------------------------
# Detailed routing and fill
# ------------------------------------------------------------------------------

DRT_THREADS           := 7
# The router's iterations are capped, and the nets named in violations that
# are left are routed again from their guides up to DRT_REROUTE_ROUNDS times:
# ec_cut of run R12 held two shorts on Metal3 from the 30th iteration to the
# 46th, at 20 to 46 minutes an iteration, where ec_full had reached none
# after 22
DRT_END_ITER          := 30
DRT_REROUTE_ROUNDS    := 2
# Rounds of diodes and detailed route where check_antennas finds a violation
DRT_ANTENNA_ROUNDS    := 2
FILL_CELLS            := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Repair on the routed layout
# ------------------------------------------------------------------------------

# 1 repairs the extracted routed layout and routes it again; 0 passes the
# routed layout on unchanged. On ec_full of run R12 an unbounded repair
# changed 2,556 nets, whose detailed route started at 55,465 violations
# and did not end, so each kind of change below is bounded. On R22's
# layout the bounded repair took setup at sign-off from -0.502 ns on 4
# endpoints to none and routed its 44 nets clean in 24 minutes
# (runs/r22_macros_in_band_groups.rst).
ECO_REPAIR            := 1
# Capacitance of each corner against the nominal extraction, as sign-off
ECO_CAP_SCALE_SLOW    := 1.12
ECO_CAP_SCALE_FAST    := 0.88
# Electrical repair runs only where at most this many pins of a corner
# are over a limit
ECO_DESIGN_PINS       := 200
ECO_DESIGN_MARGIN_PCT := 5
# Buffer for the loads of a driver over a limit that has no stronger cell
ECO_DESIGN_BUFFER     := sg13g2_buf_4
# Setup: the worst endpoints, sizing before buffering, one change a
# pass. On R12's ec_full 16 cells gained as much as 45 (trials E25, E26).
ECO_SETUP_ENDPOINTS   := 20
ECO_SETUP_CELLS       := 20
ECO_SETUP_SEQUENCE    := sizeup,swap
ECO_SETUP_MARGIN_NS   := 0.05
# Hold: delay cells at the endpoints, smallest first. The corners' scaled
# extraction reads exactly as sign-off's, so the margin only covers the
# reroute; on R12's ec_full 0.01 ns takes 77 endpoints and 0.03 ns 153.
ECO_HOLD_MARGIN_NS    := 0.01
ECO_HOLD_ENDPOINTS    := 200
ECO_HOLD_CELLS        := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
ECO_HOLD_SETUP_MARGIN_NS := 0.5
# The stage stops before routing where the repair touched more nets: 222
# nets routed clean in 6 iterations (trial E26), 437 still held 31
# violations after 19 iterations and 95 minutes (trial E25). The first
# round on ec_cut of run R31 touched 322, of which 210 are the nets of
# 105 hold delay cells at the ends of short paths.
ECO_MAX_NETS          := 350
ECO_ACCESS_ROUNDS     := 2
# Registers' clock arrivals (clock_balance.tcl): sign-off holds every
# register on a port path within 0.6 ns of the mean at every corner in shift
# mode, where scan_en reaches every scan flip-flop, and within 0.5 ns in
# func mode. On R26's routed ec_full the slow corner's arrivals spread from
# -0.745 to +0.788 ns about the mean at sign-off: u_step's 550 registers
# behind u_gate_step came early, and lane 0's 32 state_upper_held
# registers late behind u_gate_state_held, a gate of the smallest drive
# with 91 fF of wire. The session's arrivals carry the 5% late derate, so
# they read 5% further from the mean than sign-off's.
ECO_CLOCK_SPREAD_NS   := 0.5
ECO_CLOCK_MARGIN_NS   := 0.1
# A stage of a late register's clock path is mended above this output slew
ECO_CLOCK_SLEW_NS     := 0.25
ECO_CLOCK_BUFFER      := sg13g2_buf_8
# Delay of one ECO_CLOCK_BUFFER in a chain at the slow corner, from the
# tree's own buf_16 delay chains (0.09 to 0.10 ns on R26's ec_full)
ECO_CLOCK_STEP_NS     := 0.1

# ------------------------------------------------------------------------------
# Layout stream-out
# ------------------------------------------------------------------------------

GDS_LAYER_MAP         := $(PLATFORM_DIR)/sg13g2.map
GDS_STDCELL           := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_MACROS            := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
GDS_TECHNOLOGY        := $(PLATFORM_DIR)/sg13g2.lyt

# The SRAMs' bit-cell kit holds cells that are empty by design
GDS_ALLOW_EMPTY       := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# ------------------------------------------------------------------------------
# Final reports
# ------------------------------------------------------------------------------

RCX_RULES             := $(PLATFORM_DIR)/rcx_patterns.rules
