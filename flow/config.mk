# Wismar-ELE on ASAP7, settings by stage of OpenROAD-flow-scripts

export DESIGN_NAME     = ele
export DESIGN_NICKNAME = ele
export PLATFORM        = asap7

export ELE_FLOW = $(abspath $(dir $(DESIGN_CONFIG)))
export ELE_ROOT = $(abspath $(ELE_FLOW)/..)

# SRAM views, read in every corner
ELE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
ELE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(ELE_MACRO_LEFS)
export ADDITIONAL_LIBS = $(ELE_MACRO_LIBS)

# Constraints
# The flow reads the functional SDC with the scan controls left free, so that
# placement and repair also see the shift paths. Sign-off reads both modes.
export SDC_FILE      = $(ELE_FLOW)/sdc/ele_func.sdc
export ELE_SCAN_FREE = 1

# Speed grade: the clk_core period, set once in design.json (scripts/grade.py).
# Synthesis maps for it; the constraints read it themselves.
ELE_GRADE_PS := $(shell python3 $(ELE_ROOT)/scripts/grade.py)
ifeq ($(ELE_GRADE_PS),)
$(error no clk_core period in $(ELE_ROOT)/design.json)
endif
export ABC_CLOCK_PERIOD_IN_PS = $(ELE_GRADE_PS)

# Synthesis
export VERILOG_FILES    = $(sort $(wildcard $(ELE_ROOT)/rtl/*.v))
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL   = $(ELE_FLOW)/scripts/core_size.tcl
export ELE_UTILIZATION     = 0.54
export ELE_ASPECT_RATIO    = 1.5
# outline frozen with the RTL: 54% at 3:2 for the netlist of commit 37b28bf
export ELE_CORE_WIDTH      = 233.334
export ELE_CORE_HEIGHT     = 155.520
export POST_FLOORPLAN_TCL  = $(ELE_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ELE_FLOW)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(ELE_FLOW)/scripts/io_pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(ELE_FLOW)/scripts/pdn.tcl

# Routing layers, signals only up to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and timing repair, both corners
# The sequential libraries come as run-time copies whose clock gate passes
# GCLK also with SE held at 1 (icg_liberty.py).
ELE_LIBERTY   = $(WORK_HOME)/liberty
ELE_SLOW_LIBS = $(eval ELE_SLOW_LIBS := $(shell python3 $(ELE_FLOW)/scripts/icg_liberty.py $(ELE_LIBERTY) $(WC_NLDM_LIB_FILES)))$(ELE_SLOW_LIBS)
ELE_FAST_LIBS = $(eval ELE_FAST_LIBS := $(shell python3 $(ELE_FLOW)/scripts/icg_liberty.py $(ELE_LIBERTY) $(BC_NLDM_LIB_FILES)))$(ELE_FAST_LIBS)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(ELE_SLOW_LIBS) $(ELE_MACRO_LIBS)
export FAST_LIB_FILES = $(ELE_FAST_LIBS) $(ELE_MACRO_LIBS)
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL  = $(ELE_FLOW)/scripts/connect_supplies.tcl
# Repair design holds slews 35% under the limit in its estimate. In run 11
# three SRAM read data nets, each an INVx1 beside the tile banks driving
# loads 75 to 90 um east, were estimated at 230 to 266 ps from placement
# parasitics on the global-routed database and
# extracted at 324 to 379 ps at SS, against the 320 ps limit (up to 1.47
# times the estimate).
export SLEW_MARGIN            = 35
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# Scan chains stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(ELE_FLOW)/scripts/scan_stitch.tcl
# repair design of the test_mode cone, which the constraints hold constant
export POST_RESIZE_TCL       = $(ELE_FLOW)/scripts/test_mode_repair.tcl

# Clock trees: M5 wire estimate, SRAM clock pins on the register tree, and
# timing repair only after the port budgets are read against the tree
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(ELE_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(ELE_FLOW)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Reports come from the placement gate, which saves about half a minute a stage
export SKIP_REPORT_METRICS = 1

# Global routing: the repair sees extra hold margin at the SRAM clock pins,
# and a register input that it leaves under the pad margin gets a buffer in
# front of it (run 39: tile port inputs at +3.5 ps of hold at FF with
# +45 ps of setup at SS, their data paths all at RVT). The margin allows
# for the estimate's error at the tile inputs: at 8 ps, two inputs just over
# it ended at +4.7 and +5.2 ps once extracted (run 41).
export PRE_GLOBAL_ROUTE_TCL  = $(ELE_FLOW)/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ELE_FLOW)/scripts/grt_post.tcl
export ELE_PAD_HOLD_MARGIN   = 12

# Hold repaired once more after detailed routing (route_hold.tcl, in a
# session of its own), on extracted parasitics with each mode at each corner
# read as sign-off reads it, by threshold voltage swaps that leave the
# routing as it is (run 14: hold at FF 9.0 ps short on SRAM write data pins
# once extracted)
export ELE_ECO_HOLD_MARGIN   = 15
export ELE_ECO_SETUP_FLOOR   = $(SETUP_SLACK_MARGIN)
# Register clock leaves one threshold voltage step faster where their
# registers stay under the leaf margin of hold, or arrive after the insertion
# bound at SS: 5 ps inside the specification's 350 ps insertion budget, for
# the difference between this step's extraction and sign-off's (run 25:
# leaves of u_tile_port's input registers last in both)
export ELE_ECO_LEAF_MARGIN      = 8
export ELE_ECO_INSERTION_BOUND  = 345

# Final report
export PRE_FINAL_REPORT_TCL = $(ELE_FLOW)/scripts/supply_layer_rc.tcl
