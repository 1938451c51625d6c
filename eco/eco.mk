# ----------------------------------------------------------------------------
# eco.mk    ECO 1, the snoop counter, on the released database
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
ECO1_DIR               := build/eco1
ECO1_SRC               := $(ECO1_DIR)/src
ECO1_FLOW              := $(ECO1_DIR)/flow
ECO1_OUT               := $(ECO1_DIR)/backend
ECO1_SCRIPTS           := eco/scripts
ECO1_PATCHES           := eco/rtl.patch eco/tb.patch eco/cases.patch
ECO1_PREFIX            := eco1_
ECO1_THREADS           := 8

ECO1_SETUP_MARGIN_PS   := 5
ECO1_HOLD_MARGIN_SS_PS := 3
ECO1_HOLD_MARGIN_FF_PS := 5
ECO1_ITERATIONS        := 200

ECO1_SETTINGS           = prefix=$(ECO1_PREFIX) setup=$(ECO1_SETUP_MARGIN_PS) \
                          hold=$(ECO1_HOLD_MARGIN_SS_PS),$(ECO1_HOLD_MARGIN_FF_PS) iterations=$(ECO1_ITERATIONS) \
                          adjustments=$(ROUTE_LAYER_ADJUSTMENTS) drt=$(ROUTE_DRT_ITERATIONS) threads=$(ECO1_THREADS)

ECO1_RUN                = openroad -threads $(ECO1_THREADS) -no_init -no_splash -exit
ECO1_LIBERTY            = $(FLOW_LIBS) $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib) \
                          $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
ECO1_REPAIR_ENV         = FLOW_HOME=$(FLOW_HOME) ECO_LIB_DIR=$(BACKEND_OUT)/lib ECO_OUT=$(ECO1_OUT) \
                          ECO_FLOW_SCRIPTS=$(BACKEND_SCRIPTS) ECO_START_CELLS=$(ECO1_OUT)/start_cells.txt \
                          ECO_SPEF=$(ECO1_OUT)/release_kept.spef ECO_SETUP_MARGIN_PS=$(ECO1_SETUP_MARGIN_PS) \
                          ECO_ITERATIONS=$(ECO1_ITERATIONS)

.PHONY: eco1-src eco1-synth eco1-diff eco1-edit eco1-repair eco1-route eco1-vt eco1-final eco1-stamp-force

eco1-stamp-force:

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. Make applies the patches to a copy,
# and a file of the copy is rewritten only when its content changes, so the
# synthesis stamp sees content alone. The copy's design file names the
# patched RTL and bench.
# Each run patches a scratch folder of its own, since make signoff may run
# this target from two levels at once.
eco1-src:
	mkdir -p $(ECO1_DIR) $(ECO1_SRC)
	scratch=$$(mktemp -d $(CURDIR)/$(ECO1_DIR)/src.new.XXXXXX); \
	cp -r rtl tb model tests design.json $$scratch/; \
	cd $$scratch && for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done; \
	sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|' -e 's|"tb/|"$(ECO1_SRC)/tb/|' -e 's|"model/|"$(ECO1_SRC)/model/|' \
	    -e 's|"tests/cases"|"$(ECO1_SRC)/tests/cases"|' design.json > design.json.part; \
	mv design.json.part design.json; \
	find . -type f | while read -r file; do \
	    mkdir -p $(CURDIR)/$(ECO1_SRC)/$$(dirname $$file); \
	    cmp -s $$file $(CURDIR)/$(ECO1_SRC)/$$file || cp $$file $(CURDIR)/$(ECO1_SRC)/$$file.$$$$; \
	    test ! -e $(CURDIR)/$(ECO1_SRC)/$$file.$$$$ || mv $(CURDIR)/$(ECO1_SRC)/$$file.$$$$ $(CURDIR)/$(ECO1_SRC)/$$file; \
	done; \
	cd $(CURDIR) && rm -rf $$scratch

# The release's synthesis settings, on the patched RTL.
eco1-synth: eco1-src
	$(MAKE) synth FLOW_OUT=$(ECO1_FLOW) SYNTH_RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Difference of the netlists
# ----------------------------------------------------------------------------
$(ECO1_DIR)/stamps/diff: eco1-synth eco1-stamp-force
	$(call backend_stamp,$(FLOW_OUT)/1_synth/wcb.v $(ECO1_FLOW)/1_synth/wcb.v \
	    $(ECO1_SCRIPTS)/netlist_diff.py,,python3 --version)

$(ECO1_DIR)/diff.json: $(ECO1_DIR)/stamps/diff
	python3 $(ECO1_SCRIPTS)/netlist_diff.py $(FLOW_OUT)/1_synth/wcb.v $(ECO1_FLOW)/1_synth/wcb.v $@.part \
	    --liberty $(ECO1_LIBERTY)
	mv $@.part $@

eco1-diff: $(ECO1_DIR)/diff.json

# ----------------------------------------------------------------------------
# Edit of the released database
# ----------------------------------------------------------------------------
$(ECO1_DIR)/stamps/edit: $(ECO1_DIR)/diff.json $(BACKEND_OUT)/6_final.odb eco1-stamp-force
	$(call backend_stamp,$(ECO1_DIR)/diff.json $(BACKEND_OUT)/6_final.odb $(BACKEND_OUT)/scan_chains.tsv \
	    $(ECO1_SCRIPTS)/eco_edit.tcl,$(ECO1_SETTINGS),openroad -version)

$(ECO1_OUT)/eco_edit.odb: $(ECO1_DIR)/stamps/edit
	rm -rf $(ECO1_OUT) && mkdir -p $(ECO1_OUT)/logs
	env FLOW_HOME=$(FLOW_HOME) ECO_INPUT_DB=$(BACKEND_OUT)/6_final.odb ECO_DIFF=$(ECO1_DIR)/diff.json \
	    ECO_OUT=$(ECO1_OUT) ECO_PREFIX=$(ECO1_PREFIX) ECO_CHAINS_IN=$(BACKEND_OUT)/scan_chains.tsv \
	    ECO_CHAINS_OUT=$(ECO1_OUT)/scan_chains.tsv \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/edit.log $(ECO1_SCRIPTS)/eco_edit.tcl
	cp $(ECO1_OUT)/changed_nets.txt $(ECO1_OUT)/changed_edit.txt

eco1-edit: $(ECO1_OUT)/eco_edit.odb

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# As in the release: setup, slew and hold at SS, then hold in shift mode at
# FF, then hold at FF, one corner a session. The nets that the edit changed
# are left out of the release's extraction and take the placement estimate.
$(ECO1_DIR)/stamps/repair: $(ECO1_OUT)/eco_edit.odb eco1-stamp-force
	$(call backend_stamp,$(ECO1_OUT)/eco_edit.odb $(BACKEND_OUT)/6_final.spef $(ECO1_SCRIPTS)/eco_repair.tcl \
	    $(ECO1_SCRIPTS)/spef_without.py $(BACKEND_SCRIPTS)/reference_delays.tcl $(BACKEND_FUNC_SDC) \
	    $(BACKEND_SHIFT_SDC),$(ECO1_SETTINGS),openroad -version)

$(ECO1_OUT)/repair_ff.odb: $(ECO1_DIR)/stamps/repair
	cp $(ECO1_OUT)/changed_edit.txt $(ECO1_OUT)/changed_nets.txt
	python3 $(ECO1_SCRIPTS)/spef_without.py $(BACKEND_OUT)/6_final.spef $(ECO1_OUT)/changed_nets.txt \
	    $(ECO1_OUT)/release_kept.spef
	env $(ECO1_REPAIR_ENV) ECO_MODE=func ECO_CORNER=ss ECO_SDC=$(BACKEND_FUNC_SDC) ECO_SETUP=1 \
	    ECO_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_SS_PS) ECO_INPUT=eco_edit ECO_OUTPUT=repair_ss \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/repair_ss.log $(ECO1_SCRIPTS)/eco_repair.tcl
	env $(ECO1_REPAIR_ENV) ECO_MODE=shift ECO_CORNER=ff ECO_SDC=$(BACKEND_SHIFT_SDC) ECO_SETUP=0 \
	    ECO_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_FF_PS) ECO_INPUT=repair_ss ECO_OUTPUT=repair_shift \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/repair_shift.log $(ECO1_SCRIPTS)/eco_repair.tcl
	env $(ECO1_REPAIR_ENV) ECO_MODE=func ECO_CORNER=ff ECO_SDC=$(BACKEND_FUNC_SDC) ECO_SETUP=0 \
	    ECO_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_FF_PS) ECO_INPUT=repair_shift ECO_OUTPUT=repair_ff \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/repair_ff.log $(ECO1_SCRIPTS)/eco_repair.tcl

eco1-repair: $(ECO1_OUT)/repair_ff.odb

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
$(ECO1_DIR)/stamps/route: $(ECO1_OUT)/repair_ff.odb eco1-stamp-force
	$(call backend_stamp,$(ECO1_OUT)/repair_ff.odb $(ECO1_OUT)/changed_nets.txt $(ECO1_SCRIPTS)/eco_route.tcl,\
	    $(ECO1_SETTINGS),openroad -version)

$(ECO1_OUT)/route.odb: $(ECO1_DIR)/stamps/route
	env FLOW_HOME=$(FLOW_HOME) ECO_OUT=$(ECO1_OUT) ECO_INPUT=repair_ff ECO_OUTPUT=route \
	    ECO_LIB_DIR=$(BACKEND_OUT)/lib ECO_SDC=$(BACKEND_FUNC_SDC) ECO_START_CELLS=$(ECO1_OUT)/start_cells.txt \
	    ECO_ROUTE_LOG=$(ECO1_OUT)/logs/route.log \
	    ROUTE_LAYER_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" ROUTE_DRT_ITERATIONS=$(ROUTE_DRT_ITERATIONS) \
	    ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/route.log $(ECO1_SCRIPTS)/eco_route.tcl
	cp $(ECO1_OUT)/route_drc.rpt $(ECO1_OUT)/5_eco_fixed_drc.rpt

eco1-route: $(ECO1_OUT)/route.odb

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------
# The release's Vt stage on the routed ECO, with its margins: SS setup, FF
# hold, SS setup again, then the swaps applied. Every start cell is listed as
# protected, so only the ECO's own cells change flavour. The estimate of the
# repair missed the counter's carry chain by 50 ps once routed (run eco1-1).
# Then the rail vias under the router's M3 shorts are taken out.
ECO1_VT_ENV             = FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(ECO1_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) \
                          TMPDIR=/tmp VT_SETUP_MARGIN_PS=$(VT_SETUP_MARGIN_PS) VT_HOLD_MARGIN_PS=$(VT_HOLD_MARGIN_PS) \
                          VT_ITERATIONS=$(VT_ITERATIONS) VT_INPUT=route VT_SPEF=5_vt

$(ECO1_DIR)/stamps/vt: $(ECO1_OUT)/route.odb eco1-stamp-force
	$(call backend_stamp,$(ECO1_OUT)/route.odb $(ECO1_OUT)/start_cells.txt $(BACKEND_SCRIPTS)/eco_vt.tcl \
	    $(ECO1_OUT)/5_eco_fixed_drc.rpt $(ECO1_SCRIPTS)/eco_rails.tcl \
	    $(BACKEND_SCRIPTS)/reference_delays.tcl $(BACKEND_FUNC_SDC) $(BACKEND_VIEWS) \
	    $(BACKEND_PLATFORM)/rcx_patterns.rules,$(VT_SETTINGS) threads=$(ECO1_THREADS),openroad -version)

$(ECO1_OUT)/5_vt.odb: $(ECO1_DIR)/stamps/vt
	rm -rf $(ECO1_OUT)/lib $(ECO1_OUT)/kit $(ECO1_OUT)/5_vt.spef $(ECO1_OUT)/vt_*.tsv
	ln -s $(CURDIR)/$(BACKEND_OUT)/lib $(ECO1_OUT)/lib
	ln -s $(CURDIR)/$(BACKEND_OUT)/kit $(ECO1_OUT)/kit
	sed 's/$$/\tstart/' $(ECO1_OUT)/start_cells.txt > $(ECO1_OUT)/vt_start.tsv
	env $(ECO1_VT_ENV) VT_APPLY=0 VT_CORNER=ss VT_SETUP=1 VT_HOLD=0 VT_TABLES= VT_PROTECT=vt_start.tsv \
	    VT_OUTPUT=vt_ss $(ECO1_RUN) -log $(ECO1_OUT)/logs/vt_ss.log $(BACKEND_SCRIPTS)/eco_vt.tcl
	env $(ECO1_VT_ENV) VT_APPLY=0 VT_CORNER=ff VT_SETUP=0 VT_HOLD=1 VT_TABLES=vt_ss.tsv \
	    VT_PROTECT="vt_start.tsv vt_ss.tsv" VT_OUTPUT=vt_ff \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/vt_ff.log $(BACKEND_SCRIPTS)/eco_vt.tcl
	env $(ECO1_VT_ENV) VT_APPLY=0 VT_CORNER=ss VT_SETUP=1 VT_HOLD=0 VT_TABLES="vt_ss.tsv vt_ff.tsv" \
	    VT_PROTECT="vt_start.tsv vt_ff.tsv" VT_OUTPUT=vt_ss2 \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/vt_ss2.log $(BACKEND_SCRIPTS)/eco_vt.tcl
	env $(ECO1_VT_ENV) VT_APPLY=1 VT_TABLES="vt_ss.tsv vt_ff.tsv vt_ss2.tsv" VT_OUTPUT=vt \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/vt.log $(BACKEND_SCRIPTS)/eco_vt.tcl
	env ECO_OUT=$(ECO1_OUT) ECO_INPUT=vt ECO_OUTPUT=5_vt ECO_MARKERS=$(ECO1_OUT)/5_eco_fixed_drc.rpt \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/rails.log $(ECO1_SCRIPTS)/eco_rails.tcl

eco1-vt: $(ECO1_OUT)/5_vt.odb

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The release's final stage, run in the ECO's folder with the release's
# run-time copies of the kit.
$(ECO1_DIR)/stamps/final: $(ECO1_OUT)/5_vt.odb $(BACKEND_LIBS) $(BACKEND_KIT) eco1-stamp-force
	$(call backend_stamp,$(ECO1_OUT)/5_vt.odb $(ECO1_OUT)/5_eco_fixed_drc.rpt $(FINAL_INPUTS),,\
	    openroad -version && klayout -v)

$(ECO1_OUT)/6_final.odb: $(ECO1_DIR)/stamps/final
	rm -rf $(ECO1_OUT)/lib $(ECO1_OUT)/kit
	ln -s $(CURDIR)/$(BACKEND_OUT)/lib $(ECO1_OUT)/lib
	ln -s $(CURDIR)/$(BACKEND_OUT)/kit $(ECO1_OUT)/kit
	env FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(ECO1_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) TMPDIR=/tmp \
	    $(ECO1_RUN) -log $(ECO1_OUT)/logs/final.log $(BACKEND_SCRIPTS)/final.tcl

eco1-final: $(ECO1_OUT)/6_final.odb

# ----------------------------------------------------------------------------
# Views of the ECO database
# ----------------------------------------------------------------------------
# The release's view scripts, run on the ECO's final database, as in
# flow/backend.mk.
ECO1_VIEWS             := $(ECO1_DIR)/views
ECO1_VIEWS_ENV          = FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(ECO1_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) \
                          VIEWS_OUT=$(ECO1_VIEWS) TMPDIR=/tmp

.PHONY: eco-views eco-signoff eco1-checks eco1-handoff eco1-frozen eco1-bounds eco1-picture ci-eco

$(ECO1_DIR)/stamps/views: $(ECO1_OUT)/6_final.odb eco1-stamp-force
	$(call backend_stamp,$(ECO1_OUT)/6_final.odb $(ECO1_OUT)/6_final.gds $(BACKEND_SCRIPTS)/views.tcl \
	    $(BACKEND_SCRIPTS)/views_sdc.tcl $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC) $(BACKEND_VIEWS) \
	    $(BACKEND_PLATFORM)/rcx_patterns.rules,,openroad -version)

$(ECO1_VIEWS)/wcb_TT.lib: $(ECO1_DIR)/stamps/views
	@mkdir -p $(ECO1_VIEWS) $(ECO1_OUT)/logs
	rm -f $(ECO1_VIEWS)/*
	grep -v '^set_driving_cell' $(BACKEND_FUNC_SDC) > $(ECO1_OUT)/views_func.sdc
	cp $(ECO1_OUT)/6_final.gds $(ECO1_VIEWS)/wcb.gds
	for corner in SS FF TT; do \
	    env $(ECO1_VIEWS_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(ECO1_OUT)/views_func.sdc \
	        VIEW_ABSTRACT=$$([ $$corner = TT ] && echo 1 || echo 0) \
	        $(ECO1_RUN) -log $(ECO1_OUT)/logs/views_$$corner.log $(BACKEND_SCRIPTS)/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	    env $(ECO1_VIEWS_ENV) VIEW_MODE=$$mode \
	        VIEW_SDC_IN=$$([ $$mode = func ] && echo $(BACKEND_FUNC_SDC) || echo $(BACKEND_SHIFT_SDC)) \
	        VIEW_SDC_OUT=$(ECO1_VIEWS)/wcb_$$mode.sdc \
	        $(ECO1_RUN) -log $(ECO1_OUT)/logs/views_sdc_$$mode.log $(BACKEND_SCRIPTS)/views_sdc.tcl || exit 1; \
	done

eco-views: $(ECO1_VIEWS)/wcb_TT.lib

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Writes the [frozen] table of signoff/wcb_eco1.toml from the edit's lists of
# added and removed cells. Rerun it and commit the file when the edit changes.
eco1-frozen: $(ECO1_OUT)/5_vt.odb
	python3 $(ECO1_SCRIPTS)/frozen_table.py $(ECO1_OUT)/added_cells.txt $(ECO1_OUT)/removed_cells.txt \
	    signoff/wcb_eco1_frozen.toml

# Cells of the release's cones of the changed register inputs, the bound on
# the cells that the sweep may remove ([[goal]] in signoff/wcb_eco1.toml).
eco1-bounds: $(ECO1_DIR)/diff.json
	python3 -c 'import json, sys; [print(c["instance"].replace("[", "\\[").replace("]", "\\]"), c["pin"]) \
	    for c in json.load(open(sys.argv[1]))["changed_inputs"] if c["instance"] != "port"]' $< \
	    > $(ECO1_DIR)/changed_inputs.txt
	BOUNDS_DATABASE=$(BACKEND_OUT)/6_final.odb BOUNDS_INPUTS=$(ECO1_DIR)/changed_inputs.txt \
	    BOUNDS_OUTPUT=$(ECO1_DIR)/bounds.txt $(ECO1_RUN) $(ECO1_SCRIPTS)/eco_bounds.tcl

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
# The own checks on the ECO's database, netlist, chains and patched RTL.
# Their scratch folders are those of the release's checks, so the two never
# run at once. The SNOOPS wrap run and its bad input build in build/eco1/wrap.
ECO1_CHECK_OUT         := $(ECO1_DIR)/checks
ECO1_REPORTS           := $(ECO1_DIR)/reports
ECO1_CHECK_VARS         = CHECK_OUT=$(ECO1_CHECK_OUT) CHECK_BACKEND=$(ECO1_OUT) \
                          CHECK_HOLD_START=$(BACKEND_OUT)/4_cts_setup.odb \
                          CHECK_SCAN_NETLIST=$(ECO1_OUT)/6_final.v CHECK_SCAN_CHAINS=$(ECO1_OUT)/scan_chains.tsv
ECO1_RTL_CHANGED        = $(addprefix $(ECO1_SRC)/,$(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch))

eco1-checks:
	@mkdir -p $(ECO1_CHECK_OUT)
	status=0; \
	$(MAKE) -k check-clocks check-hold check-vt check-outline check-scan $(ECO1_CHECK_VARS) || status=1; \
	scripts/four_state.sh $(ECO1_RTL_CHANGED) || status=1; \
	$(MAKE) -k eco1-wrap eco1-wrap-bad-input || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# SNOOPS across its wrap
# ----------------------------------------------------------------------------
# The run +test=snoops_wrap deposits into u_counters.snoop_count, so it builds
# only on the RTL, with SNOOPS_DEPOSIT defined, outside the command.
ECO1_WRAP              := $(ECO1_DIR)/wrap
ECO1_WRAP_RUN           = $(ECO1_SCRIPTS)/snoops_wrap.sh $(ECO1_SRC)/design.json

.PHONY: eco1-wrap eco1-wrap-bad-input

eco1-wrap: eco1-src
	$(ECO1_WRAP_RUN) $(ECO1_WRAP)/clean

# Bit 31 stuck at 0 passes all twelve runs and must fail this one. CHECK_OUT
# is the wrap folder here, so the macro's log lands in build/eco1/wrap/bad.
eco1-wrap-bad-input: CHECK_OUT := $(ECO1_WRAP)
eco1-wrap-bad-input: eco1-src
	rm -rf $(ECO1_WRAP)/bad && mkdir -p $(ECO1_WRAP)/bad
	cp -r $(ECO1_SRC)/rtl $(ECO1_WRAP)/bad/rtl
	patch -s --no-backup-if-mismatch $(ECO1_WRAP)/bad/rtl/wcb_counters.sv tests/cases/snoops_bit31_stuck.patch
	$(call check_must_fail,snoops_bit31_stuck,$(ECO1_WRAP_RUN) $(ECO1_WRAP)/bad/bench $(ECO1_WRAP)/bad/rtl)

# Skew schedule, views check and integration tables of the ECO database.
# The hold budget reads the release's stage databases and is not rerun.
eco1-handoff:
	$(MAKE) -k skew-schedule views-check views-check-bad-inputs integration-tables $(ECO1_CHECK_VARS) \
	    HANDOFF_OUT=$(ECO1_REPORTS) HANDOFF_BACKEND=$(ECO1_OUT) HANDOFF_DATABASE=$(ECO1_OUT)/6_final.odb \
	    HANDOFF_SPEF=$(ECO1_OUT)/6_final.spef HANDOFF_VIEWS=$(ECO1_VIEWS) \
	    HANDOFF_REPORT=build/signoff/wcb_eco1/report.json HANDOFF_SIGNOFF_TIMING=build/signoff/wcb_eco1/timing

# From the release's final database to the ECO's sign-off: the command and
# the own checks side by side, then the hand-off reports.
eco-signoff: eco1-final eco-views sram-view
	@mkdir -p $(ECO1_CHECK_OUT)
	status=0; \
	$(MAKE) -k eco1-checks > $(ECO1_CHECK_OUT)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/wcb_eco1.toml -j $(THREADS) --out build/signoff/wcb_eco1 || status=1; \
	wait $$checks || status=1; \
	cat $(ECO1_CHECK_OUT)/checks.log; \
	$(MAKE) -k eco1-handoff || status=1; \
	exit $$status

# CI: the patched sources, their synthesis and the ECO configuration's
# lock, design and bench checks.
ci-eco: eco1-synth sram-view
	signoff run signoff/wcb_eco1.toml --only lock,design,bench -j 2 --out build/signoff/eco1_ci

# Picture of the new cells on the final database, for runs/.
eco1-picture: $(ECO1_OUT)/6_final.odb
	PICTURE_DATABASE=$< PICTURE_START_CELLS=$(ECO1_OUT)/start_cells.txt PICTURE_OUTPUT=$(ECO1_DIR)/eco_1.png \
	    $(ECO1_RUN) $(ECO1_SCRIPTS)/eco_picture.tcl
