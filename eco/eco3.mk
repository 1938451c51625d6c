# ----------------------------------------------------------------------------
# eco3.mk    ECO 3, STATUS[3] wired from spare cells
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
ECO3_DIR               := build/eco3
ECO3_SRC               := $(ECO3_DIR)/src
ECO3_FLOW              := $(ECO3_DIR)/flow
ECO3_OUT               := $(ECO3_DIR)/backend
ECO3_PATCHES           := eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_START              = $(ECO2_OUT)/6_final.odb
ECO3_THREADS           := 8
ECO3_RUN                = openroad -threads $(ECO3_THREADS) -no_init -no_splash -exit

.PHONY: eco3-src eco3-synth eco3-diff eco3-edit eco3-route eco3-final eco3-views eco3-checks eco3-masks \
        eco3-masks-bad-input eco3-source eco3-source-bad-input eco3-handoff eco3-signoff eco3-paths eco3-picture eco3-stamp-force ci-eco3

eco3-stamp-force:

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# ECO 1's patched copy, with ECO 3's patches on top. As for ECO 1, a file of
# the copy is rewritten only when its content changes.
eco3-src: eco1-src
	mkdir -p $(ECO3_SRC)
	scratch=$$(mktemp -d $(CURDIR)/$(ECO3_DIR)/src.new.XXXXXX); \
	cp -r $(ECO1_SRC)/. $$scratch/; \
	cd $$scratch && for patch in $(ECO3_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done; \
	sed -e 's|"$(ECO1_SRC)/|"$(ECO3_SRC)/|' design.json > design.json.part; \
	mv design.json.part design.json; \
	find . -type f | while read -r file; do \
	    mkdir -p $(CURDIR)/$(ECO3_SRC)/$$(dirname $$file); \
	    cmp -s $$file $(CURDIR)/$(ECO3_SRC)/$$file || cp $$file $(CURDIR)/$(ECO3_SRC)/$$file.$$$$; \
	    test ! -e $(CURDIR)/$(ECO3_SRC)/$$file.$$$$ || mv $(CURDIR)/$(ECO3_SRC)/$$file.$$$$ $(CURDIR)/$(ECO3_SRC)/$$file; \
	done; \
	cd $(CURDIR) && rm -rf $$scratch

# The release's synthesis settings, on the patched RTL.
eco3-synth: eco3-src
	$(MAKE) synth FLOW_OUT=$(ECO3_FLOW) SYNTH_RTL="$$(ls $(ECO3_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Difference of the netlists
# ----------------------------------------------------------------------------
# Registers whose inputs ECO 3 changes, against ECO 1's netlist, for the
# record. The edit itself is the committed patch table below.
$(ECO3_DIR)/stamps/diff: eco1-synth eco3-synth eco3-stamp-force
	$(call backend_stamp,$(ECO1_FLOW)/1_synth/wcb.v $(ECO3_FLOW)/1_synth/wcb.v \
	    $(ECO1_SCRIPTS)/netlist_diff.py,,python3 --version)

$(ECO3_DIR)/diff.json: $(ECO3_DIR)/stamps/diff
	python3 $(ECO1_SCRIPTS)/netlist_diff.py $(ECO1_FLOW)/1_synth/wcb.v $(ECO3_FLOW)/1_synth/wcb.v $@.part \
	    --liberty $(ECO1_LIBERTY)
	mv $@.part $@

eco3-diff: $(ECO3_DIR)/diff.json

# ----------------------------------------------------------------------------
# Edit of ECO 2's database
# ----------------------------------------------------------------------------
# The committed patch table joins spare cells of module spare_0_7 into the
# read data of STATUS[3] and ID[0]. No cell is added, moved or resized.
ECO3_PATCH_TABLE       := eco/eco3_patch.tsv

$(ECO3_DIR)/stamps/edit: $(ECO3_START) eco3-stamp-force
	$(call backend_stamp,$(ECO3_START) $(ECO3_PATCH_TABLE) $(ECO1_SCRIPTS)/metal_edit.tcl,,openroad -version)

$(ECO3_OUT)/metal_edit.odb: $(ECO3_DIR)/stamps/edit
	rm -rf $(ECO3_OUT) && mkdir -p $(ECO3_OUT)/logs
	cp $(ECO2_OUT)/scan_chains.tsv $(ECO3_OUT)/scan_chains.tsv
	env METAL_INPUT_DB=$(ECO3_START) METAL_PATCH=$(ECO3_PATCH_TABLE) METAL_OUT=$(ECO3_OUT) \
	    $(ECO3_RUN) -log $(ECO3_OUT)/logs/edit.log $(ECO1_SCRIPTS)/metal_edit.tcl

eco3-edit: $(ECO3_OUT)/metal_edit.odb

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
# Guides on M2 to M4 only, where every wire taken out lay. The detailed
# router runs with the release's layer range over the whole die, since it
# stops at a top layer below the ports' pin layers (DRT-0415, run eco3-2),
# and its repair takes M5 and M6 for a few of the changed nets.
ECO3_LAYERS            := M2-M4
ECO3_ROUTE_SETTINGS     = layers=$(ECO3_LAYERS) adjustments=$(ROUTE_LAYER_ADJUSTMENTS) \
                          iterations=$(ROUTE_DRT_ITERATIONS) threads=$(ECO3_THREADS)
ECO3_ROUTE_ENV          = METAL_INPUT_DB=$(ECO3_OUT)/metal_edit.odb METAL_OUT=$(ECO3_OUT) \
                          METAL_NETS=$(ECO3_OUT)/changed_nets.txt METAL_LAYERS=$(ECO3_LAYERS) \
                          METAL_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" METAL_ITERATIONS=$(ROUTE_DRT_ITERATIONS) \
                          METAL_RELEASE_LAYERS=M2-M7 METAL_RELEASE_CLOCK_LAYERS=M4-M7

$(ECO3_DIR)/stamps/route: $(ECO3_OUT)/metal_edit.odb eco3-stamp-force
	$(call backend_stamp,$(ECO3_OUT)/metal_edit.odb $(ECO3_OUT)/changed_nets.txt $(ECO1_SCRIPTS)/metal_route.tcl,\
	    $(ECO3_ROUTE_SETTINGS),openroad -version)

$(ECO3_OUT)/5_vt.odb: $(ECO3_DIR)/stamps/route
	env $(ECO3_ROUTE_ENV) METAL_OUTPUT_DB=$(ECO3_OUT)/metal_route.odb \
	    $(ECO3_RUN) -log $(ECO3_OUT)/logs/route.log $(ECO1_SCRIPTS)/metal_route.tcl
	cp $(ECO3_OUT)/metal_route_drc.rpt $(ECO3_OUT)/5_eco_fixed_drc.rpt
	mv $(ECO3_OUT)/metal_route.odb $@

eco3-route: $(ECO3_OUT)/5_vt.odb

# ----------------------------------------------------------------------------
# Final layout and views
# ----------------------------------------------------------------------------
$(ECO3_DIR)/stamps/final: $(ECO3_OUT)/5_vt.odb $(BACKEND_LIBS) $(BACKEND_KIT) eco3-stamp-force
	$(call backend_stamp,$(ECO3_OUT)/5_vt.odb $(ECO3_OUT)/5_eco_fixed_drc.rpt $(FINAL_INPUTS),,\
	    openroad -version && klayout -v)

$(ECO3_OUT)/6_final.odb: $(ECO3_DIR)/stamps/final
	rm -rf $(ECO3_OUT)/lib $(ECO3_OUT)/kit
	ln -s $(CURDIR)/$(BACKEND_OUT)/lib $(ECO3_OUT)/lib
	ln -s $(CURDIR)/$(BACKEND_OUT)/kit $(ECO3_OUT)/kit
	env FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(ECO3_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) TMPDIR=/tmp \
	    $(ECO3_RUN) -log $(ECO3_OUT)/logs/final.log $(BACKEND_SCRIPTS)/final.tcl

eco3-final: $(ECO3_OUT)/6_final.odb

ECO3_VIEWS             := $(ECO3_DIR)/views
ECO3_VIEWS_ENV          = FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(ECO3_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) \
                          VIEWS_OUT=$(ECO3_VIEWS) TMPDIR=/tmp

$(ECO3_DIR)/stamps/views: $(ECO3_OUT)/6_final.odb eco3-stamp-force
	$(call backend_stamp,$(ECO3_OUT)/6_final.odb $(ECO3_OUT)/6_final.gds $(BACKEND_SCRIPTS)/views.tcl \
	    $(BACKEND_SCRIPTS)/views_sdc.tcl $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC) $(BACKEND_VIEWS) \
	    $(BACKEND_PLATFORM)/rcx_patterns.rules,,openroad -version)

$(ECO3_VIEWS)/wcb_TT.lib: $(ECO3_DIR)/stamps/views
	@mkdir -p $(ECO3_VIEWS) $(ECO3_OUT)/logs
	rm -f $(ECO3_VIEWS)/*
	grep -v '^set_driving_cell' $(BACKEND_FUNC_SDC) > $(ECO3_OUT)/views_func.sdc
	cp $(ECO3_OUT)/6_final.gds $(ECO3_VIEWS)/wcb.gds
	for corner in SS FF TT; do \
	    env $(ECO3_VIEWS_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(ECO3_OUT)/views_func.sdc \
	        VIEW_ABSTRACT=$$([ $$corner = TT ] && echo 1 || echo 0) \
	        $(ECO3_RUN) -log $(ECO3_OUT)/logs/views_$$corner.log $(BACKEND_SCRIPTS)/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	    env $(ECO3_VIEWS_ENV) VIEW_MODE=$$mode \
	        VIEW_SDC_IN=$$([ $$mode = func ] && echo $(BACKEND_FUNC_SDC) || echo $(BACKEND_SHIFT_SDC)) \
	        VIEW_SDC_OUT=$(ECO3_VIEWS)/wcb_$$mode.sdc \
	        $(ECO3_RUN) -log $(ECO3_OUT)/logs/views_sdc_$$mode.log $(BACKEND_SCRIPTS)/views_sdc.tcl || exit 1; \
	done

eco3-views: $(ECO3_VIEWS)/wcb_TT.lib

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
# The own checks on the ECO's database and chains, the four-state run of the
# RTL files that ECO 1 and ECO 3 change, and the masks that the change touched.
ECO3_CHECK_OUT         := $(ECO3_DIR)/checks
ECO3_REPORTS           := $(ECO3_DIR)/reports
ECO3_CHECK_VARS         = CHECK_OUT=$(ECO3_CHECK_OUT) CHECK_BACKEND=$(ECO3_OUT) \
                          CHECK_HOLD_START=$(BACKEND_OUT)/4_cts_setup.odb \
                          CHECK_SCAN_NETLIST=$(ECO3_OUT)/6_final.v CHECK_SCAN_CHAINS=$(ECO3_OUT)/scan_chains.tsv
ECO3_RTL_CHANGED        = $(addprefix $(ECO3_SRC)/,$(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' \
                          eco/rtl.patch eco/eco3_rtl.patch)))

eco3-checks: eco3-src
	@mkdir -p $(ECO3_CHECK_OUT)
	status=0; \
	$(MAKE) -k check-clocks check-hold check-vt check-outline check-scan eco3-masks eco3-masks-bad-input \
	    $(ECO3_CHECK_VARS) || status=1; \
	scripts/four_state.sh $(ECO3_RTL_CHANGED) || status=1; \
	$(MAKE) -k eco3-source eco3-source-bad-input || status=1; \
	exit $$status

# Masks that ECO 3 changed, from a layer-by-layer comparison of ECO 2's and
# ECO 3's GDS. Only the layers of the route may change: M1 under the new
# pin vias, V1 and M2 to M6. The bad input is a copy of ECO 3's GDS with one
# box on M7.
ECO3_ALLOWED_MASKS     := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6

eco3-masks:
	@mkdir -p $(ECO3_CHECK_OUT)
	$(ECO2_MASKS_RUN) $(ECO2_OUT)/6_final.gds $(ECO3_OUT)/6_final.gds $(GDS_LAYER_NAMES) \
	    $(ECO3_CHECK_OUT)/masks.txt --allowed $(ECO3_ALLOWED_MASKS)

eco3-masks-bad-input:
	@mkdir -p $(ECO3_CHECK_OUT)/bad
	$(ECO2_MASKS_RUN) --plant 70/0 $(ECO3_OUT)/6_final.gds $(ECO3_CHECK_OUT)/bad/masks_m7.gds
	$(call check_must_fail,masks_m7_box,$(ECO2_MASKS_RUN) $(ECO2_OUT)/6_final.gds \
	    $(ECO3_CHECK_OUT)/bad/masks_m7.gds $(GDS_LAYER_NAMES) $(ECO3_CHECK_OUT)/bad/masks_m7.txt \
	    --allowed $(ECO3_ALLOWED_MASKS))
	rm -f $(ECO3_CHECK_OUT)/bad/masks_m7.gds

# STATUS[3]'s source against the west port's gate, in the registers and
# resets runs. In the zero-delay simulation a copy one clk_core cycle late
# still meets the bench's bound, so a monitor bound into the RTL compares the
# two mid-cycle. The bad input is that planted fault.
ECO3_SOURCE            := $(ECO3_DIR)/source_check
ECO3_SOURCE_RUN         = eco/scripts/status3_source.sh $(ECO3_SRC)/design.json

eco3-source: eco3-src
	$(ECO3_SOURCE_RUN) $(ECO3_SOURCE)/clean

eco3-source-bad-input: CHECK_OUT := $(ECO3_SOURCE)
eco3-source-bad-input: eco3-src
	rm -rf $(ECO3_SOURCE)/bad && mkdir -p $(ECO3_SOURCE)/bad
	cp -r $(ECO3_SRC)/rtl $(ECO3_SOURCE)/bad/rtl
	patch -s --no-backup-if-mismatch $(ECO3_SOURCE)/bad/rtl/wcb.sv tests/cases/faults/status3_copy_one_cycle_late.patch
	$(call check_must_fail,status3_copy_one_cycle_late,$(ECO3_SOURCE_RUN) $(ECO3_SOURCE)/bad/bench \
	    $(ECO3_SOURCE)/bad/rtl)

eco3-handoff:
	$(MAKE) -k skew-schedule views-check views-check-bad-inputs integration-tables $(ECO3_CHECK_VARS) \
	    HANDOFF_OUT=$(ECO3_REPORTS) HANDOFF_BACKEND=$(ECO3_OUT) HANDOFF_DATABASE=$(ECO3_OUT)/6_final.odb \
	    HANDOFF_SPEF=$(ECO3_OUT)/6_final.spef HANDOFF_VIEWS=$(ECO3_VIEWS) \
	    HANDOFF_REPORT=build/signoff/wcb_eco3/report.json HANDOFF_SIGNOFF_TIMING=build/signoff/wcb_eco3/timing

eco3-signoff: eco3-synth eco3-final eco3-views sram-view
	@mkdir -p $(ECO3_CHECK_OUT)
	status=0; \
	$(MAKE) -k eco3-checks > $(ECO3_CHECK_OUT)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/wcb_eco3.toml -j $(THREADS) --out build/signoff/wcb_eco3 || status=1; \
	wait $$checks || status=1; \
	cat $(ECO3_CHECK_OUT)/checks.log; \
	$(MAKE) -k eco3-handoff || status=1; \
	exit $$status

# Picture of the change's window, for runs/: the spare cells that the patch
# table uses and the changed nets' wires by layer.
eco3-picture: $(ECO3_OUT)/6_final.odb
	awk '$$1 ~ /^$(SPARE_PREFIX)/ {print $$1}' $(ECO3_PATCH_TABLE) | sort -u > $(ECO3_DIR)/picture_used.txt
	PICTURE_DATABASE=$< PICTURE_NETS=$(ECO3_OUT)/changed_nets.txt PICTURE_USED=$(ECO3_DIR)/picture_used.txt \
	    PICTURE_MARGIN_UM=2 PICTURE_OUTPUT=$(ECO3_DIR)/eco_3.png $(ECO3_RUN) $(ECO1_SCRIPTS)/metal_picture.tcl

# CI: the patched sources, their synthesis and the ECO configuration's
# lock, design and bench checks.
ci-eco3: eco3-synth sram-view
	signoff run signoff/wcb_eco3.toml --only lock,design,bench -j 2 --out build/signoff/eco3_ci

# Worst setup and hold slack at the two changed register inputs, at SS and
# FF in both modes, from the sign-off command's timing facts.
ECO3_ENDPOINTS         := 'u_control.read_data[3]$$_SDFFE_PN0P_/D' 'u_control.read_data[0]$$_SDFFE_PN0P_/D'

ECO3_PATHS_TIMING      ?= build/signoff/wcb_eco3/timing

eco3-paths:
	@mkdir -p $(ECO3_REPORTS)
	python3 $(ECO1_SCRIPTS)/endpoint_slack.py $(ECO3_PATHS_TIMING) $(ECO3_REPORTS)/endpoint_slack.txt \
	    $(ECO3_ENDPOINTS)
