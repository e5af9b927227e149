# Kapuas-WB build and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build

.PHONY: ci lint model signoff-function signoff-early clean-signoff signoff signoff-levels power-sources

-include flow/flow.mk
include scripts/checks.mk

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module kwb_top \
	  rtl/*.sv sim/fakeregfile_64x64.sv sim/kwb_cells.v

# ORDERING MODELS (outside CI)
model:
	$(MAKE) -C model

# SIGN-OFF, FUNCTION GROUP
signoff-function:
	signoff run signoff/kwb_part.toml --only lock,design,bench
	signoff run signoff/kwb_top.toml --only lock,design,bench

# SIGN-OFF
# From a clean checkout: both levels to GDS with the partition's views between
# them, sign-off of the partition and then the top, and the own checks. It
# takes hours, so CI leaves it out. Every step runs, and the target fails at
# the end if one of them failed.
SIGNOFF_STEPS = signoff-levels power-sources signoff-part signoff-top check-final
signoff:
	@failed=(); \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed+=($$step); \
	done; \
	echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - $${#failed[@]} )) steps passed, $${#failed[@]} failed $${failed[*]}"; \
	[ $${#failed[@]} -eq 0 ]

signoff-levels:
	$(MAKE) -f flow/flow.mk part-all
	$(MAKE) -f flow/flow.mk part-abstract
	$(MAKE) -f flow/flow.mk top-all

# The bump sites of the top's drop analysis follow its power grid.
power-sources:
	KWB_ODB=build/flow/results/asap7/kwb_top/base/6_final.odb KWB_SOURCES=signoff/kwb_top.sources.toml \
	  openroad -exit -no_splash flow/kwb_top/power_sources.tcl

signoff-part:
	signoff run signoff/kwb_part.toml

signoff-top:
	signoff run signoff/kwb_top.toml

# CI
ci:
	bash scripts/ci.sh

# LAYOUT PICTURES
# make picture ODB=path/to.odb PNG=runs/name.png
picture:
	KWB_ODB=$(ODB) KWB_DEF=$(BUILD)/picture.def openroad -exit -no_splash scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.def $(PNG) $(LEFS)
