# Kapuas-WB build and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build

.PHONY: ci lint model proof signoff-function signoff-early clean-signoff signoff signoff-part-levels signoff-top-levels \
        power-sources signoff-part signoff-top

-include flow/flow.mk
CHECK_PART = $(KWB_PART_FINAL)
CHECK_TOP = $(KWB_TOP_FINAL)
include scripts/checks.mk

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module kwb_top \
	  rtl/*.sv sim/fakeregfile_64x64.sv sim/kwb_cells.v

# ORDERING MODELS (outside CI)
model:
	$(MAKE) -C model

# PROOF OF THE SURVIVING PARTITION MUTANT, with its bad cases
proof:
	bash formal/run_proof.sh

# SIGN-OFF, FUNCTION GROUP
signoff-function:
	signoff run signoff/kwb_part.toml --only lock,design,bench
	signoff run signoff/kwb_top.toml --only lock,design,bench

# SIGN-OFF
# From a clean checkout: the partition to GDS and its views, then its
# sign-off beside the top's flow, then the top's sign-off beside the own
# checks. It takes hours, so CI leaves it out. Every step runs, and the
# target fails at the end if one of them failed. Misses that stand in
# signoff/pending are printed as open; while any stands, nothing is signed off.
#
# Each level goes through its ECO stage after routing, the top is built on the
# partition's ECO variant, and the variants eco are signed off (partition run
# 13 and top run 25 closed only there). KWB_SIGNOFF_ECO=0 signs off the routed
# databases of the variant base instead.
KWB_SIGNOFF_ECO ?= 1
KWB_FINAL_VARIANT = $(if $(filter 1,$(KWB_SIGNOFF_ECO)),eco,base)
KWB_PART_FINAL = build/flow/results/asap7/kwb_part/$(KWB_FINAL_VARIANT)
KWB_TOP_FINAL = build/flow/results/asap7/kwb_top/$(KWB_FINAL_VARIANT)
export KWB_SIGNOFF_ECO
signoff:
	@mkdir -p build; rm -f build/signoff_failed; \
	step() { $(MAKE) --no-print-directory $$1 > build/$$1.log 2>&1 || echo $$1 >> build/signoff_failed; }; \
	step signoff-part-levels; \
	step signoff-part & \
	{ step signoff-top-levels; step power-sources; step check-final & step signoff-top; wait; }; \
	wait; \
	failed="$$(cat build/signoff_failed 2>/dev/null | tr '\n' ' ')"; \
	echo "signoff: failed steps: $${failed:-none} (logs build/STEP.log)"; \
	grep -h '^CHECK OPEN \|^SIGNOFF OPEN ' build/check-final.log build/signoff-part.log build/signoff-top.log \
	  2>/dev/null | sed 's/^/signoff: open: /'; \
	[ -z "$$failed" ]

signoff-part-levels:
	$(MAKE) -f flow/flow.mk part-all
	$(if $(filter eco,$(KWB_FINAL_VARIANT)),$(MAKE) -f flow/flow.mk part-eco)
	$(MAKE) -f flow/flow.mk part-abstract KWB_VARIANT=$(KWB_FINAL_VARIANT)

signoff-top-levels:
	$(MAKE) -f flow/flow.mk top-all KWB_PART_VARIANT=$(KWB_FINAL_VARIANT)
	$(if $(filter eco,$(KWB_FINAL_VARIANT)),$(MAKE) -f flow/flow.mk top-eco KWB_PART_VARIANT=eco)

# The bump sites of the top's drop analysis follow its power grid.
power-sources:
	KWB_ODB=$(KWB_TOP_FINAL)/6_final.odb KWB_SOURCES=signoff/kwb_top.sources.toml \
	  openroad -exit -no_splash flow/kwb_top/power_sources.tcl

signoff-part:
	signoff run signoff/kwb_part.toml -D results=$(KWB_PART_FINAL)

signoff-top:
	signoff run signoff/kwb_top.toml -D results=$(KWB_TOP_FINAL) -D part_results=$(KWB_PART_FINAL)

# CI
ci:
	bash scripts/ci.sh

# LAYOUT PICTURES
# make picture ODB=path/to.odb PNG=runs/name.png [HIDE="M8 M9"]
# make picture-top ODB=path/to.odb PNG=runs/name.png [WIDTH=1200] [ROUTING=0]
# make picture-clock ODB=path/to.odb PNG=runs/name.png [WIDTH=1200]
# picture-top draws cells, blocks and their names without the power grid.
# picture-clock draws the clock nets and buffers over faint cells and blocks.
# Both serve the partition as well as the top.
.PHONY: picture picture-top picture-clock
picture:
	KWB_ODB=$(ODB) KWB_DEF=$(BUILD)/picture.def openroad -exit -no_splash scripts/layout_picture.tcl
	KWB_PICTURE_HIDE="$(HIDE)" $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture.def $(PNG) $(LEFS)

picture-top picture-clock:
	KWB_ODB=$(ODB) KWB_SHAPES=$(BUILD)/$@.shapes openroad -exit -no_splash -threads 4 scripts/plan_picture.tcl
	KWB_PICTURE_WIDTH=$(WIDTH) KWB_PICTURE_ROUTING=$(ROUTING) \
	  $(PYTHON_EXE) scripts/plan_picture.py $(BUILD)/$@.shapes $(PNG) $(if $(filter picture-top,$@),plan,clock)
