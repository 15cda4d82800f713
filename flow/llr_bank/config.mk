# ==============================================================================
# config.mk - layout settings of the bank partition
# ==============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON  = $(PROJECT_ROOT)/flow/common
export FLOW_LEVEL   = $(PROJECT_ROOT)/flow/llr_bank

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = llr_bank
export DESIGN_NICKNAME = llr_bank
export PLATFORM        = asap7

export VERILOG_FILES   = $(PROJECT_ROOT)/rtl/llr_bank.v
export SDC_FILE        = $(PROJECT_ROOT)/constraints/llr_bank.func.sdc
export LEVEL_SDC       = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard cells (as scan cells) and macros over the core at the floorplan
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_ASPECT      = 1.72
# Three plane memories (126 um) above a band of full rows for the south logic
export OUTLINE_MIN_HEIGHT  = 140.04
export CORE_MARGIN         = 1.08
# Die steps common to rows (0.27), sites (0.054) and the M4 to M7 tracks
export OUTLINE_GRID        = 2.16
# Die declared at RTL freeze, which a small change of the cell area would
# otherwise move to another shape (75.60 x 146.88 um under the port budgets)
export OUTLINE_DIE         = 77.76 142.56

export PRE_FLOORPLAN_TCL   = $(FLOW_COMMON)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_LEVEL)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macros.tcl
export PDN_TCL             = $(FLOW_LEVEL)/pdn.tcl

# Keep-out around every macro: rows are cut this far from its edges
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
# Gap between memories stacked in a column, ten M4 tracks
export MACRO_STACK_GAP     = 0.48

# M5 straps, shared by the grid and the pin placement, which keeps pins off them
export STRAP_WIDTH         = 0.12
export STRAP_SPACING       = 0.072
export STRAP_PITCH         = 4.32
export STRAP_OFFSET        = 1.056

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
# One site each side in global placement thins the datapath for routing
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = 2
export SCAN_STRIPES           = 8
export SCAN_BUFFER            = BUFx2_ASAP7_75t_R
export SCAN_LOCKUP_CELL       = DLLx1_ASAP7_75t_R
export SCAN_LOCKUP_CLOCK      = clock_ungated_net
export POST_GLOBAL_PLACE_TCL  = $(FLOW_COMMON)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export SETUP_SLACK_MARGIN     = 0
# The tree and routing stages mend hold to -1 ps, which keeps no slack in
# hand at ends that already meet it, and the ECO mends the rest to its margin.
# At 15 ps these stages padded the outputs under their minimum budgets with
# up to six delay cells a port (761 hold buffers at 6 ps, 329 at -1).
export HOLD_SLACK_MARGIN      = -1
export SKIP_CTS_REPAIR_TIMING = 1
# Gate copies of at most 32 registers within 20 um; copies of 16 took 0.55 mW
# more from each bank in the workload (bank-route-17)
export CLOCK_GATE_REACH       = 20
export CLOCK_GATE_FANOUT      = 32
export CLOCK_DELAY_CELL       = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_ROUNDS   = 20
export CLOCK_BALANCE_TOLERANCE = 8
# The ungated branch is balanced at SS. Its delay cells and the root's tree
# scale differently between the corners, so at FF it comes some 30 ps ahead
# of the root's registers, which suits the port inputs' hold. At 15 ps late
# at SS the ECO could not mend the hold of in_data under its minimum budget
# of -20 ps without breaking setup (bank-route-16). Aimed level with the
# root's, the routed branch came 45 ps ahead of the root's registers at SS,
# and flat timing put bank 6's in_valid_q 47.7 ps from the mean against
# 47.1 (bank-route-29), so the branch is aimed 10 ps late. The ECO's hold
# repair then keeps the setup margin (bank-route-30 had spent it).
export CLOCK_UNGATED_TARGET   = 10
export HOLD_CELLS             = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_CTS_TCL            = $(FLOW_LEVEL)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_LEVEL)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export FASTROUTE_TCL                = $(FLOW_LEVEL)/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The port budgets from the top's routed timing leave the ingress data some
# 5 ps after the tree's repair; the ECO takes it to 10.
export ECO_SETUP_MARGIN = 10
# The ingress data's window between its budgets is narrow: a hold margin of
# 8 ps left its setup 4.2 ps short under the budgets of release 1.2
# (bank-route-28)
export ECO_HOLD_MARGIN  = 5

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups of spare gates and a scan flip-flop for metal-only changes, placed
# after global placement and before legalization (flow/common/spares.tcl)
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/spares.tcl
export SPARE_PREFIX   = spare_
export SPARE_CELLS    = INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                        AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R \
                        SDFHx1_ASAP7_75t_R
export SPARE_TIE      = TIELOx1_ASAP7_75t_R
# The flow passes the macro halo to the floorplan stage alone
export SPARE_HALO_X   = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y   = $(MACRO_ROWS_HALO_Y)
# Longest distance from a cell of the bank to the nearest spare of each kind
export SPARE_DISTANCE = 20
# Spares as a share of the final standard cells, in percent, and the final
# count over that at the floorplan (12,237 placed and some 700 tree and hold
# cells for 10,643 synthesized in release 1.2)
export SPARE_SHARE    = 1.0
export SPARE_GROWTH   = 1.25
export SPARE_SEARCH   = 8
