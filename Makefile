# Kapuas-WB build and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build

.PHONY: ci lint model signoff-function signoff-early clean-signoff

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

# CI
ci:
	bash scripts/ci.sh

# LAYOUT PICTURES
# make picture ODB=path/to.odb PNG=runs/name.png
picture:
	KWB_ODB=$(ODB) KWB_DEF=$(BUILD)/picture.def openroad -exit -no_splash scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.def $(PNG) $(LEFS)
