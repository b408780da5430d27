# ============================================================================
# config.mk : ORFS settings of the rru block
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PROJECT_DIR              := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR                 = $(PROJECT_DIR)/flow

export DESIGN_NAME              = rru
export DESIGN_NICKNAME          = rru
export PLATFORM                 = asap7

export VERILOG_FILES            = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE                 = $(PROJECT_DIR)/constraints/rru.sdc
export RRU_SDC                  = $(SDC_FILE)
export RRU_SHIFT_SDC            = $(PROJECT_DIR)/constraints/rru_shift.sdc

export SRAM_LEFS                = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                                  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIBS                = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                                  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS          = $(SRAM_LEFS)
export ADDITIONAL_LIBS          = $(SRAM_LIBS)
export GDS_ALLOW_EMPTY          = fake.*

# The stock metrics report took seven minutes a step at this size.
export SKIP_REPORT_METRICS      = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner, and the OpenROAD steps repair at both.
export CORNER                   = WC
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# LVT comes first and gives the flops and the clock tree.
export ASAP7_USE_VT             = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT             = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS               = -noabc
export ABC_AREA                 = 0
export ADDER_MAP_FILE           =
export CLOCK_GATE_CELL          = ICGx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline at 50 % utilisation, with cells, taps and macros counted over the
# core, from the database after the clock tree and hold repair of run P6
# (27,024 um2 of macros and 20,092 um2 of cells and taps, 50.63 % of the
# earlier core of 249.048 x 373.680 um). A core 1.5 times as tall as wide
# is then 250.668 x 376.110 um, a whole number of sites and rows. The die
# adds 2.16 um west and east and 3.24 um north and south for the pins.
export DIE_AREA                 = 0 0 254.988 382.59
export CORE_AREA                = 2.16 3.24 252.828 379.35

export FOOTPRINT_TCL            = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL      = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO         = 2 2
export MACRO_ROWS_HALO_X        = 2
export MACRO_ROWS_HALO_Y        = 2
export PDN_TCL                  = $(FLOW_DIR)/pdn.tcl
export POST_TAPCELL_TCL         = $(FLOW_DIR)/channel_registers.tcl

# Every flop becomes a scan flop before placement, so that the placer sees
# the scan cells' area. Chains are stitched after global placement.
export POST_FLOORPLAN_TCL       = $(FLOW_DIR)/scan_swap.tcl

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7

# Setup repair waits for placement. On wire-load estimates at the floorplan
# it made slow progress over thousands of endpoints, so the floorplan only
# takes out the synthesis buffers.
export REMOVE_ABC_BUFFERS       = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The reorder state and its read multiplexers form a dense, highly
# connected cluster. Routability-driven placement diverged on it (HPWL grew
# twentyfold while its inflation reverted), so cells are spread by a lower
# density instead and congestion is judged by global routing. In run F1 the
# reorder cluster between the slot map RAMs overflowed at a density of 0.50,
# with the cells over the free core at about 30 %, so the target is 0.42.
export PLACE_DENSITY            = 0.42
export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 0

# Partial blockages over the channels, the strips and the north band steer
# plane_hold into the south band during global placement only.
export PRE_GLOBAL_PLACE_TCL     = $(FLOW_DIR)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL    = $(FLOW_DIR)/detail_place_post.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A tree of BUFx12f under a BUFx16f root. The builder's own latency balance
# through the clock gates left gated groups 80 ps apart behind up to 19 of
# its delay buffers (run c0), and -delay_buffer_derate 0 does not stop it
# (CTS-0036 still reports about 170). The post-tree hook therefore trims
# every leaf to a common arrival. The tree gets no non-default rule: in run
# G1 the global router, short of tracks, took the rule off one clock net at
# a time and began its ten extra passes again after each, so that it had
# not ended 1 hour 40 minutes in.
export PRE_CTS_TCL              = $(FLOW_DIR)/cts_pre.tcl
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -delay_buffer_derate 0 -apply_ndr none \
                                  -root_buf BUFx16f_ASAP7_75t_L \
                                  -buf_list BUFx12f_ASAP7_75t_L

# Port budgets follow the built tree, so timing repair runs in the post-tree
# hook after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING   = 1
export POST_CTS_TCL             = $(FLOW_DIR)/cts_post.tcl

# Hold repair after the tree stalled in run F2 at a margin of 20 ps: it
# began at 21,503 failing endpoints, and after 7,000 passes of one repair
# each and 10,600 buffers hold TNS stood at -28.3 ns. The flow's own call
# (HOLD_SLACK_MARGIN) is therefore left out, and flow/cts_post.tcl repairs
# hold at a margin of 0 with many repairs a pass and a bound on the buffers
# (HOLD_REPAIR_* below), so that the pass reaches routing in known time.
export HOLD_SLACK_MARGIN        = -2000
export HOLD_REPAIR_MARGIN       = 0
export HOLD_REPAIR_PER_PASS     = 100
export HOLD_REPAIR_PASSES       = 400
export HOLD_REPAIR_BUFFER_PCT   = 12

# That repair adds one buffer per stage on each visit of a path, so the two
# or three stage paths from the input ports stay short of hold. They get
# delay chains at their loads afterwards in flow/hold_ports.tcl, and so does
# every other endpoint that the repair leaves short.

# Useful skew after the SLVT passes (flow/clock_skew.tcl): two passes of at
# most two delay cells a leaf, before the setup and hold repair.
export SKEW_PASSES              = 2
export SKEW_MAX_STEP            = 2
export SKEW_PAD_STEP            = 15.0

# Setup repair after the tree. In run R1 it gained 80 ps of WNS in 170
# passes over 31,000 failing endpoints, most of them the scan enable pins,
# which the flow's constraints then timed at this clock. With those paths
# out of the flow's setup view, run P9 went from -440 to -159 ps in its
# first 340 iterations and to -108 ps after 890, at about six a minute by
# then. The repair's iteration bound did not stop it in run P10, and run
# P11, on the worst 5 % of the failing endpoints, was still at -95 ps after
# 980 iterations and more than an hour. Run R4, after the SLVT sweep,
# took the worst 1 % (21 of 2,143 endpoints) from -162.6 to -105.3 ps in
# 170 iterations and to -74.3 ps in 510, at about four a minute, and was
# stopped after 530. The bound on passes does hold: on the platform's gcd
# example one pass made 52 iterations for its 52 endpoints where the
# unbounded repair made 215. Eight passes over the worst 1 % come to about
# 170 iterations here. flow/cts_post.tcl calls the repair directly, since
# the flow's TNS_END_PERCENT would reach the floorplan's repair too.
export SETUP_SLACK_MARGIN       = 0
export SETUP_REPAIR_TNS_PERCENT = 1
export SETUP_REPAIR_PASSES      = 8
export SKIP_LAST_GASP           = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route_post.tcl
export GRT_REPAIR_ROUNDS        = 2

# A register clock pin over 90 ps at the slow corner on the global routes,
# about sign-off's 60 ps at the typical corner, gets a buffer of its own
# beside its register (flow/clock_split.tcl).
export CLOCK_SPLIT_SLEW         = 90
export CLOCK_SPLIT_BUFFER       = BUFx4f_ASAP7_75t_L

# Leaves that the global routes moved against the median shift get back the
# arrivals of the tree stage (flow/route_trim.tcl), one BUFx2 delay cell
# for each step at the slow corner (18.6 ps, the median step that the tree
# stage's last trim pass measured in run R15). A leaf moves by at most
# eight cells, so that a leaf whose estimate failed cannot take a long
# chain.
export ROUTE_TRIM_STEP          = 18.6
export ROUTE_TRIM_MAX_CELLS     = 8

# Antenna repair after global routing is left out. On a route that ends
# with overflow it leaves no routes behind, even with no violation found,
# and the parasitic estimate after it stopped run R2's step with EST-0005
# (seen again on the platform's gcd example at a layer adjustment of 0.97,
# and gone there without the repair). The platform has no diode cell, and
# antennas are checked again after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# The flow's own repair on global-route parasitics is left out. It runs
# the design repair inside incremental routing, where it checked about 600
# nets a minute in run G29, and its setup repair made under one move a
# minute there. flow/global_route_post.tcl repairs slew and load on the
# global routes outside incremental routing instead, and setup and hold go
# to the ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR  = 1

# The first full pass must reach the GDS however dirty, so global routing
# hands what overflow it cannot remove to the detailed router after 15
# passes (in run G1 the tenth pass of each round took about 3 minutes).
export GLOBAL_ROUTE_ARGS        = -congestion_iterations 15 \
                                  -congestion_report_iter_step 5 \
                                  -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router stops after 20 iterations with what violations remain. Run
# R14 stopped at 12 with five M6 shorts and two cut spacing violations in
# one spot of channel 2, and the later passes rework only the regions
# around the violations that remain. Each antenna round after it is another
# detailed route, so there is one.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# flow/eco.tcl repairs the routed database on extracted parasitics and routes
# the changed nets again. Every other net keeps its wires, which stand as
# special wires during the route (run E16). Setup is judged at SS and hold
# at FF. It runs at its own thread count so that it repeats exactly. On the
# block the session held 17.6 GB before its router routed a net (run E17,
# 4 threads), and the route of the changed nets has not yet been timed
# there, so it stays at the route stage's 12.
export ECO_THREADS              = 12
export ECO_SETUP_CORNER         = slow
export ECO_HOLD_CORNER          = fast

# Slew and load repair at the limits of the libraries and the constraints.
# Clock drivers of failing clock pins step up one drive strength a pass.
export ECO_SLEW_MARGIN          = 0
export ECO_CAP_MARGIN           = 0
export ECO_CLOCK_PASSES         = 3

# Setup repair is left out (no passes). On the block's global routes it
# made under one move a minute in run G29, and the misses that remain are
# logic depth in the reorder control and the drain, which sizing did not
# close after the tree either. Hold runs in rounds of the tree stage's
# passes, again while the count of failing endpoints falls. Its buffers
# are bounded at 2 % of the cells (about 2,800), far below the tree
# stage's 12 %, since each of them is legalised among fixed neighbours and
# routed on the finished wiring.
export ECO_SETUP_MARGIN         = 0
export ECO_SETUP_TNS_PERCENT    = 1
export ECO_SETUP_PASSES         = 0
export ECO_HOLD_MARGIN          = 0
export ECO_HOLD_PER_PASS        = 100
export ECO_HOLD_PASSES          = 400
export ECO_HOLD_BUFFER_PCT      = 2
export ECO_HOLD_ROUNDS          = 3

# The router keeps the route stage's bound of 12 iterations, and runs again
# at most twice after a stop on a pin without access point, with the held
# nets named in the stop routed as well.
export ECO_ROUTE_ITERATIONS     = 12
export ECO_ROUTE_RETRIES        = 2

# The SLVT swap (ECO_REPAIR = vt, flow/eco_vt.tcl) keeps every wire. It
# sweeps the paths within the margin at SS, keeps a cell whose output has
# less than the guard of hold slack, and stops at 30 % SLVT (the
# specification allows 35 %).
export ECO_VT_MARGIN            = 0
export ECO_VT_HOLD_GUARD        = 10
export ECO_VT_PASSES            = 4
export ECO_VT_MAX_SHARE         = 0.30

# Then the clock leaves on failing paths, faster or slower twins of their
# delay cells and buffers. On run R10's routed database (trial E22) one pass
# took setup TNS from -13.7 to -12.8 ns with WNS unchanged, since the hold
# guard kept 158 of the 173 leaves on failing paths, most of them for the
# scan paths that the hold repair left just above 0 ps. A second pass took
# TNS back to -12.9 ns.
export ECO_CLOCK_VT_PASSES      = 1

# Then the drivers of pins over their slew limit at SS, in up to two passes
export ECO_VT_SLEW_PASSES       = 2

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL     = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_post.tcl

