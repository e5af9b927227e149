SHELL := /bin/bash
CHECKS := scripts/checks
CHECK_CASES_DIR := tests/cases/checks
CHECK_RESULTS ?= build/flow/results/asap7
CHECK_PART ?= $(CHECK_RESULTS)/kwb_part/base
CHECK_TOP ?= $(CHECK_RESULTS)/kwb_top/base

# check-own runs on the partition that CI places in its own variant.
CHECK_OWN_PART ?= $(CHECK_RESULTS)/kwb_part/ci

.PHONY: check-final check-xprop check-xprop-netlist check-vt check-hold-buffers check-utilization \
        check-clock check-scan check-flat-timing check-own check-own-vt check-own-utilization \
        check-xprop-case check-vt-case check-hold-buffers-case check-utilization-case check-listed-case \
        check-clock-case check-scan-case check-flat-timing-case update-xprop-case

# FOUR-STATE RESET
check-xprop:
	bash $(CHECKS)/xprop.sh

check-xprop-netlist:
	bash $(CHECKS)/xprop.sh --name xprop_netlist --netlist $(CHECK_TOP)/6_final.v --netlist $(CHECK_PART)/6_final.v

# VT MIX
check-vt:
	bash $(CHECKS)/openroad_check.sh vt_mix $(CHECKS)/vt_mix.tcl "KWB_LEVELS=kwb_part kwb_top" \
	  KWB_PART_ODB=$(CHECK_PART)/6_final.odb KWB_TOP_ODB=$(CHECK_TOP)/6_final.odb

# HOLD BUFFERS
check-hold-buffers:
	bash $(CHECKS)/openroad_check.sh hold_buffers $(CHECKS)/hold_buffers.tcl "KWB_LEVELS=kwb_part kwb_top" \
	  KWB_PART_ODB=$(CHECK_PART)/6_final.odb KWB_TOP_ODB=$(CHECK_TOP)/6_final.odb

# LISTED MISSES
# The utilization and clock checks run under listed.sh, which sets their
# misses against the rows of signoff/pending (keys NAME.ITEM, without the
# colon of a sign-off row): a check whose every miss stands there, and no
# other row of it, ends CHECK OPEN with exit 0; a row under which nothing
# fails, an unlisted miss, a row NAME:ITEM or a failure that is no judged
# miss (crash, missing input) fails.
LISTED = bash $(CHECKS)/listed.sh
LISTED_UTILIZATION = --lines '^CHECK FAIL ' \
  --item '^CHECK FAIL [a-z_]+: (kwb_part floorplan) utilization [0-9.]+%, target [0-9.]+% \+/- [0-9.]+$$'
LISTED_CLOCK = --lines '^clock miss: ' --item '^clock miss: ((SS|TT|FF) [^:]+): .*$$'

# UTILIZATION
check-utilization:
	$(LISTED) utilization $(LISTED_UTILIZATION) -- \
	bash $(CHECKS)/openroad_check.sh utilization $(CHECKS)/utilization.tcl "KWB_INPUTS=\
	  kwb_part floorplan $(CHECK_PART)/2_floorplan.odb kwb_part placed $(CHECK_PART)/3_place.odb \
	  kwb_part final $(CHECK_PART)/6_final.odb kwb_top floorplan $(CHECK_TOP)/2_floorplan.odb \
	  kwb_top placed $(CHECK_TOP)/3_place.odb kwb_top final $(CHECK_TOP)/6_final.odb"

# CLOCK TREE
# The routed databases with their extraction by default. Give CLOCK_PART_ODB=.../4_cts.odb
# and empty SPEF variables to read a tree before routing, with wires estimated from placement.
CLOCK_PART_ODB ?= $(CHECK_PART)/6_final.odb
CLOCK_TOP_ODB ?= $(CHECK_TOP)/6_final.odb
CLOCK_PART_SPEF ?= $(CHECK_PART)/6_final.spef
CLOCK_TOP_SPEF ?= $(CHECK_TOP)/6_final.spef
check-clock:
	$(LISTED) clock_report $(LISTED_CLOCK) -- \
	bash $(CHECKS)/clock_report.sh --part-odb $(CLOCK_PART_ODB) --top-odb $(CLOCK_TOP_ODB) \
	  $(foreach corner,SS FF,$(if $(CLOCK_PART_SPEF),--spef kwb_part $(corner) $(CLOCK_PART_SPEF)) \
	  $(if $(CLOCK_TOP_SPEF),--spef kwb_top $(corner) $(CLOCK_TOP_SPEF)))

# SCAN SHIFT
check-scan:
	bash $(CHECKS)/scan_shift.sh --name scan_shift_part --level kwb_part \
	  --part-netlist $(CHECK_PART)/6_final.v --part-chains $(CHECK_PART)/scan_chains.txt
	bash $(CHECKS)/scan_shift.sh --name scan_shift_top --level kwb_top \
	  --part-netlist $(CHECK_PART)/6_final.v --part-chains $(CHECK_PART)/scan_chains.txt \
	  --top-netlist $(CHECK_TOP)/6_final.v --top-chains $(CHECK_TOP)/scan_chains.txt

# FLAT TIMING
check-flat-timing:
	bash $(CHECKS)/flat_timing.sh --part-netlist $(CHECK_PART)/6_final.v --part-spef $(CHECK_PART)/6_final.spef \
	  --top-netlist $(CHECK_TOP)/6_final.v --top-spef $(CHECK_TOP)/6_final.spef

# OWN CHECKS ON THE PLACED PARTITION
check-own-vt:
	bash $(CHECKS)/openroad_check.sh vt_mix_placed $(CHECKS)/vt_mix.tcl KWB_LEVELS=kwb_part \
	  KWB_PART_ODB=$(CHECK_OWN_PART)/3_place.odb

check-own-utilization:
	$(LISTED) utilization_placed $(LISTED_UTILIZATION) -- \
	bash $(CHECKS)/openroad_check.sh utilization_placed $(CHECKS)/utilization.tcl "KWB_INPUTS=\
	  kwb_part floorplan $(CHECK_OWN_PART)/2_floorplan.odb kwb_part placed $(CHECK_OWN_PART)/3_place.odb"

# BAD INPUTS
# Each must fail, and for its own reason.
EXPECT_FAIL = bash $(CHECKS)/expect_fail.sh

# The case is the register block with the reset of bresp_q taken out. It is made again
# here and compared, so that it cannot fall behind the RTL unseen.
update-xprop-case:
	sed 's|^      bresp_q <= OKAY;$$|      // Bad input for the four-state check: bresp_q keeps no reset here.|' \
	  rtl/kwb_regblock.sv >$(CHECK_CASES_DIR)/xprop_no_reset/kwb_regblock.sv

check-xprop-case:
	@mkdir -p build/checks
	sed 's|^      bresp_q <= OKAY;$$|      // Bad input for the four-state check: bresp_q keeps no reset here.|' \
	  rtl/kwb_regblock.sv >build/checks/kwb_regblock_case.sv
	cmp -s build/checks/kwb_regblock_case.sv $(CHECK_CASES_DIR)/xprop_no_reset/kwb_regblock.sv || \
	  { echo "CHECK FAIL xprop_case: the case is stale against rtl/kwb_regblock.sv (make update-xprop-case)"; exit 1; }
	$(EXPECT_FAIL) xprop_case 'axi_bresp|control outputs unknown' -- \
	  bash $(CHECKS)/xprop.sh --name xprop_case --rtl-override $(CHECK_CASES_DIR)/xprop_no_reset

check-vt-case:
	$(EXPECT_FAIL) vt_mix_case 'kwb_part SLVT' -- \
	  bash $(CHECKS)/openroad_check.sh vt_mix_case $(CHECKS)/vt_mix.tcl KWB_LEVELS=kwb_part \
	  KWB_PART_ODB=$(CHECK_OWN_PART)/3_place.odb KWB_CASE=$(CHECK_CASES_DIR)/vt_all_slvt.tcl

check-hold-buffers-case:
	$(EXPECT_FAIL) hold_buffers_case 'kwb_part hold buffers' -- \
	  bash $(CHECKS)/openroad_check.sh hold_buffers_case $(CHECKS)/hold_buffers.tcl KWB_LEVELS=kwb_part \
	  KWB_PART_ODB=$(CHECK_OWN_PART)/3_place.odb KWB_CASE=$(CHECK_CASES_DIR)/hold_buffers_added.tcl

check-utilization-case:
	$(EXPECT_FAIL) utilization_case 'target 40.0%' -- \
	  bash $(CHECKS)/openroad_check.sh utilization_case $(CHECKS)/utilization.tcl \
	  "KWB_INPUTS=kwb_part floorplan $(CHECK_OWN_PART)/2_floorplan.odb" KWB_UTIL_TARGET=40

# The listing, on the placed partition of CI: a miss with no row (target
# 40%), a row under a check that passes (tolerance 100%), a row under a
# check that cannot read its database and a row of a missed item under a
# key with a colon.
LISTED_CASE_ROWS = $(CHECK_CASES_DIR)/pending_rows
# $(call LISTED_CASE,NAME,FLOORPLAN_ODB,SETTING): the utilization check under the listing with the case rows.
LISTED_CASE = $(LISTED) $(1) $(LISTED_UTILIZATION) --pending $(LISTED_CASE_ROWS) -- \
  bash $(CHECKS)/openroad_check.sh $(1) $(CHECKS)/utilization.tcl "KWB_INPUTS=kwb_part floorplan $(2)" $(3)
check-listed-case:
	$(EXPECT_FAIL) listed_unlisted_case 'misses not in .*listed_unlisted_case[.]kwb_part_floorplan' -- \
	  $(call LISTED_CASE,listed_unlisted_case,$(CHECK_OWN_PART)/2_floorplan.odb,KWB_UTIL_TARGET=40)
	$(EXPECT_FAIL) listed_stale_case 'match no miss.*listed_stale_case[.]kwb_part_floorplan' -- \
	  $(call LISTED_CASE,listed_stale_case,$(CHECK_OWN_PART)/2_floorplan.odb,KWB_UTIL_TOLERANCE=100)
	$(EXPECT_FAIL) listed_error_case 'item cannot be read' -- \
	  $(call LISTED_CASE,listed_error_case,$(CHECK_CASES_DIR)/no_such_floorplan.odb)
	$(EXPECT_FAIL) listed_colon_case 'key with a colon.*listed_colon_case:kwb_part_floorplan' -- \
	  $(call LISTED_CASE,listed_colon_case,$(CHECK_OWN_PART)/2_floorplan.odb)

check-clock-case:
	$(EXPECT_FAIL) clock_case 'skew .* over 0.01' -- \
	  bash $(CHECKS)/clock_report.sh --name clock_case --corners SS --part-odb $(CHECK_OWN_PART)/3_place.odb \
	  --limits $(CHECK_CASES_DIR)/clock_tight_limits.tcl

check-scan-case:
	$(EXPECT_FAIL) scan_case 'chain 1 [0-9]+ flops off the order file' -- \
	  bash $(CHECKS)/scan_shift.sh --name scan_case --level kwb_part --part-odb $(CHECK_OWN_PART)/3_place.odb \
	  --part-chains $(CHECK_OWN_PART)/scan_chains.txt --case $(CHECK_CASES_DIR)/break_chain.tcl

check-flat-timing-case:
	$(EXPECT_FAIL) flat_timing_case 'missing $(CHECK_CASES_DIR)/no_such_netlist.v' -- \
	  bash $(CHECKS)/flat_timing.sh --name flat_timing_case --part-netlist $(CHECK_CASES_DIR)/no_such_netlist.v

# OWN CHECKS ON THE FINAL LAYOUTS
CHECK_FINAL = check-xprop-netlist check-vt check-hold-buffers check-utilization check-clock \
  check-scan check-flat-timing

# The checks run side by side (the top's scan shift alone takes over an hour
# in Icarus), each into build/checks/final/TARGET.log, printed in order at
# the end. A check that ends without its status file counts as failed; one
# whose misses all stand in signoff/pending (CHECK OPEN) counts as open, and
# the target then passes, as a sign-off run with open items does.
CHECK_FINAL_LOGS = build/checks/final
check-final:
	@rm -rf $(CHECK_FINAL_LOGS); mkdir -p $(CHECK_FINAL_LOGS); \
	for target in $(CHECK_FINAL); do \
	  { $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	      > $(CHECK_FINAL_LOGS)/$$target.log 2>&1; echo $$? > $(CHECK_FINAL_LOGS)/$$target.status; } & \
	done; \
	wait; failed=(); open=(); \
	for target in $(CHECK_FINAL); do \
	  echo "== $$target"; cat $(CHECK_FINAL_LOGS)/$$target.log; \
	  if [ "$$(cat $(CHECK_FINAL_LOGS)/$$target.status 2>/dev/null)" != 0 ]; then failed+=($$target); \
	  elif grep -q '^CHECK OPEN ' $(CHECK_FINAL_LOGS)/$$target.log; then open+=($$target); fi; \
	done; \
	echo "check-final: $$(( $(words $(CHECK_FINAL)) - $${#failed[@]} - $${#open[@]} )) passed," \
	  "$${#open[@]} open (signoff/pending) $${open[*]}, $${#failed[@]} failed $${failed[*]}"; \
	[ $${#failed[@]} -eq 0 ]

CHECK_OWN = check-xprop check-own-vt check-own-utilization check-xprop-case check-vt-case \
  check-hold-buffers-case check-utilization-case check-listed-case check-clock-case check-scan-case check-flat-timing-case \
  insertion-delay-case

check-own:
	@failed=(); \
	for target in $(CHECK_OWN); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed+=($$target); \
	done; \
	echo "check-own: $$(( $(words $(CHECK_OWN)) - $${#failed[@]} )) passed, $${#failed[@]} failed $${failed[*]}"; \
	[ $${#failed[@]} -eq 0 ]

# INSERTION DELAY
# Writes the insertion-delay report from the final layouts of both levels at
# SS, TT and FF. RUN names the runs it reads, for example
#   make insertion-delay RUN="top run 15, partition run 9"
# The kit's cell lists per corner come from the flow, so it runs from the top
# Makefile, which reads flow/flow.mk.
INSERTION_WORK ?= build/checks/insertion_delay
INSERTION_OUT ?= runs/insertion_delay.rst
INSERTION_LIBS = $$($(KWB_ORFS_PART) -s print-$(1) | sed -n 's/^[A-Z_]*: //p') $(KWB_MACRO_LIB_PATH)

.PHONY: insertion-delay insertion-delay-case
insertion-delay:
	@[ -n "$(KWB_VIEWS)" ] || { echo "CHECK FAIL insertion_delay: flow/flow.mk not read"; exit 1; }
	bash $(CHECKS)/insertion_delay.sh --run "$(RUN)" --work $(INSERTION_WORK) --out $(INSERTION_OUT) \
	  --part-odb $(CHECK_PART)/6_final.odb --part-spef $(CHECK_PART)/6_final.spef \
	  --top-odb $(CHECK_TOP)/6_final.odb --top-spef $(CHECK_TOP)/6_final.spef \
	  --libs SS "$(call INSERTION_LIBS,WC_NLDM_LIB_FILES)" --view SS $(KWB_VIEWS)/kwb_part_slow.lib \
	  --libs TT "$(call INSERTION_LIBS,TC_NLDM_LIB_FILES)" --view TT $(KWB_VIEWS)/kwb_part_typical.lib \
	  --libs FF "$(call INSERTION_LIBS,BC_NLDM_LIB_FILES)" --view FF $(KWB_VIEWS)/kwb_part_fast.lib

# The bad input is a top without its lane 1 landing macros, given as
# arrivals, so the report has a figure that it cannot measure.
INSERTION_CASE = $(CHECK_CASES_DIR)/insertion_delay_no_lane1
insertion-delay-case:
	@mkdir -p build/checks
	$(EXPECT_FAIL) insertion_delay_case 'lane 1 landing macros: 0 clock pins' -- \
	  python3 $(CHECKS)/insertion_delay.py --name insertion_delay_case --run "the bad input" \
	  --top-odb top.odb --top-spef top.spef --part-odb part.odb --part-spef part.spef \
	  --out build/checks/insertion_delay_case.rst -- \
	  kwb_part SS $(INSERTION_CASE)/kwb_part_SS.txt kwb_top SS $(INSERTION_CASE)/kwb_top_SS.txt
