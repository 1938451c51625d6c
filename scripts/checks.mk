# ----------------------------------------------------------------------------
# checks.mk    Own sign-off checks beside the signoff command
# ----------------------------------------------------------------------------
CHECK_BACKEND          ?= build/backend
CHECK_FINAL            ?= $(CHECK_BACKEND)/6_final.odb
CHECK_CLOCK_DATABASE   ?= $(CHECK_FINAL)
CHECK_CLOCK_SPEF       ?= $(wildcard $(CHECK_BACKEND)/6_final.spef)
CHECK_HOLD_START       ?= $(wildcard $(CHECK_BACKEND)/4_cts_setup.odb)
CHECK_HOLD_DATABASE    ?= $(CHECK_FINAL)
CHECK_VT_DATABASE      ?= $(CHECK_FINAL)
CHECK_OUTLINE_DATABASE ?= $(CHECK_FINAL)
CHECK_OUTLINE_START    ?= build/flow/2_floorplan.odb
CHECK_SCAN_NETLIST     ?= $(CHECK_BACKEND)/6_final.v
CHECK_SCAN_CHAINS      ?= $(CHECK_BACKEND)/scan_chains.tsv
CHECK_POWER_SOURCES    ?= signoff/power_sources.toml
PYTHON_EXE             ?= python3
CHECK_HELD_DIR         ?= $(CHECK_BACKEND)/eco_hold
CHECK_FIX_DIR          ?= $(CHECK_BACKEND)/eco_fix
CHECK_TECH_LEF         ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CHECK_OUT              := build/checks
CHECK_OPENROAD         := openroad -threads 4 -no_init -no_splash -exit

.PHONY: checks check-clocks check-hold check-vt check-outline check-four-state check-scan check-bad-inputs \
        check-held-wires check-held-wires-bad-input snoops-wrap snoops-wrap-bad-input status3-source \
        status3-source-bad-input check-sram-derate check-sram-derate-bad-input

# The held-wire check belongs to the ECO that holds wires (ECO_REROUTE = 0).
CHECK_HELD_TARGETS     = $(if $(filter 0,$(ECO_REROUTE)),check-held-wires check-held-wires-bad-input)

checks: check-clocks check-hold check-vt check-outline check-four-state check-scan snoops-wrap status3-source \
        check-sram-derate $(CHECK_HELD_TARGETS)

# ----------------------------------------------------------------------------
# Checks on the final design
# ----------------------------------------------------------------------------
check-clocks:
	@mkdir -p $(CHECK_OUT)
	status=0; \
	for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_DATABASE=$(CHECK_CLOCK_DATABASE) CHECK_SPEF=$(CHECK_CLOCK_SPEF) \
	        $(CHECK_OPENROAD) -log $(CHECK_OUT)/clock_report_$$mode.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

check-hold:
	@mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(CHECK_HOLD_DATABASE) CHECK_START_DATABASE=$(CHECK_HOLD_START) \
	    $(CHECK_OPENROAD) -log $(CHECK_OUT)/hold_buffers.log scripts/hold_buffers.tcl

check-vt:
	@mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(CHECK_VT_DATABASE) $(CHECK_OPENROAD) -log $(CHECK_OUT)/vt_mix.log scripts/vt_mix.tcl

check-outline:
	@mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(CHECK_OUTLINE_DATABASE) CHECK_START_DATABASE=$(CHECK_OUTLINE_START) \
	    $(CHECK_OPENROAD) -log $(CHECK_OUT)/outline.log scripts/outline.tcl

check-four-state:
	scripts/four_state.sh

check-scan:
	SCAN_WORK=$(CHECK_OUT)/scan_shift scripts/scan_shift.sh $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_CHAINS)

# The ECO's held nets: their special wiring, which the ECO's router took as
# fixed, against their wiring in the routing stage.
# The second round (eco_fix) holds the first round's result, so it is checked
# against that where it ran.
check-held-wires:
	@mkdir -p $(CHECK_OUT)
	$(PYTHON_EXE) scripts/held_wires.py $(CHECK_HELD_DIR)/routed.def $(CHECK_HELD_DIR)/special.def \
	    $(CHECK_HELD_DIR)/held.txt $(CHECK_TECH_LEF) 2>&1 | grep -v '^Warning' | tee $(CHECK_OUT)/held_wires.log
	if [ -d $(CHECK_FIX_DIR) ]; then \
	    $(PYTHON_EXE) scripts/held_wires.py $(CHECK_HELD_DIR)/final.def $(CHECK_FIX_DIR)/special.def \
	        $(CHECK_FIX_DIR)/held.txt $(CHECK_TECH_LEF) 2>&1 | grep -v '^Warning' | tee $(CHECK_OUT)/held_wires_fix.log; \
	fi

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each run must end in CHECK FAIL on a judged item, not on a missing input.
define check_must_fail
	@mkdir -p $(CHECK_OUT)/bad
	@if $(2) > $(CHECK_OUT)/bad/$(1).log 2>&1; then \
	    echo "bad input $(1): passed"; exit 1; fi
	@if grep -q '^missing:' $(CHECK_OUT)/bad/$(1).log || ! grep -q '^CHECK FAIL' $(CHECK_OUT)/bad/$(1).log; then \
	    echo "bad input $(1): not judged (see $(CHECK_OUT)/bad/$(1).log)"; exit 1; fi
	@echo "bad input $(1): $$(grep '^CHECK FAIL' $(CHECK_OUT)/bad/$(1).log)"
endef

check-bad-inputs:
	$(call check_must_fail,skew_schedule_over_limit,CHECK_DATABASE=$(CHECK_CLOCK_DATABASE) \
	    CHECK_SCHEDULE=tests/cases/skew_schedule_over_limit.tsv $(CHECK_OPENROAD) scripts/clock_report.tcl)
	$(call check_must_fail,hold_buffers_heavy,CHECK_DATABASE=tests/cases/hold_buffers_heavy.def \
	    CHECK_START_DATABASE=tests/cases/hold_buffers_start.def $(CHECK_OPENROAD) scripts/hold_buffers.tcl)
	$(call check_must_fail,vt_mix_slvt_heavy,CHECK_DATABASE=tests/cases/vt_mix_slvt_heavy.def \
	    $(CHECK_OPENROAD) scripts/vt_mix.tcl)
	$(call check_must_fail,outline_square,CHECK_DATABASE=tests/cases/outline_square.def \
	    $(CHECK_OPENROAD) scripts/outline.tcl)
	$(call check_must_fail,four_state_reset_sync_stuck,scripts/four_state.sh tests/cases/four_state_reset_sync_stuck.sv)
	$(call check_must_fail,scan_small_cut,scripts/scan_shift.sh tests/cases/scan_small_cut.v \
	    tests/cases/scan_small_chains.tsv)
	$(MAKE) snoops-wrap-bad-input status3-source-bad-input check-sram-derate-bad-input

# The held-wire check needs the ECO's DEFs: the bad input moves the last held
# rectangle by 0.5 um.
check-held-wires-bad-input:
	@mkdir -p $(CHECK_OUT)/bad
	python3 -c 'import re,sys; t=open(sys.argv[1]).read(); m=list(re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", t))[-1]; \
	    r=f"+ RECT {m[1]} ( {int(m[2])+500} {m[3]} ) ( {int(m[4])+500} {m[5]} )"; open(sys.argv[2],"w").write(t[:m.start()]+r+t[m.end():])' \
	    $(CHECK_HELD_DIR)/special.def $(CHECK_OUT)/bad/held_wires_special.def
	$(call check_must_fail,held_wires_moved,$(PYTHON_EXE) scripts/held_wires.py $(CHECK_HELD_DIR)/routed.def \
	    $(CHECK_OUT)/bad/held_wires_special.def $(CHECK_HELD_DIR)/held.txt $(CHECK_TECH_LEF))

# ----------------------------------------------------------------------------
# RTL checks outside the command
# ----------------------------------------------------------------------------
# The run +test=snoops_wrap deposits a count near 2^32 into
# u_counters.snoop_count, so it builds with SNOOPS_DEPOSIT defined, outside
# the command's bench. Bit 31 stuck at 0 passes every sign-off run and must
# fail this one.
snoops-wrap:
	scripts/snoops_wrap.sh design.json $(CHECK_OUT)/snoops_wrap/clean

snoops-wrap-bad-input:
	rm -rf $(CHECK_OUT)/snoops_wrap/bad && mkdir -p $(CHECK_OUT)/snoops_wrap/bad
	cp -r rtl $(CHECK_OUT)/snoops_wrap/bad/rtl
	patch -s --no-backup-if-mismatch $(CHECK_OUT)/snoops_wrap/bad/rtl/wcb_counters.sv tests/cases/snoops_bit31_stuck.patch
	$(call check_must_fail,snoops_bit31_stuck,scripts/snoops_wrap.sh design.json \
	    $(CHECK_OUT)/snoops_wrap/bad/bench $(CHECK_OUT)/snoops_wrap/bad/rtl)

# STATUS[3]'s source against the west port's gate, in the registers and
# resets runs. In the zero-delay simulation a copy one clk_core cycle late
# still meets the bench's bound, so a monitor bound into the RTL compares the
# two mid-cycle. The bad input is that planted fault.
status3-source:
	scripts/status3_source.sh design.json $(CHECK_OUT)/status3_source/clean

status3-source-bad-input:
	rm -rf $(CHECK_OUT)/status3_source/bad && mkdir -p $(CHECK_OUT)/status3_source/bad
	cp -r rtl $(CHECK_OUT)/status3_source/bad/rtl
	patch -s --no-backup-if-mismatch $(CHECK_OUT)/status3_source/bad/rtl/wcb.sv \
	    tests/cases/faults/status3_copy_one_cycle_late.patch
	$(call check_must_fail,status3_copy_one_cycle_late,scripts/status3_source.sh design.json \
	    $(CHECK_OUT)/status3_source/bad/bench $(CHECK_OUT)/status3_source/bad/rtl)

# The SRAM's setup and hold checks in each mode's SDC, read on the
# synthesised netlist at SS. The bad input is the func SDC without its
# check derate, which times them against the view's bare 50 ps.
CHECK_DERATE_ENV = CHECK_NETLIST=build/flow/1_synth/wcb.v CHECK_LIB_DIR=build/flow/lib

check-sram-derate:
	@mkdir -p $(CHECK_OUT)
	status=0; \
	for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_SDC=flow/constraints/wcb_$$mode.sdc $(CHECK_DERATE_ENV) \
	        $(CHECK_OPENROAD) -log $(CHECK_OUT)/sram_check_derate_$$mode.log scripts/sram_check_derate.tcl || status=1; \
	done; \
	exit $$status

check-sram-derate-bad-input:
	@mkdir -p $(CHECK_OUT)/bad
	grep -v -e '-cell_check' flow/constraints/wcb_func.sdc > $(CHECK_OUT)/bad/func_without_check_derate.sdc
	$(call check_must_fail,func_without_check_derate,CHECK_MODE=func \
	    CHECK_SDC=$(CHECK_OUT)/bad/func_without_check_derate.sdc $(CHECK_DERATE_ENV) \
	    $(CHECK_OPENROAD) scripts/sram_check_derate.tcl)
