KWB_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KWB_INCLUDER_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
KWB_WORK ?= $(KWB_FLOW_ROOT)/build/flow

# Placement, repair and routing give other results at another thread count,
# so each level's count is fixed here and a rebuild repeats the recorded runs
# on any machine (partition run 9 and top run 15 ran at 14).
KWB_PART_THREADS := 14
KWB_TOP_THREADS := 14
# The partition's ECO routes in 16 GB at 14 threads. make signoff runs it
# alone, before the top's flow, so it takes the level's count too (partition
# run 14 ran it at 6 threads, 91 minutes for one iteration).
KWB_PART_ECO_THREADS := 14

# The platform's list is replaced on the command line because it bars the
# scan flops, and DFFHQx4 is added because it has no scan twin.
KWB_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
# The partition's list names the platform's *xp* cells one by one but the
# two-input XOR2xp5, XNOR2xp5, NAND2xp* and NOR2xp*. Partition run 16, with
# the list above, had 4,604 XOR2x2 and XNOR2x2 (0.594 um wide, against
# 0.486) and 1,806 NAND2x1 and NOR2x1 (0.324 um, against 0.216), and its
# cells took 58.2% of the core at the floorplan, against 56% +/- 1.
KWB_PART_DONT_USE = *x1p*_ASAP7* A2O1A1Ixp33_ASAP7* A2O1A1O1Ixp25_ASAP7* AOI211xp5_ASAP7* \
  AOI21xp33_ASAP7* AOI21xp5_ASAP7* AOI221xp5_ASAP7* AOI222xp33_ASAP7* AOI22xp33_ASAP7* \
  AOI22xp5_ASAP7* AOI311xp33_ASAP7* AOI31xp33_ASAP7* AOI31xp67_ASAP7* AOI321xp33_ASAP7* \
  AOI322xp5_ASAP7* AOI32xp33_ASAP7* AOI331xp33_ASAP7* AOI332xp33_ASAP7* AOI333xp33_ASAP7* \
  AOI33xp33_ASAP7* HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7* INVxp33_ASAP7* \
  INVxp67_ASAP7* O2A1O1Ixp33_ASAP7* O2A1O1Ixp5_ASAP7* OAI211xp5_ASAP7* OAI21xp33_ASAP7* \
  OAI21xp5_ASAP7* OAI221xp5_ASAP7* OAI222xp33_ASAP7* OAI22xp33_ASAP7* OAI22xp5_ASAP7* \
  OAI311xp33_ASAP7* OAI31xp33_ASAP7* OAI31xp67_ASAP7* OAI321xp33_ASAP7* OAI322xp33_ASAP7* \
  OAI32xp33_ASAP7* OAI331xp33_ASAP7* OAI332xp33_ASAP7* OAI333xp33_ASAP7* OAI33xp33_ASAP7* \
  HAxp5_ASAP7* MAJIxp5_ASAP7* NAND3xp33_ASAP7* NAND4xp25_ASAP7* NAND4xp75_ASAP7* NAND5xp2_ASAP7* \
  NOR3xp33_ASAP7* NOR4xp25_ASAP7* NOR4xp75_ASAP7* NOR5xp2_ASAP7* ICG* DFFHQx4_ASAP7* \
  DFFLQx4_ASAP7*

KWB_VARIANT ?= base
KWB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(KWB_WORK) FLOW_VARIANT=$(KWB_VARIANT)
KWB_ORFS_PART = $(KWB_ORFS) DONT_USE_CELLS='$(KWB_PART_DONT_USE)' NUM_CORES=$(KWB_PART_THREADS) \
  DESIGN_CONFIG=$(KWB_FLOW_ROOT)/flow/kwb_part/config.mk
KWB_ORFS_TOP = $(KWB_ORFS) DONT_USE_CELLS='$(KWB_DONT_USE)' NUM_CORES=$(KWB_TOP_THREADS) \
  DESIGN_CONFIG=$(KWB_FLOW_ROOT)/flow/kwb_top/config.mk
KWB_PART_RESULTS = $(KWB_WORK)/results/asap7/kwb_part/$(KWB_VARIANT)
KWB_TOP_RESULTS = $(KWB_WORK)/results/asap7/kwb_top/$(KWB_VARIANT)

.PHONY: part-synth part-floorplan part-place part-cts part-route part-finish part-all part-eco part-abstract part-clean \
        top-abstract handoff \
        top-synth top-floorplan top-place top-cts top-route top-grt top-droute top-finish top-all top-eco top-clean ci-part-place ci-top-synth \
        check-floorplan-case

# ORFS rebuilds a stage when its inputs change, not when config.mk does:
# after a change of settings, clean the level first.

# PARTITION
part-synth:
	$(KWB_ORFS_PART) synth
part-floorplan:
	$(KWB_ORFS_PART) floorplan
part-place:
	$(KWB_ORFS_PART) place
# Each stage from the clock tree on restarts from the database that the stage
# before saved, whatever the dates of the files.
part-cts:
	$(KWB_ORFS_PART) do-cts
part-route:
	$(KWB_ORFS_PART) do-route
part-finish:
	$(KWB_ORFS_PART) do-finish do-gds
part-floorplan-on:
	$(KWB_ORFS_PART) do-floorplan do-place do-cts do-route do-finish do-gds
# From the RTL to the GDS, as make decides.
part-all:
	$(KWB_ORFS_PART) finish
part-clean:
	$(KWB_ORFS_PART) clean_all

# Timing views are written one corner a session, from an SDC without drivers.
# Setup into a view is taken at KWB_VIEW_INPUT_SLEW, which is also the limit
# of its data inputs (write_views.tcl): 2,265 of the 2,480 partition inputs
# of top run 25 after its ninth ECO lay under 60 ps at SS, 150 between 80 and
# 281 ps, on nets that the top's repair had taken to 80% of the library's
# 320 ps.
KWB_VIEW_INPUT_SLEW = 80
# The top scales the view's arcs by this for early paths (flow/kwb_top/func.sdc),
# and each view of the partition must allow it (write_views.tcl).
KWB_VIEW_EARLY_FACTOR = 0.83
KWB_ABSTRACT_SOURCE ?= 6_final
KWB_MACRO_LIB_PATH = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
KWB_VIEWS = $(KWB_WORK)/views/kwb_part
KWB_TOP_VIEWS = $(KWB_WORK)/views/kwb_top
KWB_CORNER_LIBS_slow = WC_NLDM_LIB_FILES
KWB_CORNER_LIBS_typical = TC_NLDM_LIB_FILES
KWB_CORNER_LIBS_fast = BC_NLDM_LIB_FILES
part-abstract:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j3 \
	  part-abstract-slow part-abstract-typical part-abstract-fast
part-abstract-%:
	mkdir -p $(KWB_VIEWS)
	libs="$$($(KWB_ORFS_PART) -s print-$(KWB_CORNER_LIBS_$*) | sed -n 's/^[A-Z_]*: //p') $(KWB_MACRO_LIB_PATH)"; \
	KWB_LIBS="$$libs" KWB_CORNER=$* KWB_RESULTS=$(KWB_PART_RESULTS) KWB_DESIGN=kwb_part \
	  KWB_SOURCE=$(KWB_ABSTRACT_SOURCE) KWB_VIEWS=$(KWB_VIEWS) \
	  KWB_SDC=$(KWB_FLOW_ROOT)/flow/kwb_part/func.sdc FLOW_HOME=$(FLOW_HOME) \
	  KWB_SCRIPTS=$(KWB_FLOW_ROOT)/flow/scripts KWB_VIEW_INPUT_SLEW=$(KWB_VIEW_INPUT_SLEW) \
	  KWB_VIEW_EARLY_FACTOR=$(KWB_VIEW_EARLY_FACTOR) \
	  openroad -exit -no_splash $(KWB_FLOW_ROOT)/flow/scripts/write_views.tcl \
	    > $(KWB_VIEWS)_$*.log 2>&1

# The top's views take the partition's view of the same corner.
top-abstract:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j3 \
	  top-abstract-slow top-abstract-typical top-abstract-fast
top-abstract-%:
	mkdir -p $(KWB_TOP_VIEWS)
	libs="$$($(KWB_ORFS_PART) -s print-$(KWB_CORNER_LIBS_$*) | sed -n 's/^[A-Z_]*: //p') $(KWB_MACRO_LIB_PATH) \
	  $(KWB_VIEWS)/kwb_part_$*.lib"; \
	KWB_LIBS="$$libs" KWB_CORNER=$* KWB_RESULTS=$(KWB_TOP_RESULTS) KWB_DESIGN=kwb_top \
	  KWB_SOURCE=6_final KWB_VIEWS=$(KWB_TOP_VIEWS) \
	  KWB_SDC=$(KWB_FLOW_ROOT)/flow/kwb_top/func.sdc FLOW_HOME=$(FLOW_HOME) \
	  KWB_SCRIPTS=$(KWB_FLOW_ROOT)/flow/scripts KWB_VIEW_INPUT_SLEW=$(KWB_VIEW_INPUT_SLEW) \
	  KWB_VIEW_EARLY_FACTOR=$(KWB_VIEW_EARLY_FACTOR) \
	  openroad -exit -no_splash $(KWB_FLOW_ROOT)/flow/scripts/write_views.tcl \
	    > $(KWB_TOP_VIEWS)_$*.log 2>&1

# HAND-OFF
# The views that chip integration takes, by level: GDS, LEF, Liberty for SS,
# TT and FF, netlist, SPEF and a stand-alone SDC of each mode. KWB_HANDOFF
# can point elsewhere, and KWB_TOP_VIEWS too, since the top's views are
# written again here from its final database.
KWB_HANDOFF ?= $(KWB_WORK)/handoff
KWB_HANDOFF_WORK ?= $(KWB_HANDOFF)_work
KWB_HANDOFF_SDCS = kwb_part-func kwb_part-shift kwb_top-func kwb_top-shift
KWB_PYTHON ?= $(PYTHON_EXE)
.PHONY: handoff-views handoff-gds handoff-sdc check-gds check-gds-case check-handoff-sdc check-handoff-sdc-case

handoff: top-abstract
	$(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk handoff-views handoff-gds handoff-sdc
	$(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk check-gds check-handoff-sdc
	ls -l $(KWB_HANDOFF)/*

handoff-views:
	mkdir -p $(KWB_HANDOFF)/kwb_part $(KWB_HANDOFF)/kwb_top
	cp $(KWB_VIEWS)/kwb_part.lef $(KWB_VIEWS)/kwb_part_slow.lib $(KWB_VIEWS)/kwb_part_typical.lib \
	  $(KWB_VIEWS)/kwb_part_fast.lib $(KWB_HANDOFF)/kwb_part/
	cp $(KWB_TOP_VIEWS)/kwb_top.lef $(KWB_TOP_VIEWS)/kwb_top_slow.lib $(KWB_TOP_VIEWS)/kwb_top_typical.lib \
	  $(KWB_TOP_VIEWS)/kwb_top_fast.lib $(KWB_HANDOFF)/kwb_top/
	cp $(KWB_PART_RESULTS)/6_final.v $(KWB_HANDOFF)/kwb_part/kwb_part.v
	cp $(KWB_PART_RESULTS)/6_final.spef $(KWB_HANDOFF)/kwb_part/kwb_part.spef
	cp $(KWB_TOP_RESULTS)/6_final.v $(KWB_HANDOFF)/kwb_top/kwb_top.v
	cp $(KWB_TOP_RESULTS)/6_final.spef $(KWB_HANDOFF)/kwb_top/kwb_top.spef

# GDS
# The flow's merge already places the partition's layout in the top's GDS.
# The kit's register files have no layout and the merge refers to them
# without defining them, and every cell that both levels share holds its
# shapes twice. The hand-off copies define the register files as empty cells
# and keep one of each shape (flow/scripts/assemble_gds.py).
KWB_GDS_EMPTY = fakeregfile_64x64
handoff-gds:
	mkdir -p $(KWB_HANDOFF)/kwb_part $(KWB_HANDOFF)/kwb_top
	$(KWB_PYTHON) $(KWB_FLOW_ROOT)/flow/scripts/assemble_gds.py $(KWB_PART_RESULTS)/6_final.gds \
	  $(KWB_HANDOFF)/kwb_part/kwb_part.gds $(addprefix --empty ,$(KWB_GDS_EMPTY))
	$(KWB_PYTHON) $(KWB_FLOW_ROOT)/flow/scripts/assemble_gds.py $(KWB_TOP_RESULTS)/6_final.gds \
	  $(KWB_HANDOFF)/kwb_top/kwb_top_assembled.gds --part $(KWB_PART_RESULTS)/6_final.gds \
	  $(addprefix --empty ,$(KWB_GDS_EMPTY))

# Four partitions and ten landing macros in the top, five macros in each
# partition, and the partition inside the top as handed off.
KWB_GDS_CHECK = $(KWB_PYTHON) $(KWB_FLOW_ROOT)/scripts/checks/gds_complete.py
KWB_GDS_TOP_COUNTS = --top kwb_top --instances kwb_part=4 --instances fakeregfile_64x64=10 \
  --placements kwb_part=4 --placements fakeregfile_64x64=30 --same kwb_part=$(KWB_HANDOFF)/kwb_part/kwb_part.gds
check-gds:
	$(KWB_GDS_CHECK) --name gds_part --gds $(KWB_HANDOFF)/kwb_part/kwb_part.gds --top kwb_part \
	  --instances fakeregfile_64x64=5 --placements fakeregfile_64x64=5
	$(KWB_GDS_CHECK) --name gds_top --gds $(KWB_HANDOFF)/kwb_top/kwb_top_assembled.gds $(KWB_GDS_TOP_COUNTS)

# The assembled top with one partition taken out must fail.
check-gds-case:
	mkdir -p $(KWB_HANDOFF_WORK)
	$(KWB_PYTHON) $(KWB_FLOW_ROOT)/tests/cases/checks/gds_drop_partition.py \
	  $(KWB_HANDOFF)/kwb_top/kwb_top_assembled.gds $(KWB_HANDOFF_WORK)/gds_case.gds
	bash $(KWB_FLOW_ROOT)/scripts/checks/expect_fail.sh gds_case 'places 3 kwb_part, expected 4' -- \
	  $(KWB_GDS_CHECK) --name gds_case --gds $(KWB_HANDOFF_WORK)/gds_case.gds $(KWB_GDS_TOP_COUNTS)

# SDC
# Each level and mode in an OpenROAD session of its own on the final database
# and its extraction, at the three corners of the timing views.
KWB_SDC_LEVEL = $(word 1,$(subst -, ,$*))
KWB_SDC_MODE = $(word 2,$(subst -, ,$*))
KWB_SDC_RESULTS = $(KWB_WORK)/results/asap7/$(KWB_SDC_LEVEL)/$(KWB_VARIANT)
KWB_SDC_HANDOFF = $(KWB_HANDOFF)/$(KWB_SDC_LEVEL)/$(KWB_SDC_LEVEL)_$(KWB_SDC_MODE).sdc
KWB_SDC_BLOCK_LIB = $(if $(filter kwb_top,$(KWB_SDC_LEVEL)),$(KWB_VIEWS)/kwb_part_$(1).lib)
handoff-sdc: $(addprefix handoff-sdc-,$(KWB_HANDOFF_SDCS))
handoff-sdc-%:
	mkdir -p $(KWB_HANDOFF)/$(KWB_SDC_LEVEL) $(KWB_HANDOFF_WORK)
	for corner in slow typical fast; do \
	  case $$corner in slow) list=WC_NLDM_LIB_FILES ;; typical) list=TC_NLDM_LIB_FILES ;; fast) list=BC_NLDM_LIB_FILES ;; esac; \
	  $(KWB_ORFS_PART) -s print-$$list | sed -n 's/^[A-Z_]*: //p' > $(KWB_HANDOFF_WORK)/$*_$$corner.libs || exit 1; \
	done
	KWB_LIBS_slow="$$(cat $(KWB_HANDOFF_WORK)/$*_slow.libs) $(KWB_MACRO_LIB_PATH) $(call KWB_SDC_BLOCK_LIB,slow)" \
	KWB_LIBS_typical="$$(cat $(KWB_HANDOFF_WORK)/$*_typical.libs) $(KWB_MACRO_LIB_PATH) $(call KWB_SDC_BLOCK_LIB,typical)" \
	KWB_LIBS_fast="$$(cat $(KWB_HANDOFF_WORK)/$*_fast.libs) $(KWB_MACRO_LIB_PATH) $(call KWB_SDC_BLOCK_LIB,fast)" \
	KWB_ODB=$(KWB_SDC_RESULTS)/6_final.odb KWB_SPEF=$(KWB_SDC_RESULTS)/6_final.spef \
	KWB_SDC=$(KWB_FLOW_ROOT)/flow/$(KWB_SDC_LEVEL)/$(KWB_SDC_MODE).sdc \
	KWB_HANDOFF_SDC=$(KWB_SDC_HANDOFF) \
	  openroad -threads 4 -exit -no_splash $(KWB_FLOW_ROOT)/flow/scripts/write_handoff_sdc.tcl \
	  > $(KWB_HANDOFF_WORK)/$*.log 2>&1 || { tail -n 20 $(KWB_HANDOFF_WORK)/$*.log; exit 1; }
	grep '^handoff ' $(KWB_HANDOFF_WORK)/$*.log
	test -s $(KWB_SDC_HANDOFF)

# The hand-off SDC and the project's SDC, each read on the final database,
# must give the same clocks, the same arrivals and required times at every
# port and the same worst slack at every endpoint.
KWB_SDC_CHECK = bash $(KWB_FLOW_ROOT)/scripts/checks/handoff_sdc.sh
check-handoff-sdc: $(addprefix check-handoff-sdc-,$(KWB_HANDOFF_SDCS))
check-handoff-sdc-%:
	$(KWB_SDC_CHECK) --name handoff_sdc_$* --odb $(KWB_SDC_RESULTS)/6_final.odb --spef $(KWB_SDC_RESULTS)/6_final.spef \
	  --source $(KWB_FLOW_ROOT)/flow/$(KWB_SDC_LEVEL)/$(KWB_SDC_MODE).sdc --handoff $(KWB_SDC_HANDOFF) \
	  $(if $(filter kwb_top,$(KWB_SDC_LEVEL)),--part-views $(KWB_VIEWS)) --work $(KWB_HANDOFF_WORK)/check_$*

# The partition's hand-off SDC with one output budget off its reference pin
# must fail.
check-handoff-sdc-case:
	mkdir -p $(KWB_HANDOFF_WORK)
	sed -f $(KWB_FLOW_ROOT)/tests/cases/checks/handoff_sdc_no_reference.sed $(KWB_HANDOFF)/kwb_part/kwb_part_func.sdc \
	  > $(KWB_HANDOFF_WORK)/handoff_sdc_case.sdc
	if cmp -s $(KWB_HANDOFF)/kwb_part/kwb_part_func.sdc $(KWB_HANDOFF_WORK)/handoff_sdc_case.sdc; then \
	  echo "CHECK FAIL handoff_sdc_case: the case changed nothing in kwb_part_func.sdc"; exit 1; fi
	bash $(KWB_FLOW_ROOT)/scripts/checks/expect_fail.sh handoff_sdc_case 'dr_valid' -- \
	  $(KWB_SDC_CHECK) --name handoff_sdc_case --odb $(KWB_PART_RESULTS)/6_final.odb \
	  --spef $(KWB_PART_RESULTS)/6_final.spef --source $(KWB_FLOW_ROOT)/flow/kwb_part/func.sdc \
	  --handoff $(KWB_HANDOFF_WORK)/handoff_sdc_case.sdc --work $(KWB_HANDOFF_WORK)/check_case

# ECO
# The last misses of a routed level, repaired on its routed database as a
# stage of its own, which writes the variant eco. The files that later checks
# read from the base variant go with it. Only the nets of new, resized or
# moved cells lose their wires. Detailed routing routes those along their
# incremental global routes and leaves the other wires in place, except where
# it repairs a violation. It can still stop on a pin without access point
# (DRT-1231) of a cell that the ECO left alone (partition runs 7 and 8, top
# run 10). The next round, a session of its own, then frees the nets of the
# pins named and routes again, up to KWB_ECO_ROUNDS rounds. The stage fails
# when the last round stops, or when the routed level has violations or a
# signal net without wires.
KWB_ECO_ROUNDS = 4
# Flops this close to a changed cell have their input nets routed anew.
KWB_ECO_FREE_UM = 5
KWB_PART_ECO = part-eco part-eco-iteration part-eco-timing
KWB_TOP_ECO = top-eco top-eco-iteration top-eco-timing
$(KWB_PART_ECO): KWB_ECO_LEVEL = kwb_part
$(KWB_PART_ECO): KWB_ECO_ORFS = $(KWB_ORFS_PART)
$(KWB_PART_ECO): KWB_ECO_DONT_USE = $(KWB_PART_DONT_USE)
$(KWB_PART_ECO): KWB_ECO_LAYERS = $(KWB_FLOW_ROOT)/flow/kwb_part/fastroute.tcl
$(KWB_PART_ECO): KWB_ECO_THREADS = $(KWB_PART_ECO_THREADS)
$(KWB_PART_ECO): KWB_ECO_PART_LEF =
$(KWB_PART_ECO): KWB_ECO_SHIFT_SDC =
$(KWB_PART_ECO): KWB_ECO_CLOCK = 0
$(KWB_PART_ECO): KWB_ECO_SLEW_PS = 0
$(KWB_TOP_ECO): KWB_ECO_LEVEL = kwb_top
$(KWB_TOP_ECO): KWB_ECO_ORFS = $(KWB_ORFS_TOP)
$(KWB_TOP_ECO): KWB_ECO_DONT_USE = $(KWB_DONT_USE)
$(KWB_TOP_ECO): KWB_ECO_LAYERS = $(KWB_FLOW_ROOT)/flow/kwb_top/pre_grt.tcl
$(KWB_TOP_ECO): KWB_ECO_THREADS = $(KWB_TOP_THREADS)
$(KWB_TOP_ECO): KWB_ECO_PART_LEF = $(KWB_VIEWS)/kwb_part.lef
$(KWB_TOP_ECO): KWB_ECO_SHIFT_SDC = $(KWB_FLOW_ROOT)/flow/kwb_top/shift.sdc
$(KWB_TOP_ECO): KWB_ECO_CLOCK = 1
# The top's GDS takes the layout of the partition whose abstract the ECO
# reads. Left to the top's default (base), five ECO runs of top run 25 merged
# partition run 11's layout, and sign-off's LVS found kwb_part not drawn as
# in its library.
$(KWB_TOP_ECO): KWB_ECO_GDS_PART = KWB_PART_VARIANT=$(KWB_TOP_ECO_PART_VARIANT)
KWB_TOP_ECO_PART_VARIANT ?= eco
$(KWB_TOP_ECO): KWB_ECO_SLEW_PS = 288
# The top's clock ECO (eco_clock.tcl): a partition pin earlier than this
# after routing is made later, and a leaf with a sink slower than KWB_ECO_LEAF_SLEW
# at SS is split (the limit, 60 ps, is judged at TT, which read 6% below SS
# on top run 25). The floor lies 2 ps inside the window of 230 +/- 10 ps:
# on top run 25 after its fourth ECO only u_part0 lay below it (216.4 ps),
# and the LVT flavor of its pin buffer took it to 222.9 ps while the other
# pins stayed at 223.0 to 224.5 ps; a floor of 225 ps moved all four pins
# and with them every partition interface.
KWB_ECO_PIN_FLOOR = 222
KWB_ECO_PIN_CEILING = 231
KWB_ECO_LEAF_SLEW = 55
# At the top, a routed net with a pin slower than KWB_ECO_SLEW_PS at SS, 90%
# of the cell libraries' default limit of 320 ps, gets a repeater of this
# master at the centre of its wire (eco_slew.tcl). The partition's ECO, which
# passed sign-off without it, keeps its flow.
KWB_ECO_REPEATER = BUFx6f_ASAP7_75t_SL
# The far clock buffers on such a net between clock buffers take this master
# (1.45 fF of input against 2.83 fF for BUFx16f).
KWB_ECO_LIGHT_CLOCK_BUFFER = BUFx10_ASAP7_75t_SL
# Useful skew at the top (eco_clock.tcl): late-clock buffers of about 18 ps
# each at SS, at most three a register, and no register clock taken past
# 476 ps without derate, 4 ps inside the clock window. A register that
# launches a miss moves to its loads when they lie more than 30 um away.
KWB_ECO_LATE_BUFFER = BUFx4f_ASAP7_75t_L
KWB_ECO_LATE_STAGE_PS = 18
KWB_ECO_LATE_STAGES = 3
KWB_ECO_SINK_CEILING = 476
# A register clocked before 385 ps at SS without derate, 5 ps inside the
# top's window, takes late-clock buffers too (kwb_eco_early_sinks), and the
# timing reading misses on it. In top run 28 every port register from 385 ps
# on kept within sign-off's port skew of 47 ps around their mean of 424.6.
KWB_ECO_SINK_FLOOR = 385
KWB_ECO_MOVE_UM = 30
# Feeds at the top (eco_feeds.tcl): a buffer chain from a port to a partition
# pin, or back, longer than 100 um whose end misses setup by less than 20 ps
# is built again with BUFx12f every 45 um at most. At 45 um a segment on M2,
# the most resistive routing layer, adds about 11 ps of wire delay.
$(KWB_PART_ECO): KWB_ECO_FEED_PITCH_UM = 0
$(KWB_TOP_ECO): KWB_ECO_FEED_PITCH_UM = 45
KWB_ECO_FEED_BUFFER = BUFx12f_ASAP7_75t_SL
KWB_ECO_FEED_MIN_UM = 100
KWB_ECO_FEED_MARGIN_PS = 20
# Hold cells at the top (eco_hold_cells.tcl) are taken out down to 9.8% of
# its cell area where the hold slack stays over 15 ps without them, 5 ps
# above the hold repair's margin.
$(KWB_PART_ECO): KWB_ECO_HOLD_SHARE = 0
$(KWB_TOP_ECO): KWB_ECO_HOLD_SHARE = 9.8
KWB_ECO_HOLD_KEEP_PS = 15
KWB_ECO_SOURCE = $(KWB_WORK)/results/asap7/$(KWB_ECO_LEVEL)/$(KWB_VARIANT)
# repair or flavor (eco.tcl); eco_iterate.sh chooses it for each iteration.
KWB_ECO_MODE = repair
KWB_ECO_TARGET = $(KWB_WORK)/results/asap7/$(KWB_ECO_LEVEL)/eco
KWB_ECO_ENV = KWB_DONT_USE='$(KWB_ECO_DONT_USE)' KWB_ECO_SOURCE=$(KWB_ECO_SOURCE) KWB_ECO_MODE=$(KWB_ECO_MODE) \
  KWB_ECO_TARGET=$(KWB_ECO_TARGET) KWB_SCRIPTS=$(KWB_FLOW_ROOT)/flow/scripts \
  KWB_SDC=$(KWB_FLOW_ROOT)/flow/$(KWB_ECO_LEVEL)/func.sdc KWB_IN_FLOW=1 FLOW_HOME=$(FLOW_HOME) \
  KWB_ECO_LAYERS=$(KWB_ECO_LAYERS) KWB_ECO_FREE_UM=$(KWB_ECO_FREE_UM) \
  KWB_ECO_CLOCK=$(KWB_ECO_CLOCK) KWB_ECO_PIN_FLOOR=$(KWB_ECO_PIN_FLOOR) KWB_ECO_PIN_CEILING=$(KWB_ECO_PIN_CEILING) \
  KWB_ECO_LEAF_SLEW=$(KWB_ECO_LEAF_SLEW) \
  KWB_ECO_SLEW_PS=$(KWB_ECO_SLEW_PS) KWB_ECO_REPEATER=$(KWB_ECO_REPEATER) \
  KWB_ECO_LIGHT_CLOCK_BUFFER=$(KWB_ECO_LIGHT_CLOCK_BUFFER) \
  KWB_ECO_LATE_BUFFER=$(KWB_ECO_LATE_BUFFER) KWB_ECO_LATE_STAGE_PS=$(KWB_ECO_LATE_STAGE_PS) \
  KWB_ECO_LATE_STAGES=$(KWB_ECO_LATE_STAGES) KWB_ECO_SINK_CEILING=$(KWB_ECO_SINK_CEILING) \
  KWB_ECO_SINK_FLOOR=$(KWB_ECO_SINK_FLOOR) \
  KWB_ECO_MOVE_UM=$(KWB_ECO_MOVE_UM) KWB_ECO_FEED_PITCH_UM=$(KWB_ECO_FEED_PITCH_UM) \
  KWB_ECO_FEED_BUFFER=$(KWB_ECO_FEED_BUFFER) KWB_ECO_FEED_MIN_UM=$(KWB_ECO_FEED_MIN_UM) \
  KWB_ECO_FEED_MARGIN_PS=$(KWB_ECO_FEED_MARGIN_PS) KWB_ECO_HOLD_SHARE=$(KWB_ECO_HOLD_SHARE) \
  KWB_ECO_HOLD_KEEP_PS=$(KWB_ECO_HOLD_KEEP_PS) \
  KWB_ECO_PART_LEF='$(KWB_ECO_PART_LEF)' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
KWB_ECO_LOG = $(KWB_WORK)/$(KWB_ECO_LEVEL)_eco

# ITERATIONS
# The stage runs again on its own result while the level's timing misses,
# read as sign-off reads it, one mode and corner a session (eco_timing.tcl),
# up to the level's count of iterations. The result is always the variant
# eco, and iteration N of a longer run is kept as eco_N. The stage fails
# when timing still misses after the last. The register clock pins' slew
# limit of 60 ps is judged at TT, which reads 6% below SS. At the top the
# partition clock pins must also lie inside 230 +/- 10 ps, 1 ps within it,
# and no register clock pin under the sink floor.
$(KWB_TOP_ECO): KWB_ECO_PIN_WINDOW = 221 239
$(KWB_TOP_ECO): KWB_ECO_READ_FLOOR = $(KWB_ECO_SINK_FLOOR)
KWB_PART_ECO_ITERATIONS = 2
# Top run 26 met timing after six iterations, three of them with the stage
# changed between them, and top run 28 after six, the fifth in the flavor
# mode and the sixth in the clock mode, both added after its fourth; the
# stage stops at the first that meets.
KWB_TOP_ECO_ITERATIONS = 6
KWB_ECO_CLOCK_SLEW_PS = 63
part-eco top-eco:
	KWB_WORK=$(KWB_WORK) MAKE='$(MAKE)' bash $(KWB_FLOW_ROOT)/flow/scripts/eco_iterate.sh $(@:-eco=) \
	  $(if $(filter part-eco,$@),$(KWB_PART_ECO_ITERATIONS),$(KWB_TOP_ECO_ITERATIONS)) $(KWB_VARIANT)

part-eco-timing top-eco-timing:
	slow="$$($(KWB_ECO_ORFS) -s print-SLOW_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	fast="$$($(KWB_ECO_ORFS) -s print-FAST_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	KWB_SLOW_LIBS="$$slow" KWB_FAST_LIBS="$$fast" KWB_CLOCK_SLEW_PS=$(KWB_ECO_CLOCK_SLEW_PS) \
	  KWB_PIN_WINDOW='$(KWB_ECO_PIN_WINDOW)' KWB_SINK_FLOOR='$(KWB_ECO_READ_FLOOR)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  bash $(KWB_FLOW_ROOT)/flow/scripts/eco_timing.sh $(KWB_ECO_LEVEL) $(KWB_ECO_SOURCE) $(KWB_ECO_TIMING_CASE)

part-eco-iteration top-eco-iteration:
	mkdir -p $(KWB_ECO_TARGET)
	cp $(KWB_ECO_SOURCE)/1_2_yosys.v $(KWB_ECO_SOURCE)/1_synth.sdc $(KWB_ECO_SOURCE)/scan_chains.txt \
	  $(KWB_ECO_SOURCE)/2_floorplan.odb $(KWB_ECO_SOURCE)/3_place.odb $(KWB_ECO_TARGET)/
	slow="$$($(KWB_ECO_ORFS) -s print-SLOW_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	fast="$$($(KWB_ECO_ORFS) -s print-FAST_LIB_FILES | sed -n 's/^[A-Z_]*: //p')"; \
	KWB_SLOW_LIBS="$$slow" KWB_FAST_LIBS="$$fast" $(KWB_ECO_ENV) \
	  openroad -threads $(KWB_ECO_THREADS) -exit -no_splash $(KWB_FLOW_ROOT)/flow/scripts/eco.tcl \
	  > $(KWB_ECO_LOG).log 2>&1 $(if $(and $(KWB_ECO_SHIFT_SDC),$(filter repair clock,$(KWB_ECO_MODE))),&& \
	KWB_SLOW_LIBS="$$slow" KWB_FAST_LIBS="$$fast" KWB_ECO_PASS=shift \
	  KWB_ECO_SHIFT_SDC=$(KWB_ECO_SHIFT_SDC) $(KWB_ECO_ENV) \
	  openroad -threads $(KWB_ECO_THREADS) -exit -no_splash $(KWB_FLOW_ROOT)/flow/scripts/eco.tcl \
	  > $(KWB_ECO_LOG)_shift.log 2>&1)
ifeq ($(KWB_ECO_MODE),flavor)
	$(KWB_ROUTED_CHECK) eco_flavor_$(KWB_ECO_LEVEL) $(KWB_FLOW_ROOT)/flow/scripts/eco_flavor.tcl \
	  KWB_ECO_SOURCE=$(KWB_ECO_SOURCE) KWB_ECO_TARGET=$(KWB_ECO_TARGET)
	$(KWB_ROUTED_CHECK) eco_route_$(KWB_ECO_LEVEL) $(KWB_FLOW_ROOT)/scripts/checks/routed.tcl \
	  KWB_ODB=$(KWB_ECO_TARGET)/6_1_fill.odb KWB_DRC_REPORT=$(KWB_ECO_TARGET)/5_route_drc.rpt
else
	fill="$$($(KWB_ECO_ORFS) -s print-FILL_CELLS | sed -n 's/^[A-Z_]*: //p')"; \
	KWB_FILL_CELLS="$$fill" KWB_ECO_LEVEL=$(KWB_ECO_LEVEL) KWB_ECO_LOG=$(KWB_ECO_LOG) \
	  KWB_ECO_THREADS=$(KWB_ECO_THREADS) KWB_ECO_ROUNDS=$(KWB_ECO_ROUNDS) $(KWB_ECO_ENV) \
	  bash $(KWB_FLOW_ROOT)/flow/scripts/eco_route.sh
endif
	$(KWB_ECO_ORFS) FLOW_VARIANT=eco $(KWB_ECO_GDS_PART) do-6_report do-gds

# The routed check must fail on the partition's ECO variant with the wires of
# one net taken up, and on a router report with one violation.
KWB_ROUTED_CHECK = bash $(KWB_FLOW_ROOT)/scripts/checks/openroad_check.sh
KWB_ROUTED_PART = $(KWB_WORK)/results/asap7/kwb_part/eco
KWB_ROUTED_CASES = $(KWB_FLOW_ROOT)/tests/cases/checks
.PHONY: check-eco-route-case check-eco-timing-case check-eco-flavor-case part-eco-iteration top-eco-iteration part-eco-timing top-eco-timing
check-eco-route-case:
	bash $(KWB_FLOW_ROOT)/scripts/checks/expect_fail.sh eco_route_open_case 'signal nets without wires' -- \
	  $(KWB_ROUTED_CHECK) eco_route_open_case $(KWB_FLOW_ROOT)/scripts/checks/routed.tcl \
	  KWB_ODB=$(KWB_ROUTED_PART)/6_1_fill.odb KWB_DRC_REPORT=$(KWB_ROUTED_PART)/5_route_drc.rpt \
	  KWB_CASE=$(KWB_ROUTED_CASES)/route_wire_taken_up.tcl
	bash $(KWB_FLOW_ROOT)/scripts/checks/expect_fail.sh eco_route_violation_case 'lists 1 router violations' -- \
	  $(KWB_ROUTED_CHECK) eco_route_violation_case $(KWB_FLOW_ROOT)/scripts/checks/routed.tcl \
	  KWB_ODB=$(KWB_ROUTED_PART)/6_1_fill.odb KWB_DRC_REPORT=$(KWB_ROUTED_CASES)/route_one_violation.rpt

# The flavor swaps must fail on the partition's ECO variant with a swap that
# changes a buffer's size.
check-eco-flavor-case:
	rm -rf $(KWB_FLOW_ROOT)/build/checks/eco_flavor_case; mkdir -p $(KWB_FLOW_ROOT)/build/checks/eco_flavor_case
	cp $(KWB_ROUTED_CASES)/flavor_swap_resize.txt $(KWB_FLOW_ROOT)/build/checks/eco_flavor_case/flavor_swaps.txt
	bash $(KWB_FLOW_ROOT)/scripts/checks/expect_fail.sh eco_flavor_case 'not a change of flavor alone' -- \
	  $(KWB_ROUTED_CHECK) eco_flavor_case $(KWB_FLOW_ROOT)/flow/scripts/eco_flavor.tcl \
	  KWB_ECO_SOURCE=$(KWB_ROUTED_PART) KWB_ECO_TARGET=$(KWB_FLOW_ROOT)/build/checks/eco_flavor_case

# The ECO's timing reading must fail on the partition's ECO variant with
# 300 ps of setup uncertainty.
check-eco-timing-case:
	bash $(KWB_FLOW_ROOT)/scripts/checks/expect_fail.sh eco_timing_case 'func slow misses setup' -- \
	  $(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk part-eco-timing KWB_VARIANT=eco \
	  KWB_ECO_TIMING_CASE=$(KWB_ROUTED_CASES)/eco_timing_uncertainty.tcl

# TOP
top-synth:
	$(KWB_ORFS_TOP) synth
top-floorplan:
	$(KWB_ORFS_TOP) floorplan
top-place:
	$(KWB_ORFS_TOP) place
top-cts:
	$(KWB_ORFS_TOP) do-cts
# The steps run one after the other, also under make -j.
top-route:
	$(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk top-grt
	$(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk top-droute
# Global routing alone, to judge the overflow, then the rest of routing.
top-grt:
	rm -f $(KWB_TOP_RESULTS)/5_1_grt.odb
	$(KWB_ORFS_TOP) run RUN_SCRIPT=$(KWB_FLOW_ROOT)/flow/kwb_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $(KWB_TOP_RESULTS)/5_1_grt.odb
top-droute:
	$(KWB_ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
top-finish:
	$(KWB_ORFS_TOP) do-finish do-gds
# From the RTL to the GDS. Global routing is the top's own step.
top-all:
	$(KWB_ORFS_TOP) cts
	$(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk top-route
	$(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk top-finish
top-clean:
	$(KWB_ORFS_TOP) clean_all

# CI
# The partition through placement in a variant of its own, then the floorplan
# check on the placed database and on its bad case. Placement is neither
# timing nor routability driven here: CI checks constraints, grid, legality
# and floorplan, not timing. The hooks fail the run on an unconnected supply
# (check_power_grid), an SDC query that matches nothing, an illegal cell or
# macro (check_placement) and an unconstrained endpoint (check_setup).
KWB_CI_RESULTS = $(KWB_WORK)/results/asap7/kwb_part/ci
KWB_ORFS_CI = $(KWB_ORFS_PART) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
  SKIP_REPORT_METRICS=1
ci-part-place:
	$(KWB_ORFS_CI) clean_synth clean_floorplan clean_place
	$(KWB_ORFS_CI) place
	KWB_LEVEL=kwb_part KWB_ODB=$(KWB_CI_RESULTS)/3_place.odb \
	  KWB_CONFIG=$(KWB_FLOW_ROOT)/flow/kwb_part/config.mk \
	  openroad -exit -no_splash $(KWB_FLOW_ROOT)/scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory -f $(KWB_FLOW_ROOT)/flow/flow.mk check-floorplan-case \
	  KWB_CASE_ODB=$(KWB_CI_RESULTS)/3_place.odb

# The top's netlist for the early constraint checks, with the partition as a
# black box when its views are not built. Only the Yosys netlist is made:
# OpenROAD cannot link it without the partition's LEF.
KWB_CI_TOP_RESULTS = $(KWB_WORK)/results/asap7/kwb_top/ci
ci-top-synth:
	$(KWB_ORFS_TOP) FLOW_VARIANT=ci clean_synth
	$(KWB_ORFS_TOP) FLOW_VARIANT=ci $(KWB_CI_TOP_RESULTS)/1_2_yosys.v
	cp $(KWB_CI_TOP_RESULTS)/1_2_yosys.v $(KWB_CI_TOP_RESULTS)/1_synth.v

# The check must fail on the flipped macro case, and for that reason.
check-floorplan-case:
	KWB_LEVEL=kwb_part KWB_ODB=$(KWB_CASE_ODB) KWB_CONFIG=$(KWB_FLOW_ROOT)/flow/kwb_part/config.mk \
	  KWB_CASE=$(KWB_FLOW_ROOT)/tests/cases/floorplan_flipped_macro.tcl \
	  openroad -exit -no_splash $(KWB_FLOW_ROOT)/scripts/check_floorplan.tcl \
	  > $(KWB_WORK)/check_floorplan_case.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|case|FLOORPLAN)' $(KWB_WORK)/check_floorplan_case.log; \
	if [ $$status -eq 0 ]; then echo "floorplan check passed a flipped macro"; exit 1; fi; \
	grep -q '^FAIL orientation' $(KWB_WORK)/check_floorplan_case.log || \
	  { echo "floorplan check failed, but not on the flipped macro"; exit 1; }

# An including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(KWB_INCLUDER_GOAL)
