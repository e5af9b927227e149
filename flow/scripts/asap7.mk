export PLATFORM = asap7
KWB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KWB_ROOT
export KWB_SCRIPTS = $(KWB_ROOT)/flow/scripts

# MACRO
export KWB_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export KWB_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(KWB_MACRO_LEF)
export ADDITIONAL_LIBS += $(KWB_MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(KWB_SCRIPTS)/synth_scan.tcl
export SYNTH_CANONICALIZE_TCL = $(KWB_SCRIPTS)/canonicalize.tcl

# STAGES
export LAYER_PARASITICS_FILE = $(KWB_SCRIPTS)/stage_setup.tcl

# CORNERS
# The slow corner comes first, so reports without a corner name read SS.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KWB_MACRO_LIB) $(KWB_BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KWB_MACRO_LIB) $(KWB_BLOCK_FAST_LIBS)

# FLOORPLAN
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(KWB_ROOT)/flow/$(DESIGN_NAME)/pdn.tcl
export FOOTPRINT_TCL = $(KWB_ROOT)/flow/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(KWB_ROOT)/flow/$(DESIGN_NAME)/macros.tcl
export POST_PDN_TCL = $(KWB_SCRIPTS)/check_grid.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(KWB_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(KWB_SCRIPTS)/check_place.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# CLOCK TREE
# The SDC is read again once the tree is built, so that port budgets count
# from the mean clock arrival, and only then is timing repaired.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(KWB_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(KWB_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1
# SLVT buffers take about 45 ps off the partition's tree (see the clock record).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
