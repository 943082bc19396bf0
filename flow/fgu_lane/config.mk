# Lane partition

FGU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FGU_ROOT
export FGU_SCRIPTS = $(FGU_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = fgu_lane
export DESIGN_NICKNAME = fgu_lane

# Sources and constraints
# The bank macro's simulation model is never read: synthesis takes the macro from
# its Liberty view as a black box.
export VERILOG_FILES ?= $(sort $(wildcard $(FGU_ROOT)/rtl/*.sv))
export SDC_FILE = $(FGU_ROOT)/constraints/fgu_lane_func.sdc
export FGU_SDC_FILE = $(SDC_FILE)
export FGU_SHIFT_SDC_FILE = $(FGU_ROOT)/constraints/fgu_lane_shift.sdc

# Bank macro
FGU_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
FGU_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(FGU_MACRO_LEF)
export ADDITIONAL_LIBS = $(FGU_MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FGU_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FGU_MACRO_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FGU_MACRO_LIB)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT is left out: with it the
# placed lane had 33% SLVT cells, over the 32% allowed, and without it the lane still
# places with 186 ps of setup slack. The stock adder map and ABC's area script both
# cost slack at this clock.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The outline is fixed at the RTL freeze (doc/plan.rst): the core that 46% utilization
# at an aspect ratio of 0.49 and a 1 um margin gave on the frozen RTL. Derived from
# utilization, it grew by 0.09 um after a change of 41 cells (run lane-route-4, not kept),
# and every lane copy at the top would have moved.
export DIE_AREA = 0 0 117.428 58.56
export CORE_AREA = 1.026 1.08 116.424 57.51
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 1.0 1.0
export POST_FLOORPLAN_TCL = $(FGU_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FGU_SCRIPTS)/fgu_lane_floorplan.tcl
export PDN_TCL = $(FGU_SCRIPTS)/fgu_lane_pdn.tcl

# Pins and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FGU_SCRIPTS)/fgu_lane_pins.tcl

# Placement
export PLACE_DENSITY = 0.60
# Repair keeps slews and loads 10% inside Liberty's limits, so that sign-off's own
# extraction finds no pin just over them (run lane-route-2: two pins at 320.9 ps of
# slew against 320).
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(FGU_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FGU_SCRIPTS)/pre_resize.tcl
export SCAN_CHAINS = 0 1 2 3
export SCAN_CHAIN_CLOCKS = clk clk clk clk
export FGU_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
# The banks' clock pins are taken off before the tree and clocked after it from the
# root, each bank through a buffer of its own, well ahead of the registers. Their inputs
# need 50 ps of hold: hung on the register tree, they took most of 2,172 hold buffers,
# which crowded the bank channels, and global routing overflowed there (run
# lane-grt-1). The early clock also gives its time to the read through the corrector.
# The SDC is read again once the tree exists, so that the port budgets count from the
# registers' mean clock arrival, and timing is repaired after that.
export PRE_CTS_TCL = $(FGU_SCRIPTS)/pre_cts.tcl
export FGU_CLOCK_HANG = fakeregfile_64x64 root
export FGU_CLOCK_HANG_BUFFER = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FGU_SCRIPTS)/post_cts.tcl
# Hold repair keeps 20 ps over. Routing took 11.4 ps from the input paths into registers
# on late leaves: at 15, sign-off kept +3.6 ps at FF (pick_dst[2], lane-signoff-6), and at
# 10 it missed by 0.1 ps (fill_dst[4], lane-signoff-5).
export HOLD_SLACK_MARGIN = 20
export FGU_MAX_BUFFER_PERCENT = 20

# Fill
# Only filler cells go in after routing: the decap cells' M1 shapes can meet wires that
# were routed before them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
