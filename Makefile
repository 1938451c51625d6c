# ------------------------------------------------------------------------
# Makefile    Build, test and sign-off of the write-combining buffer
# ------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
export TMPDIR := /tmp

BUILD   := build
THREADS ?= 8
SIGNOFF := signoff run signoff/wcb.toml

.DEFAULT_GOAL := all

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/handoff.mk

all: place

# ------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------
.PHONY: ci ci-function ci-function-checks ci-reference ci-four-state ci-place ci-early ci-floorplan faults-baseline

ci:
	bash .ci/steps

ci-function: faults-baseline ci-function-checks

# CI's synthesis step makes the faults baseline; this runs the checks alone.
ci-function-checks: sram-view
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,faults -j $(THREADS) --out $(BUILD)/signoff/function

# The faults check runs crossings on the clean project as well, which reads
# files.odb. Where no layout has been built (a fresh clone), the linked
# netlist of the clean RTL stands in for it; a later 'make final' replaces it,
# since its stamp is missing. An existing database is left alone.
faults-baseline:
	test -e $(BUILD)/backend/6_final.odb || bash tests/cases/faults/netlist_db.sh

ci-reference:
	$(MAKE) -C model reference

ci-four-state: check-four-state

ci-place: place

ci-early: place sram-view
	$(SIGNOFF) --early $(BUILD)/flow/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early

ci-floorplan: check-floorplan

# ------------------------------------------------------------------------
# Sign-off, outside CI
# ------------------------------------------------------------------------
.PHONY: signoff signoff-release

# The flow to the final database, then the views, the command, the own checks
# with their bad inputs and the hand-off reports. The own checks run beside
# the command, since neither reads the other.
signoff: sram-view
	@echo "signoff: stages from $$(date -u +%T)"
	$(MAKE) final
	@echo "signoff: views, sign-off, own checks and hand-off from $$(date -u +%T)"
	$(MAKE) signoff-release
	@echo "signoff: done at $$(date -u +%T)"

signoff-release: final views sram-view
	@mkdir -p $(BUILD)/checks
	status=0; \
	$(MAKE) -k checks check-bad-inputs sram-view-bad-input > $(BUILD)/checks/checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff/wcb || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/checks/checks.log; \
	$(MAKE) -k handoff || status=1; \
	exit $$status

# Feed points for the static IR-drop check, on the M9 straps of the
# floorplan; the file is committed and rewritten when the floorplan moves.
.PHONY: power-sources

power-sources: $(BUILD)/flow/2_floorplan.odb
	SOURCES_DATABASE=$< SOURCES_OUTPUT=signoff/power_sources.toml \
	    openroad -no_init -no_splash -exit scripts/power_sources.tcl

# ------------------------------------------------------------------------
# SRAM view for sign-off
# ------------------------------------------------------------------------
# Every target that runs the command makes the run-time copy of the kit's
# SRAM view first (signoff/wcb.toml, [[macro]]). It is written afresh each
# time, since it takes well under a second. The bad input is the copy fed
# back in: it has no power group left, and the generator must refuse it.
.PHONY: sram-view sram-view-bad-input

SRAM_KIT_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
SRAM_VIEW     := $(BUILD)/sram/fakeregfile_64x64.lib

# It is written by rename, since make signoff runs a level's sign-off while
# the next level's target writes the view again.
sram-view:
	@mkdir -p $(dir $(SRAM_VIEW))
	python3 scripts/sram_signoff_lib.py $(SRAM_KIT_LIB) $(SRAM_VIEW).$$$$.part && mv $(SRAM_VIEW).$$$$.part $(SRAM_VIEW)
	diff $(SRAM_KIT_LIB) $(SRAM_VIEW) > $(BUILD)/sram/kit_to_signoff.diff || test $$? -eq 1

sram-view-bad-input: sram-view
	@if python3 scripts/sram_signoff_lib.py $(SRAM_VIEW) $(BUILD)/sram/bad.lib > $(BUILD)/sram/bad.log 2>&1; then \
	    echo "bad input sram_view_fed_back: passed"; exit 1; fi
	@grep -q 'no internal_power group found' $(BUILD)/sram/bad.log || { cat $(BUILD)/sram/bad.log; exit 1; }
	@echo "bad input sram_view_fed_back: $$(cat $(BUILD)/sram/bad.log)"

# ------------------------------------------------------------------------
# IR headroom, outside CI
# ------------------------------------------------------------------------
# The SRAM power at which the command's drop would reach its limit on each
# rail, for the chip team to hold the real SRAM against. A second run of the
# command's power and IR checks loads each SRAM with IR_HEADROOM_UW of extra
# leakage, and scripts/ir_headroom.py draws the line through it and the
# sign-off run. That run fails its IR limit by design, so its verdict is not
# taken; the script fails instead where its report lacks the IR items.
.PHONY: ir-headroom

IR_HEADROOM_UW   := 3000
IR_HEADROOM_DIR   = $(BUILD)/ir_headroom/$(IR_HEADROOM_UW)uw
IR_HEADROOM_BASE ?= $(BUILD)/signoff/wcb/report.json

ir-headroom: sram-view
	@mkdir -p $(IR_HEADROOM_DIR)
	python3 scripts/sram_signoff_lib.py --leakage-uw $(IR_HEADROOM_UW) $(SRAM_KIT_LIB) \
	    $(IR_HEADROOM_DIR)/fakeregfile_64x64.lib
	sed 's|"signoff/wcb_common.toml"|"$(IR_HEADROOM_DIR)/wcb_common.toml"|' signoff/wcb.toml > $(IR_HEADROOM_DIR)/wcb.toml
	sed 's|"$(SRAM_VIEW)"|"$(IR_HEADROOM_DIR)/fakeregfile_64x64.lib"|' signoff/wcb_common.toml \
	    > $(IR_HEADROOM_DIR)/wcb_common.toml
	grep -q '"$(IR_HEADROOM_DIR)/wcb_common.toml"' $(IR_HEADROOM_DIR)/wcb.toml
	grep -q '"$(IR_HEADROOM_DIR)/fakeregfile_64x64.lib"' $(IR_HEADROOM_DIR)/wcb_common.toml
	signoff run $(IR_HEADROOM_DIR)/wcb.toml --only power,ir -j 2 --out $(IR_HEADROOM_DIR)/run \
	    > $(IR_HEADROOM_DIR)/run.log 2>&1 || true
	macro_mw=$$(sed -n 's/^macro_mw.fakeregfile_64x64 *= *//p' signoff/wcb.limits.toml); \
	limit=$$(sed -n 's/^ir_drop_pct *= *//p' signoff/wcb.limits.toml); \
	python3 scripts/ir_headroom.py $$limit $$macro_mw $(IR_HEADROOM_BASE) \
	    $$(python3 -c "print($$macro_mw + $(IR_HEADROOM_UW) / 1000)") $(IR_HEADROOM_DIR)/run/report.json \
	    | tee $(IR_HEADROOM_DIR)/headroom.txt

# ------------------------------------------------------------------------
# Protocol models, outside CI
# ------------------------------------------------------------------------
.PHONY: model

model:
	$(MAKE) -C model all
