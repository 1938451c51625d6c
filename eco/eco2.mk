# ----------------------------------------------------------------------------
# eco2.mk    ECO 2, spare-cell modules on ECO 1's database
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
ECO2_DIR               := build/eco2
ECO2_OUT               := $(ECO2_DIR)/backend
ECO2_HOLD              := $(ECO2_OUT)/hold
ECO2_START              = $(ECO1_OUT)/6_final.odb
ECO2_THREADS           := 8
ECO2_RUN                = openroad -threads $(ECO2_THREADS) -no_init -no_splash -exit

# Module grid and contents, derived in the ECO's run record. Gates are RVT,
# the flavour of most of the logic; the flops are the design's own scan flop,
# SDFHx1 in LVT.
SPARE_COLUMNS          := 6
SPARE_ROWS             := 8
SPARE_PREFIX           := spare_
SPARE_HALO_UM          := $(FLOORPLAN_HALO)
SPARE_EDGE_UM          := 5
SPARE_CELLS            := flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L \
                          inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R \
                          buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R \
                          nand0 NAND2xp5_ASAP7_75t_R nand1 NAND2xp5_ASAP7_75t_R \
                          nor0 NOR2xp33_ASAP7_75t_R nor1 NOR2xp33_ASAP7_75t_R \
                          aoi AOI22xp5_ASAP7_75t_R oai OAI22xp5_ASAP7_75t_R \
                          xor XOR2xp5_ASAP7_75t_R xnor XNOR2xp5_ASAP7_75t_R \
                          mux AO22x1_ASAP7_75t_R
SPARE_TIE_HIGH         := TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW          := TIELOx1_ASAP7_75t_R
SPARE_HIGH_INPUT_CELLS := nand0 nand1 oai

# Weight of a start wire over a site against distance from the grid point:
# one wire on average over a cell's sites counts as this many microns.
SPARE_WIRE_WEIGHT_UM   := 2
# Weight of each start M2 track that a cell's own M2 (the scan flop's)
# would short, so that the router moves the fewest start nets.
SPARE_METAL2_WEIGHT_UM := 8

ECO2_SETTINGS           = columns=$(SPARE_COLUMNS) rows=$(SPARE_ROWS) prefix=$(SPARE_PREFIX) halo=$(SPARE_HALO_UM) \
                          edge=$(SPARE_EDGE_UM) cells=$(SPARE_CELLS) high=$(SPARE_TIE_HIGH) low=$(SPARE_TIE_LOW) \
                          high_inputs=$(SPARE_HIGH_INPUT_CELLS) weight=$(SPARE_WIRE_WEIGHT_UM) metal2=$(SPARE_METAL2_WEIGHT_UM) fill=$(ECO_FILL_CELLS)
ECO2_LEFS               = $(filter %.lef,$(BACKEND_KIT_SOURCES))

.PHONY: eco2-route eco2-final eco2-views eco2-checks eco2-masks eco2-masks-bad-input eco2-handoff eco2-signoff eco2-picture \
        eco2-table eco2-stamp-force

eco2-stamp-force:

# ----------------------------------------------------------------------------
# Modules and their tie nets
# ----------------------------------------------------------------------------
# The start database's wires over each site come from its DEF. The modules
# are placed into the fill, and the tie nets are routed in the edited
# database: globally by name, then by the detailed router over the whole
# die, which starts from the wires in place. A start net that breaks a rule
# against a spare cell or a tie wire is rerouted there, and the stage lists
# every such net (moved_start_nets.tsv) with the rule that named it.
ECO2_ROUTE_ITERATIONS  := $(ROUTE_DRT_ITERATIONS)

ECO2_ROUTE_SETTINGS     = adjustments=$(ROUTE_LAYER_ADJUSTMENTS) iterations=$(ECO2_ROUTE_ITERATIONS) \
                          threads=$(ECO2_THREADS)
ECO2_EDIT_ENV           = SPARE_INPUT_DB=$(ECO2_START) SPARE_OUT=$(ECO2_OUT) SPARE_PREFIX=$(SPARE_PREFIX) \
                          SPARE_SITES=$(ECO2_OUT)/sites.txt SPARE_SITES_M2=$(ECO2_OUT)/sites_m2.txt \
                          SPARE_WIRE_WEIGHT_UM=$(SPARE_WIRE_WEIGHT_UM) SPARE_METAL2_WEIGHT_UM=$(SPARE_METAL2_WEIGHT_UM) \
                          SPARE_CELLS="$(SPARE_CELLS)" \
                          SPARE_TIE_HIGH=$(SPARE_TIE_HIGH) SPARE_TIE_LOW=$(SPARE_TIE_LOW) \
                          SPARE_HIGH_INPUT_CELLS="$(SPARE_HIGH_INPUT_CELLS)" SPARE_HALO_UM=$(SPARE_HALO_UM) \
                          SPARE_EDGE_UM=$(SPARE_EDGE_UM) SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) \
                          SPARE_FILL_CELLS="$(ECO_FILL_CELLS)"
ECO2_ROUTE_ENV          = SPARE_INPUT_DB=$(ECO2_OUT)/spare_edit.odb SPARE_OUT=$(ECO2_OUT) SPARE_PREFIX=$(SPARE_PREFIX) \
                          SPARE_NETS=$(ECO2_OUT)/changed_nets.txt SPARE_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" \
                          SPARE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS)

$(ECO2_DIR)/stamps/route: $(ECO2_START) eco2-stamp-force
	$(call backend_stamp,$(ECO2_START) $(ECO1_OUT)/scan_chains.tsv $(ECO1_SCRIPTS)/spare_edit.tcl \
	    $(ECO1_SCRIPTS)/spare_sites.py $(ECO1_SCRIPTS)/spare_route.tcl $(BACKEND_SCRIPTS)/eco_hold_db.tcl \
	    $(BACKEND_SCRIPTS)/eco_hold_def.py $(ECO2_LEFS),$(ECO2_SETTINGS) $(ECO2_ROUTE_SETTINGS),openroad -version)

$(ECO2_OUT)/5_vt.odb: $(ECO2_DIR)/stamps/route
	rm -rf $(ECO2_OUT) && mkdir -p $(ECO2_OUT)/logs $(ECO2_HOLD)
	cp $(ECO1_OUT)/scan_chains.tsv $(ECO2_OUT)/scan_chains.tsv
	env HOLD_MODE=def HOLD_DB=$(ECO2_START) HOLD_DEF_OUT=$(ECO2_HOLD)/routed.def \
	    $(ECO2_RUN) -log $(ECO2_OUT)/logs/def_start.log $(BACKEND_SCRIPTS)/eco_hold_db.tcl
	python3 $(ECO1_SCRIPTS)/spare_sites.py $(ECO2_HOLD)/routed.def $(firstword $(ECO2_LEFS)) $(ECO2_OUT)/sites.txt \
	    $(ECO2_OUT)/sites_m2.txt
	env $(ECO2_EDIT_ENV) $(ECO2_RUN) -log $(ECO2_OUT)/logs/edit.log $(ECO1_SCRIPTS)/spare_edit.tcl
	env $(ECO2_ROUTE_ENV) SPARE_OUTPUT_DB=$(ECO2_OUT)/spare_route.odb \
	    $(ECO2_RUN) -log $(ECO2_OUT)/logs/route.log $(ECO1_SCRIPTS)/spare_route.tcl
	cp $(ECO2_OUT)/spare_route_drc.rpt $(ECO2_OUT)/5_eco_fixed_drc.rpt
	mv $(ECO2_OUT)/spare_route.odb $@

eco2-route: $(ECO2_OUT)/5_vt.odb

# ----------------------------------------------------------------------------
# Final layout and views
# ----------------------------------------------------------------------------
# The release's final stage and view scripts, run in the ECO's folder with
# the release's run-time copies of the kit.
$(ECO2_DIR)/stamps/final: $(ECO2_OUT)/5_vt.odb $(BACKEND_LIBS) $(BACKEND_KIT) eco2-stamp-force
	$(call backend_stamp,$(ECO2_OUT)/5_vt.odb $(ECO2_OUT)/5_eco_fixed_drc.rpt $(FINAL_INPUTS),,\
	    openroad -version && klayout -v)

$(ECO2_OUT)/6_final.odb: $(ECO2_DIR)/stamps/final
	rm -rf $(ECO2_OUT)/lib $(ECO2_OUT)/kit
	ln -s $(CURDIR)/$(BACKEND_OUT)/lib $(ECO2_OUT)/lib
	ln -s $(CURDIR)/$(BACKEND_OUT)/kit $(ECO2_OUT)/kit
	env FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(ECO2_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) TMPDIR=/tmp \
	    $(ECO2_RUN) -log $(ECO2_OUT)/logs/final.log $(BACKEND_SCRIPTS)/final.tcl

eco2-final: $(ECO2_OUT)/6_final.odb

ECO2_VIEWS             := $(ECO2_DIR)/views
ECO2_VIEWS_ENV          = FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(ECO2_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) \
                          VIEWS_OUT=$(ECO2_VIEWS) TMPDIR=/tmp

$(ECO2_DIR)/stamps/views: $(ECO2_OUT)/6_final.odb eco2-stamp-force
	$(call backend_stamp,$(ECO2_OUT)/6_final.odb $(ECO2_OUT)/6_final.gds $(BACKEND_SCRIPTS)/views.tcl \
	    $(BACKEND_SCRIPTS)/views_sdc.tcl $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC) $(BACKEND_VIEWS) \
	    $(BACKEND_PLATFORM)/rcx_patterns.rules,,openroad -version)

$(ECO2_VIEWS)/wcb_TT.lib: $(ECO2_DIR)/stamps/views
	@mkdir -p $(ECO2_VIEWS) $(ECO2_OUT)/logs
	rm -f $(ECO2_VIEWS)/*
	grep -v '^set_driving_cell' $(BACKEND_FUNC_SDC) > $(ECO2_OUT)/views_func.sdc
	cp $(ECO2_OUT)/6_final.gds $(ECO2_VIEWS)/wcb.gds
	for corner in SS FF TT; do \
	    env $(ECO2_VIEWS_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(ECO2_OUT)/views_func.sdc \
	        VIEW_ABSTRACT=$$([ $$corner = TT ] && echo 1 || echo 0) \
	        $(ECO2_RUN) -log $(ECO2_OUT)/logs/views_$$corner.log $(BACKEND_SCRIPTS)/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	    env $(ECO2_VIEWS_ENV) VIEW_MODE=$$mode \
	        VIEW_SDC_IN=$$([ $$mode = func ] && echo $(BACKEND_FUNC_SDC) || echo $(BACKEND_SHIFT_SDC)) \
	        VIEW_SDC_OUT=$(ECO2_VIEWS)/wcb_$$mode.sdc \
	        $(ECO2_RUN) -log $(ECO2_OUT)/logs/views_sdc_$$mode.log $(BACKEND_SCRIPTS)/views_sdc.tcl || exit 1; \
	done

eco2-views: $(ECO2_VIEWS)/wcb_TT.lib

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
# The RTL does not change, so the four-state run of ECO 1 stands for it.
ECO2_CHECK_OUT         := $(ECO2_DIR)/checks
ECO2_REPORTS           := $(ECO2_DIR)/reports
ECO2_CHECK_VARS         = CHECK_OUT=$(ECO2_CHECK_OUT) CHECK_BACKEND=$(ECO2_OUT) \
                          CHECK_HOLD_START=$(BACKEND_OUT)/4_cts_setup.odb \
                          CHECK_SCAN_NETLIST=$(ECO2_OUT)/6_final.v CHECK_SCAN_CHAINS=$(ECO2_OUT)/scan_chains.tsv

eco2-checks:
	@mkdir -p $(ECO2_CHECK_OUT)
	$(MAKE) -k check-clocks check-hold check-vt check-outline check-scan eco2-masks eco2-masks-bad-input \
	    $(ECO2_CHECK_VARS)

# Masks that ECO 2 changed, from a layer-by-layer comparison of ECO 1's and
# ECO 2's GDS. The layers that its frozen table holds must not change. The
# bad input is a copy of ECO 2's GDS with one box on M8.
GDS_LAYER_NAMES        := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
ECO2_HELD_MASKS        := V7,M8,V8,M9
ECO2_MASKS_RUN          = $(PYTHON_EXE) $(ECO1_SCRIPTS)/gds_layers.py

eco2-masks:
	@mkdir -p $(ECO2_CHECK_OUT)
	$(ECO2_MASKS_RUN) $(ECO1_OUT)/6_final.gds $(ECO2_OUT)/6_final.gds $(GDS_LAYER_NAMES) \
	    $(ECO2_CHECK_OUT)/masks.txt --held $(ECO2_HELD_MASKS)

eco2-masks-bad-input:
	@mkdir -p $(ECO2_CHECK_OUT)/bad
	$(ECO2_MASKS_RUN) --plant 80/0 $(ECO2_OUT)/6_final.gds $(ECO2_CHECK_OUT)/bad/masks_m8.gds
	$(call check_must_fail,masks_m8_box,$(ECO2_MASKS_RUN) $(ECO1_OUT)/6_final.gds \
	    $(ECO2_CHECK_OUT)/bad/masks_m8.gds $(GDS_LAYER_NAMES) $(ECO2_CHECK_OUT)/bad/masks_m8.txt \
	    --held $(ECO2_HELD_MASKS))
	rm -f $(ECO2_CHECK_OUT)/bad/masks_m8.gds

eco2-handoff:
	$(MAKE) -k skew-schedule views-check views-check-bad-inputs integration-tables $(ECO2_CHECK_VARS) \
	    HANDOFF_OUT=$(ECO2_REPORTS) HANDOFF_BACKEND=$(ECO2_OUT) HANDOFF_DATABASE=$(ECO2_OUT)/6_final.odb \
	    HANDOFF_SPEF=$(ECO2_OUT)/6_final.spef HANDOFF_VIEWS=$(ECO2_VIEWS) \
	    HANDOFF_REPORT=build/signoff/wcb_eco2/report.json HANDOFF_SIGNOFF_TIMING=build/signoff/wcb_eco2/timing

eco2-signoff: eco2-final eco2-views sram-view
	@mkdir -p $(ECO2_CHECK_OUT)
	status=0; \
	$(MAKE) -k eco2-checks > $(ECO2_CHECK_OUT)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/wcb_eco2.toml -j $(THREADS) --out build/signoff/wcb_eco2 || status=1; \
	wait $$checks || status=1; \
	cat $(ECO2_CHECK_OUT)/checks.log; \
	$(MAKE) -k eco2-handoff || status=1; \
	exit $$status

# Picture of the modules on the die, for runs/.
eco2-picture: $(ECO2_OUT)/6_final.odb
	PICTURE_DATABASE=$< PICTURE_START_CELLS=$(ECO2_OUT)/start_cells.txt PICTURE_OUTPUT=$(ECO2_DIR)/eco_2.png \
	    $(ECO2_RUN) $(ECO1_SCRIPTS)/eco_picture.tcl

# Integration table of the modules, committed as doc/eco2_spare_modules.rst.
ECO2_TABLE_RUN         ?= unnamed

eco2-table: $(ECO2_OUT)/5_vt.odb
	python3 $(ECO1_SCRIPTS)/spare_table.py $(ECO2_OUT)/spare_modules.tsv $(ECO2_TABLE_RUN) doc/eco2_spare_modules.rst
