export DESIGN_NAME = kwb_part
export DESIGN_NICKNAME = kwb_part
include $(dir $(DESIGN_CONFIG))../scripts/asap7.mk

# SOURCES
export VERILOG_FILES = $(wildcard $(KWB_ROOT)/rtl/kwb_part*.sv) \
  $(KWB_ROOT)/rtl/kwb_clock_gate.sv $(KWB_ROOT)/rtl/kwb_regfile_64x64.sv
export SDC_FILE = $(KWB_ROOT)/flow/kwb_part/func.sdc
export KWB_SDC = $(SDC_FILE)
export KWB_IN_FLOW = 1

# FLOORPLAN
# Outline and utilization are derived in the Kapuas-WB floorplan note.
export DIE_AREA = 0 0 82.62 136.89
export CORE_AREA = 1.08 1.08 81.54 135.81
export KWB_DATA_MACROS = *u_data*
export KWB_MASK_MACROS = *u_meta*
# The macros' pins all lie on one edge, so the rows stop 5 um short of it:
# with 2 um the router found no path to some of the west column's pins.
export MACRO_ROWS_HALO_X = 5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62

# TIMING REPAIR
# Sign-off read setup of partition run 7 up to 19 ps worse than the flow's
# last repair did, so setup repair takes a 20 ps margin. Measured on
# partition run 9 endpoint by endpoint, hold slack fell by at most 4.4 ps for
# 95% of endpoints (7.6 ps for 99%) from the clock tree step or global
# routing to sign-off's extraction. Inside the top's flat timing a block's
# hold reads a further 4 to 6 ps worse than alone. The hold margin is the
# sum, 12 ps, in place of the flat 20 ps of partition run 9, whose hold cells
# took 11.6% of its cell area (8 ps in partition run 10 took 5.1%).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 12

# CLOCK TREE
# Each macro clock pin gets a leaf buffer of its own, at the free spot
# nearest the macro's clock pins (flow/scripts/clock_attach.tcl). With one
# buffer for both pins of a macro, data macro 2 came 7.4 ps later on the
# clock tree step's estimate (246.4 against 239.0 ps after the pin at SS)
# and 242.6 ps routed.
export KWB_MACRO_BUFFER_AT_PIN = 1
export KWB_MACRO_PIN_BUFFERS = 1
# Each of those buffers stands centred over a supply strap of M5, where its
# rail current goes straight up the vias: at the start of the rows beside
# the meta macro, 3 um short of the first strap, its two buffers set the
# partition's static drop at sign-off (0.94% against 0.8%, db93e36).
export KWB_MACRO_BUFFER_STRAP_LAYER = M5
# A leaf of the tree whose sinks span more than this (um, half perimeter)
# is cut in two (clock_attach.tcl): one leaf of the drain's gated clock
# spanned 64 um with 30 sinks and its far sinks came at 62 ps of slew at TT
# at sign-off (db93e36), against 60.
export KWB_CLOCK_LEAF_SPAN = 45

# SCAN
export KWB_SCAN_CHAINS = 0 1 2 3

# ROUTING
export FASTROUTE_TCL = $(KWB_ROOT)/flow/kwb_part/fastroute.tcl
