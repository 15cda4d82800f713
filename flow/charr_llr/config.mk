# ==============================================================================
# config.mk - layout settings of the top level
# ==============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON  = $(PROJECT_ROOT)/flow/common
export FLOW_LEVEL   = $(PROJECT_ROOT)/flow/charr_llr

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = charr_llr
export DESIGN_NICKNAME = charr_llr
export PLATFORM        = asap7

export VERILOG_FILES   = $(PROJECT_ROOT)/rtl/charr_llr.v
export SDC_FILE        = $(PROJECT_ROOT)/constraints/charr_llr.func.sdc
export LEVEL_SDC       = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries, corners and the bank partition's views
# ------------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
# Placement and the tree time the banks by their own views, which weigh each
# path by the crossing as it is. Timed by the budget views from placement
# on, the placer pulled the crossbar's ready registers toward the banks'
# ready pins, whose budget gives the top 250 ps less than the bank does,
# and their paths to the grant registers missed setup by 11.0 ps at
# sign-off (top-route-65). The routed ECO holds the top to the budgets
# through the budget views (Makefile, 5_4_eco.odb).
export BANK_VIEWS      = $(PROJECT_ROOT)/build/llr_bank/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/llr_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/llr_bank_SS.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/llr_bank_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/llr_bank_FF.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die is 1.2 times as wide as it is tall, on the banks' 2.16 um grid
export OUTLINE_ASPECT      = 1.2
export OUTLINE_GRID        = 2.16
export CORE_MARGIN         = 2.16
export STRIP_UTILIZATION   = 0.45
# The south strip holds the channel heads, the arbiters and the beat
# multiplexers, whose wires to every column and to the banks' south pins
# overfilled a strip at 0.45 (top-route-7 and top-route-8); it has more rows
export SOUTH_STRIP_UTILIZATION = 0.25
# Rows of the south strip, above the port buffer band, that hold the channel
# heads, each over its own eighth of the south edge
export CHANNEL_ROWS        = 10.8
export WEST_STRIP_MIN      = 10.8
export CHANNEL_GAP_MIN     = 4.32
export CHANNEL_GAP_MAX     = 12.0
# Rows along the south and north die edges left out of the strips' regions
export PORT_BUFFER_BAND    = 1.08

# Units by strip, as the data flow places them; the west strip takes the rest
export CHANNEL_UNITS       = g_crossbar*.g_gap.* u_gather_south.*
export SOUTH_UNITS         = g_channel* g_crossbar*
export NORTH_UNITS         = u_gather_north.* u_out_buffer.* u_hist_reduce.* \
                             u_valley_finder.* u_proposal_table.*

export PRE_FLOORPLAN_TCL   = $(FLOW_LEVEL)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_LEVEL)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/banks.tcl
export PDN_TCL             = $(FLOW_LEVEL)/pdn.tcl

export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# M6 and M7 straps; the pitch is four grid steps, so that any bank size on the
# grid finds a gap of at most four steps that keeps the banks in phase
export TOP_STRAP_PITCH     = 8.64
export TOP_STRAP_OFFSET    = 2.16

# M5 straps of the strips, shared by the grid and the pin placement, which
# keeps pins off them
export STRAP_WIDTH         = 0.12
export STRAP_SPACING       = 0.072
export STRAP_PITCH         = 4.32
export STRAP_OFFSET        = 1.056

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = 16
export SCAN_STRIPES           = 2
export SCAN_BUFFER            = BUFx2_ASAP7_75t_R
export SCAN_LAST_EXCLUDE      = *first_stage*
export POST_GLOBAL_PLACE_TCL  = $(FLOW_LEVEL)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export SETUP_SLACK_MARGIN     = 0
# Hold is mended on the routed layout alone (tools/routed_repair.tcl). The
# tree stage's repair read placement estimates, mended to -20 ps, and left
# two to three delay cells a port input with those of the ECO (2,461 port
# input buffers in top-route-40). Hold is mended with the kit's larger delay
# cells, since each port path needs 20 to 50 ps at FF.
export HOLD_SLACK_MARGIN      = -100
export HOLD_BUFFER_PERCENT    = 45
export HOLD_CELLS             = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The channel and register inputs' own buffers are delay cells
# (port_delays.tcl). With HB3 one delay cell an input was left to the
# repair at an ECO margin of 7 ps (top-route-50); HB4 leaves fewer inputs
# any (665 port-input buffers for 517 endpoints in top-route-60).
export PORT_DELAY_CELL        = HB4xp67_ASAP7_75t_R
export PORT_DELAY_INPUTS      = ch*_data* ch*_tag* ch*_valid reg_req reg_write reg_addr* reg_wdata* llr_ready
export SKIP_CTS_REPAIR_TIMING = 1
# Each gate copy takes at most 48 registers within 60 um. Copies of 16 within
# 20 um (971 copies, 381 of them with four registers or fewer) ended the
# tree at the copies but took 2.1 mW of the top's workload power more than
# these (233 copies) in sign-off's power run, and the idle tree ran to every
# copy (runs/clock-power-second.rst). The builder buffers behind a copy
# where its registers need it.
export CLOCK_GATE_REACH       = 60
export CLOCK_GATE_CELL        = ICGx5_ASAP7_75t_L
export CLOCK_GATE_FANOUT      = 48
export PRE_CTS_TCL            = $(FLOW_LEVEL)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_LEVEL)/post_cts.tcl
# Bank trunk cells, and the delay cell that balances it against the tree
export CLOCK_PORT             = clk
export CLOCK_TRUNK_CELL       = BUFx16f_ASAP7_75t_L
export CLOCK_BANK_CELL        = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL       = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_ROUNDS   = 20
# At the tree stage the banks are aimed 2 ps ahead of the top's registers,
# within 6 ps: an early bank gets delay cells until it is at most 8 ps ahead.
# With the copies above, routed banks came out 12 ps earlier to 3 ps later
# against the top than the tree stage's estimate had it (top-route-36),
# where the former aim of 19 ps ahead within 10 ps left one bank 30.6 ps
# ahead of the top. Aimed 2 ps behind within 2 ps, which put a delay cell
# at bank 6 alone, the routed banks came 8.8 to 27.5 ps behind the top
# (top-route-55).
export CLOCK_BALANCE_TARGET   = -2
export CLOCK_BALANCE_TOLERANCE = 6

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The platform's reserve stays in force up to placement, which reads it from
# the floorplan; the hook sets the top's own before global routing.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_LEVEL)/fastroute.tcl
# With the shift paths on one clock leaf the top has some 5,500 hold buffers
# in place of 13,400. A reserve of 20% on M2 to M5 then left 45 gcell edges
# over it and none over the tracks, 15% one and 12% none (top-route-18). In
# top-route-20, 12% left three edges one track over, two among the
# arbiters' request and grant wires along the south strip and one at a gap
# unit's clock net in the middle channel, and in top-route-21 10% left one
# among the arbiters' wires; 8% leaves none. The detailed router has left no
# violation at any of these reserves.
export ROUTING_RESERVE              = 0.08
export UPPER_ROUTING_RESERVE        = 0.05
# The router weights nets by their slack unless told 0. With that weight it
# left one edge one track over the reserve in top-route-34, -37, -38 and -39
# and none in -31, -33 and -36; in top-route-38 the edge lay in the south
# strip among the arbiters' nets, beside its tightest gcells (117% of what
# detailed routing can fill). Routed by congestion alone on the same tree,
# top-route-40 leaves none, and the ECO mends the setup that this costs
# (-30.6 ps before it, +41.0 ps after).
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose \
                                      -critical_nets_percentage 0
# Repair at global routing added some 7,900 hold buffers on top of those of
# the tree stage, and their routes left 4,195 gcell edges over capacity. The
# last repair is left to the ECO on the extracted layout.
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Sign-off read top-route-12 12 ps worse in setup and 14 ps worse in hold
# than the ECO's own timing of the same layout, and top-route-13 (margins of
# 20 ps) 23 ps worse at a bank output into a clock gate's enable, so the ECO
# aims that much higher
export ECO_SETUP_MARGIN = 35
# Sign-off read release 1.0's top within 0.2 ps of the ECO in hold, and flat
# timing 6.1 ps worse than the views at the bank boundary. Flat timing also
# counts port delays from the mean over the banks' registers too, and read a
# channel input 7.1 ps worse than the ECO at SS (top-route-56), so 10 ps. At
# 20 ps the shift paths took 1,418 hold buffers (first release run of 1.2).
export ECO_HOLD_MARGIN  = 10
export ECO_ROUNDS       = 3
# Hold buffers that setup needs back, removed after the repair
export ECO_POST_REPAIR  = flow/charr_llr/eco_hold_recovery.tcl

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# Each bank instance is streamed from the routed bank's own layout
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/llr_bank/final.gds

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The bank's mix and prefix, placed the same way (flow/common/spares.tcl)
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_PREFIX   = spare_
export SPARE_CELLS    = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                        AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R \
                        SDFHx1_ASAP7_75t_R
export SPARE_TIE      = TIELOx1_ASAP7_75t_R
# The flow passes the macro halo to the floorplan stage alone
export SPARE_HALO_X   = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y   = $(MACRO_ROWS_HALO_Y)
export SPARE_DISTANCE = 30
# 37,325 placed and some 1,800 tree, gate copy and hold cells for 26,980
# synthesized in release 1.2
export SPARE_SHARE    = 1.0
export SPARE_GROWTH   = 1.5
export SPARE_SEARCH   = 12
