# ----------------------------------------------------------------------------
# backend.mk    Scan, clock tree, routing, final layout and views
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
BACKEND_OUT             := build/backend
VIEWS_OUT               := build/views
BACKEND_SCRIPTS         := flow/scripts
BACKEND_THREADS         := 8
BACKEND_FUNC_SDC        := flow/constraints/wcb_func.sdc
BACKEND_SHIFT_SDC       := flow/constraints/wcb_shift.sdc
BACKEND_PLATFORM         = $(FLOW_HOME)/platforms/asap7

SCAN_CHAINS             := 16

CTS_SRAM_OFFSET_PS      := 60
CTS_TRUNKS              := 3
CTS_SETUP_MARGIN_PS     := 10
CTS_REPAIR_TNS          := 10
CTS_REPAIR_ITERATIONS   := 1500
HOLD_MARGIN_FF_PS       := 8
HOLD_MARGIN_SHIFT_PS    := 8
HOLD_MARGIN_SS_PS       := 5

ROUTE_LAYER_ADJUSTMENTS := M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20
ROUTE_DRT_ITERATIONS    := 6

ROUTE_SETUP_MARGIN_PS   := 5
ROUTE_REPAIR_TNS        := 10
ROUTE_REPAIR_ITERATIONS := 500

ECO_SETUP_MARGIN_PS     := 5
ECO_HOLD_MARGIN_FF_PS   := 5
ECO_HOLD_MARGIN_SS_PS   := 3
ECO_ITERATIONS          := 1000
# 2: the nets that the repair left alone keep the routing stage's wires as
# FIXED, and the router routes the others around them; 1: the block is
# routed again from a new global route; 0: the changed nets are routed around
# the other nets' wires made special, against which the router kept no corner
# spacing (105 markers of the routing check in run release-1).
ECO_REROUTE             := 2
ECO_HOLD_ITERATIONS     := 20

# The Vt stage aims at 20 ps of setup at SS, because SRAM paths are timed on a
# derated typical view, and at 6 ps of hold at FF, which is about what a
# block loses to flat timing at the top.
VT_SETUP_MARGIN_PS      := 20
VT_HOLD_MARGIN_PS       := 6
VT_ITERATIONS           := 60

CTS_SETTINGS             = offset=$(CTS_SRAM_OFFSET_PS) trunks=$(CTS_TRUNKS) setup=$(CTS_SETUP_MARGIN_PS) tns=$(CTS_REPAIR_TNS) \
                           iterations=$(CTS_REPAIR_ITERATIONS) hold=$(HOLD_MARGIN_FF_PS),$(HOLD_MARGIN_SHIFT_PS),$(HOLD_MARGIN_SS_PS)
ROUTE_SETTINGS           = adjustments=$(ROUTE_LAYER_ADJUSTMENTS) threads=$(BACKEND_THREADS) drt=$(ROUTE_DRT_ITERATIONS) \
                           setup=$(ROUTE_SETUP_MARGIN_PS) tns=$(ROUTE_REPAIR_TNS) iterations=$(ROUTE_REPAIR_ITERATIONS)
VT_SETTINGS              = setup=$(VT_SETUP_MARGIN_PS) hold=$(VT_HOLD_MARGIN_PS) iterations=$(VT_ITERATIONS)
ECO_SETTINGS             = setup=$(ECO_SETUP_MARGIN_PS) hold=$(ECO_HOLD_MARGIN_FF_PS),$(ECO_HOLD_MARGIN_SS_PS) \
                           iterations=$(ECO_ITERATIONS) reroute=$(ECO_REROUTE) held_drt=$(ECO_HOLD_ITERATIONS) \
                           $(ROUTE_SETTINGS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
BACKEND_PACKED_LIBS      = $(foreach corner,SS FF TT,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                             $(wildcard $(BACKEND_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib.gz))))
BACKEND_LIBS             = $(patsubst $(BACKEND_PLATFORM)/lib/NLDM/%.lib.gz,$(BACKEND_OUT)/lib/%.lib,$(BACKEND_PACKED_LIBS))
BACKEND_VIEWS            = $(BACKEND_PACKED_LIBS) \
                           $(wildcard $(BACKEND_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib) \
                           $(BACKEND_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
                           $(BACKEND_PLATFORM)/setRC.tcl
BACKEND_KIT_SOURCES      = $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                           $(foreach vt,L R SL,$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
                                               $(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                           $(BACKEND_PLATFORM)/lef/fakeregfile_64x64.lef
BACKEND_KIT              = $(addprefix $(BACKEND_OUT)/kit/,$(notdir $(BACKEND_KIT_SOURCES)))

SCAN_INPUTS              = $(FLOW_OUT)/3_place.odb $(BACKEND_SCRIPTS)/scan_chains.tcl
CTS_INPUTS               = $(BACKEND_OUT)/3_scan.odb $(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS)/hold.tcl \
                           $(BACKEND_SCRIPTS)/reference_delays.tcl $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC) \
                           $(BACKEND_VIEWS)
ROUTE_INPUTS             = $(BACKEND_OUT)/4_cts.odb $(BACKEND_SCRIPTS)/route.tcl $(BACKEND_SCRIPTS)/reference_delays.tcl \
                           $(BACKEND_FUNC_SDC) $(BACKEND_VIEWS)
ECO_INPUTS               = $(BACKEND_OUT)/5_route.odb $(BACKEND_OUT)/5_route_drc.rpt $(BACKEND_SCRIPTS)/eco.tcl \
                           $(BACKEND_SCRIPTS)/reference_delays.tcl $(BACKEND_SCRIPTS)/eco_hold_def.py \
                           $(BACKEND_SCRIPTS)/eco_hold_route.tcl $(BACKEND_SCRIPTS)/eco_hold_db.tcl \
                           $(BACKEND_SCRIPTS)/eco_keep_wires.py \
                           $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC) $(BACKEND_VIEWS) $(BACKEND_PLATFORM)/rcx_patterns.rules \
                           $(filter %.lef,$(BACKEND_KIT_SOURCES))
ECO_FIX_INPUTS           = $(BACKEND_OUT)/5_eco.odb $(BACKEND_OUT)/5_eco_drc.rpt $(BACKEND_SCRIPTS)/eco_hold_def.py \
                           $(BACKEND_SCRIPTS)/eco_hold_route.tcl $(BACKEND_SCRIPTS)/eco_hold_db.tcl \
                           $(filter %.lef,$(BACKEND_KIT_SOURCES))
VT_INPUTS                = $(BACKEND_OUT)/5_eco_fixed.odb $(BACKEND_SCRIPTS)/eco_vt.tcl $(BACKEND_SCRIPTS)/reference_delays.tcl \
                           $(BACKEND_FUNC_SDC) $(BACKEND_VIEWS) $(BACKEND_PLATFORM)/rcx_patterns.rules
FINAL_INPUTS             = $(BACKEND_OUT)/5_vt.odb $(BACKEND_OUT)/5_eco_fixed_drc.rpt $(BACKEND_SCRIPTS)/final.tcl \
                           $(BACKEND_SCRIPTS)/drc_markers.tcl $(BACKEND_FUNC_SDC) \
                           $(BACKEND_VIEWS) $(BACKEND_KIT_SOURCES) $(BACKEND_PLATFORM)/KLayout/asap7.lyt \
                           $(BACKEND_PLATFORM)/rcx_patterns.rules $(FLOW_HOME)/util/def2stream.py
VIEWS_INPUTS             = $(BACKEND_OUT)/6_final.odb $(BACKEND_OUT)/6_final.gds $(BACKEND_SCRIPTS)/views.tcl \
                           $(BACKEND_SCRIPTS)/views_sdc.tcl \
                           $(BACKEND_FUNC_SDC) $(BACKEND_SHIFT_SDC) $(BACKEND_VIEWS) \
                           $(BACKEND_PLATFORM)/rcx_patterns.rules

BACKEND_ENV              = FLOW_HOME=$(FLOW_HOME) BACKEND_OUT=$(BACKEND_OUT) BACKEND_FUNC_SDC=$(BACKEND_FUNC_SDC) \
                           TMPDIR=/tmp
BACKEND_RUN              = openroad -threads $(BACKEND_THREADS) -no_init -exit

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# As in the front end, a stamp holds the hashes of a stage's inputs, its
# settings and the tool version, and is rewritten only when that text changes.
define backend_stamp
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(@D)
	@part=$@.$$$$.new; { sha256sum $(1) && echo "$(2)" && $(3); } > $$part; \
	if cmp -s $$part $@; then rm $$part; else mv $$part $@; echo "$@ changed"; fi
endef

.PHONY: scan cts route eco eco-fix vt final views backend-stamp-force

backend-stamp-force:

$(BACKEND_OUT)/stamps/3_scan: $(FLOW_OUT)/3_place.odb backend-stamp-force
	$(call backend_stamp,$(SCAN_INPUTS),chains=$(SCAN_CHAINS),openroad -version)

$(BACKEND_OUT)/stamps/4_cts: $(BACKEND_OUT)/3_scan.odb $(BACKEND_LIBS) backend-stamp-force
	$(call backend_stamp,$(CTS_INPUTS),$(CTS_SETTINGS),openroad -version)

$(BACKEND_OUT)/stamps/5_route: $(BACKEND_OUT)/4_cts.odb backend-stamp-force
	$(call backend_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS),openroad -version)

$(BACKEND_OUT)/stamps/5_eco: $(BACKEND_OUT)/5_route.odb backend-stamp-force
	$(call backend_stamp,$(ECO_INPUTS),$(ECO_SETTINGS),openroad -version)

$(BACKEND_OUT)/stamps/5_eco_fix: $(BACKEND_OUT)/5_eco.odb backend-stamp-force
	$(call backend_stamp,$(ECO_FIX_INPUTS),reroute=$(ECO_REROUTE) held_drt=$(ECO_HOLD_ITERATIONS) $(ROUTE_SETTINGS),openroad -version)

$(BACKEND_OUT)/stamps/5_vt: $(BACKEND_OUT)/5_eco_fixed.odb backend-stamp-force
	$(call backend_stamp,$(VT_INPUTS),$(VT_SETTINGS),openroad -version)

$(BACKEND_OUT)/stamps/6_final: $(BACKEND_OUT)/5_vt.odb $(BACKEND_KIT) backend-stamp-force
	$(call backend_stamp,$(FINAL_INPUTS),,openroad -version && klayout -v)

$(BACKEND_OUT)/stamps/views: $(BACKEND_OUT)/6_final.odb backend-stamp-force
	$(call backend_stamp,$(VIEWS_INPUTS),,openroad -version)

# ----------------------------------------------------------------------------
# Run-time copies of the kit
# ----------------------------------------------------------------------------
$(BACKEND_OUT)/lib/%.lib: $(BACKEND_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

$(BACKEND_OUT)/kit/%: $(BACKEND_PLATFORM)/lef/%
	@mkdir -p $(@D)
	cp $< $@

$(BACKEND_OUT)/kit/%: $(BACKEND_PLATFORM)/gds/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
scan: $(BACKEND_OUT)/3_scan.odb
cts: $(BACKEND_OUT)/4_cts.odb
route: $(BACKEND_OUT)/5_route.odb
eco: $(BACKEND_OUT)/5_eco.odb
eco-fix: $(BACKEND_OUT)/5_eco_fixed.odb
vt: $(BACKEND_OUT)/5_vt.odb
final: $(BACKEND_OUT)/6_final.odb
views: $(VIEWS_OUT)/wcb_TT.lib

$(BACKEND_OUT)/3_scan.odb: $(BACKEND_OUT)/stamps/3_scan
	@mkdir -p $(BACKEND_OUT)/logs
	rm -f $@
	cp $(FLOW_OUT)/3_place.odb $(BACKEND_OUT)/3_place.odb
	env $(BACKEND_ENV) $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/3_scan.log $(BACKEND_SCRIPTS)/scan_chains.tcl

$(BACKEND_OUT)/4_cts.odb: $(BACKEND_OUT)/stamps/4_cts
	@mkdir -p $(BACKEND_OUT)/logs
	rm -f $@
	env $(BACKEND_ENV) CTS_SRAM_OFFSET_PS=$(CTS_SRAM_OFFSET_PS) CTS_TRUNKS=$(CTS_TRUNKS) CTS_SETUP_MARGIN_PS=$(CTS_SETUP_MARGIN_PS) \
	    CTS_REPAIR_TNS=$(CTS_REPAIR_TNS) CTS_REPAIR_ITERATIONS=$(CTS_REPAIR_ITERATIONS) \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/4_cts.log $(BACKEND_SCRIPTS)/cts.tcl
	env $(BACKEND_ENV) HOLD_CORNER=ff HOLD_MODE=func HOLD_SDC=$(BACKEND_FUNC_SDC) HOLD_MARGIN_PS=$(HOLD_MARGIN_FF_PS) \
	    HOLD_INPUT=4_cts_setup HOLD_OUTPUT=4_hold_ff \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/4_hold_ff.log $(BACKEND_SCRIPTS)/hold.tcl
	env $(BACKEND_ENV) HOLD_CORNER=ff HOLD_MODE=shift HOLD_SDC=$(BACKEND_SHIFT_SDC) HOLD_MARGIN_PS=$(HOLD_MARGIN_SHIFT_PS) \
	    HOLD_INPUT=4_hold_ff HOLD_OUTPUT=4_hold_shift \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/4_hold_shift.log $(BACKEND_SCRIPTS)/hold.tcl
	env $(BACKEND_ENV) HOLD_CORNER=ss HOLD_MODE=func HOLD_SDC=$(BACKEND_FUNC_SDC) HOLD_MARGIN_PS=$(HOLD_MARGIN_SS_PS) \
	    HOLD_INPUT=4_hold_shift HOLD_OUTPUT=4_cts \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/4_hold_ss.log $(BACKEND_SCRIPTS)/hold.tcl

$(BACKEND_OUT)/5_route.odb: $(BACKEND_OUT)/stamps/5_route
	@mkdir -p $(BACKEND_OUT)/logs
	rm -f $@
	env $(BACKEND_ENV) ROUTE_LAYER_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" ROUTE_DRT_ITERATIONS=$(ROUTE_DRT_ITERATIONS) \
	    ROUTE_SETUP_MARGIN_PS=$(ROUTE_SETUP_MARGIN_PS) ROUTE_REPAIR_TNS=$(ROUTE_REPAIR_TNS) \
	    ROUTE_REPAIR_ITERATIONS=$(ROUTE_REPAIR_ITERATIONS) \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_route.log $(BACKEND_SCRIPTS)/route.tcl

# ECO
# Each session repairs at one corner, with the extraction of the routed
# database and every cell but the new and resized ones locked in place:
# setup, slew and hold at SS, hold in shift mode at FF, then hold at FF.
# With ECO_REROUTE = 0, the nets that the repair did not change keep the
# routing stage's wires, clock nets among them, and the changed nets and
# those named by the routing stage's markers are routed around them in a
# session read from DEF (eco_hold_def.py, eco_hold_route.tcl). With
# ECO_REROUTE = 1 or 2 a fourth session, at SS in the functional mode,
# changes no cell and routes the block (eco.tcl, Routing): all of it with 1,
# and with 2 every net but those whose wires eco_keep_wires.py copied from
# the routing stage as FIXED. The same script makes them ROUTED afterwards
# and stops if one differs from the routing stage's wire.
ECO_ENV                  = ROUTE_LAYER_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" ROUTE_DRT_ITERATIONS=$(ROUTE_DRT_ITERATIONS) \
                           ECO_ITERATIONS=$(ECO_ITERATIONS) \
                           ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_KEEP=0
ECO_KEEP_RUN             = openroad -python -no_splash -exit $(BACKEND_SCRIPTS)/eco_keep_wires.py
ECO_HOLD_DIR             = $(BACKEND_OUT)/eco_hold
ECO_HOLD_ENV             = HOLD_LEFS="$(filter %.lef,$(BACKEND_KIT_SOURCES))" HOLD_NETS=$(ECO_HOLD_DIR)/held.txt \
                           HOLD_DRC=$(BACKEND_OUT)/5_eco_drc.rpt
ECO_FILL_CELLS           = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(BACKEND_OUT)/5_eco.odb: $(BACKEND_OUT)/stamps/5_eco
	@mkdir -p $(BACKEND_OUT)/logs
	rm -f $@
	env $(BACKEND_ENV) $(ECO_ENV) ECO_CORNER=ss ECO_MODE=func ECO_SDC=$(BACKEND_FUNC_SDC) ECO_SETUP=1 ECO_REPAIR=1 ECO_ROUTE=0 \
	    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_SS_PS) ECO_INPUT=5_route ECO_OUTPUT=5_eco_ss ECO_SPEF= \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_ss.log $(BACKEND_SCRIPTS)/eco.tcl
	env $(BACKEND_ENV) $(ECO_ENV) ECO_CORNER=ff ECO_MODE=shift ECO_SDC=$(BACKEND_SHIFT_SDC) ECO_SETUP=0 ECO_REPAIR=1 ECO_ROUTE=0 \
	    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_FF_PS) ECO_INPUT=5_eco_ss ECO_OUTPUT=5_eco_shift ECO_SPEF=5_eco_ss.spef \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_shift.log $(BACKEND_SCRIPTS)/eco.tcl
	env $(BACKEND_ENV) $(ECO_ENV) ECO_CORNER=ff ECO_MODE=func ECO_SDC=$(BACKEND_FUNC_SDC) ECO_SETUP=0 ECO_REPAIR=1 ECO_ROUTE=0 \
	    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_FF_PS) ECO_INPUT=5_eco_shift ECO_OUTPUT=5_eco_ff ECO_SPEF=5_eco_ss.spef \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_ff.log $(BACKEND_SCRIPTS)/eco.tcl
ifeq ($(ECO_REROUTE),2)
	rm -rf $(ECO_HOLD_DIR)
	$(ECO_KEEP_RUN) keep $(BACKEND_OUT)/5_route.odb $(BACKEND_OUT)/5_eco_ff.odb $(BACKEND_OUT)/5_route_drc.rpt \
	    $(BACKEND_OUT)/5_eco_kept.odb $(BACKEND_OUT)/5_eco_kept.txt 2>&1 | tee $(BACKEND_OUT)/logs/5_eco_keep.log
	env $(BACKEND_ENV) $(ECO_ENV) ECO_CORNER=ss ECO_MODE=func ECO_SDC=$(BACKEND_FUNC_SDC) ECO_SETUP=0 ECO_REPAIR=0 ECO_ROUTE=1 \
	    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_SS_PS) ECO_INPUT=5_eco_kept ECO_OUTPUT=5_eco_reroute ECO_SPEF=5_eco_ss.spef \
	    ECO_KEEP=1 $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_reroute.log $(BACKEND_SCRIPTS)/eco.tcl
	$(ECO_KEEP_RUN) release $(BACKEND_OUT)/5_eco_reroute.odb $(BACKEND_OUT)/5_route.odb $(BACKEND_OUT)/5_eco_kept.txt \
	    $(BACKEND_OUT)/5_eco_released.odb 2>&1 | tee $(BACKEND_OUT)/logs/5_eco_release.log
	cp $(BACKEND_OUT)/5_eco_reroute_drc.rpt $(BACKEND_OUT)/5_eco_drc.rpt
	cp $(BACKEND_OUT)/5_eco_released.odb $@
else ifeq ($(ECO_REROUTE),1)
	rm -rf $(ECO_HOLD_DIR)
	env $(BACKEND_ENV) $(ECO_ENV) ECO_CORNER=ss ECO_MODE=func ECO_SDC=$(BACKEND_FUNC_SDC) ECO_SETUP=0 ECO_REPAIR=0 ECO_ROUTE=1 \
	    ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_SS_PS) ECO_INPUT=5_eco_ff ECO_OUTPUT=5_eco_reroute ECO_SPEF=5_eco_ss.spef \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_reroute.log $(BACKEND_SCRIPTS)/eco.tcl
	cp $(BACKEND_OUT)/5_eco_reroute_drc.rpt $(BACKEND_OUT)/5_eco_drc.rpt
	cp $(BACKEND_OUT)/5_eco_reroute.odb $@
else
	rm -rf $(ECO_HOLD_DIR) && mkdir -p $(ECO_HOLD_DIR)
	env HOLD_MODE=def HOLD_DB=$(BACKEND_OUT)/5_route.odb HOLD_DEF_OUT=$(ECO_HOLD_DIR)/routed.def \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_def_routed.log $(BACKEND_SCRIPTS)/eco_hold_db.tcl
	env HOLD_MODE=def HOLD_DB=$(BACKEND_OUT)/5_eco_ff.odb HOLD_DEF_OUT=$(ECO_HOLD_DIR)/repaired.def \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_def_repaired.log $(BACKEND_SCRIPTS)/eco_hold_db.tcl
	python3 $(BACKEND_SCRIPTS)/eco_hold_def.py merge $(ECO_HOLD_DIR)/routed.def $(ECO_HOLD_DIR)/repaired.def \
	    $(firstword $(filter %.lef,$(BACKEND_KIT_SOURCES))) $(ECO_HOLD_DIR) $(BACKEND_OUT)/5_route_drc.rpt \
	    > $(BACKEND_OUT)/logs/5_eco_merge.log && cat $(BACKEND_OUT)/logs/5_eco_merge.log
	env $(ECO_HOLD_ENV) HOLD_DEF=$(ECO_HOLD_DIR)/special.def HOLD_OUT=$(ECO_HOLD_DIR)/routed_changed.def \
	    HOLD_THREADS=$(BACKEND_THREADS) HOLD_ITERATIONS=$(ECO_HOLD_ITERATIONS) \
	    HOLD_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" HOLD_FILL="$(ECO_FILL_CELLS)" \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_route.log $(BACKEND_SCRIPTS)/eco_hold_route.tcl
	python3 $(BACKEND_SCRIPTS)/eco_hold_def.py splice $(ECO_HOLD_DIR)/routed_changed.def $(ECO_HOLD_DIR)/merged.def \
	    $(ECO_HOLD_DIR)/held.txt $(ECO_HOLD_DIR)/final.def > $(BACKEND_OUT)/logs/5_eco_splice.log \
	    && cat $(BACKEND_OUT)/logs/5_eco_splice.log
	env $(ECO_HOLD_ENV) HOLD_MODE=db HOLD_FINAL_DEF=$(ECO_HOLD_DIR)/final.def HOLD_DB=$(BACKEND_OUT)/5_eco_held.odb \
	    HOLD_REPORT=$(BACKEND_OUT)/5_eco_route.rpt \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_db.log $(BACKEND_SCRIPTS)/eco_hold_db.tcl
	cp $(BACKEND_OUT)/5_eco_held.odb $@
endif

# Second round of the held route
# The nets that the first round's markers name, on both sides of each
# marker, lose their wires and are routed again around all the others, the
# first round's new wires among them. Without such a marker, or after a full
# reroute, the first round's database stands.
ECO_FIX_DIR              = $(BACKEND_OUT)/eco_fix

$(BACKEND_OUT)/5_eco_fixed.odb: $(BACKEND_OUT)/stamps/5_eco_fix
	@mkdir -p $(BACKEND_OUT)/logs
	rm -f $@ && rm -rf $(ECO_FIX_DIR)
	if [ "$(ECO_REROUTE)" != 0 ] || ! grep -q '^violation type:' $(BACKEND_OUT)/5_eco_drc.rpt; then \
	    cp $(BACKEND_OUT)/5_eco_drc.rpt $(BACKEND_OUT)/5_eco_fixed_drc.rpt; \
	    cp $(BACKEND_OUT)/5_eco.odb $@; \
	    echo "eco-fix: no second round" > $(BACKEND_OUT)/logs/5_eco_fix_merge.log; \
	else \
	    mkdir -p $(ECO_FIX_DIR) && \
	    python3 $(BACKEND_SCRIPTS)/eco_hold_def.py merge $(ECO_HOLD_DIR)/final.def $(ECO_HOLD_DIR)/repaired.def \
	        $(firstword $(filter %.lef,$(BACKEND_KIT_SOURCES))) $(ECO_FIX_DIR) $(BACKEND_OUT)/5_eco_drc.rpt \
	        > $(BACKEND_OUT)/logs/5_eco_fix_merge.log && cat $(BACKEND_OUT)/logs/5_eco_fix_merge.log && \
	    env HOLD_LEFS="$(filter %.lef,$(BACKEND_KIT_SOURCES))" HOLD_NETS=$(ECO_FIX_DIR)/held.txt \
	        HOLD_DRC=$(BACKEND_OUT)/5_eco_fixed_drc.rpt HOLD_DEF=$(ECO_FIX_DIR)/special.def \
	        HOLD_OUT=$(ECO_FIX_DIR)/routed_changed.def HOLD_THREADS=$(BACKEND_THREADS) \
	        HOLD_ITERATIONS=$(ECO_HOLD_ITERATIONS) HOLD_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" \
	        HOLD_FILL="$(ECO_FILL_CELLS)" \
	        $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_fix_route.log $(BACKEND_SCRIPTS)/eco_hold_route.tcl && \
	    python3 $(BACKEND_SCRIPTS)/eco_hold_def.py splice $(ECO_FIX_DIR)/routed_changed.def $(ECO_FIX_DIR)/merged.def \
	        $(ECO_FIX_DIR)/held.txt $(ECO_FIX_DIR)/final.def > $(BACKEND_OUT)/logs/5_eco_fix_splice.log && \
	    env HOLD_LEFS="$(filter %.lef,$(BACKEND_KIT_SOURCES))" HOLD_NETS=$(ECO_FIX_DIR)/held.txt \
	        HOLD_DRC=$(BACKEND_OUT)/5_eco_fixed_drc.rpt HOLD_MODE=db HOLD_FINAL_DEF=$(ECO_FIX_DIR)/final.def \
	        HOLD_DB=$@ HOLD_REPORT=$(BACKEND_OUT)/5_eco_fix_route.rpt \
	        $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_eco_fix_db.log $(BACKEND_SCRIPTS)/eco_hold_db.tcl; \
	fi

# Vt swaps
# Flavour swaps need no new routing. SS swaps for setup, FF for hold, SS
# once more for setup with the hold swaps kept, and a last session makes
# them all in the routed database. All read one extraction (5_vt.spef).
VT_ENV                   = VT_SETUP_MARGIN_PS=$(VT_SETUP_MARGIN_PS) VT_HOLD_MARGIN_PS=$(VT_HOLD_MARGIN_PS) \
                           VT_ITERATIONS=$(VT_ITERATIONS) VT_INPUT=5_eco_fixed VT_SPEF=5_vt

$(BACKEND_OUT)/5_vt.odb: $(BACKEND_OUT)/stamps/5_vt
	@mkdir -p $(BACKEND_OUT)/logs
	rm -f $@ $(BACKEND_OUT)/5_vt.spef $(BACKEND_OUT)/5_vt_ss.tsv $(BACKEND_OUT)/5_vt_ff.tsv $(BACKEND_OUT)/5_vt_ss2.tsv
	env $(BACKEND_ENV) $(VT_ENV) VT_APPLY=0 VT_CORNER=ss VT_SETUP=1 VT_HOLD=0 VT_TABLES= VT_PROTECT= \
	    VT_OUTPUT=5_vt_ss $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_vt_ss.log $(BACKEND_SCRIPTS)/eco_vt.tcl
	env $(BACKEND_ENV) $(VT_ENV) VT_APPLY=0 VT_CORNER=ff VT_SETUP=0 VT_HOLD=1 VT_TABLES=5_vt_ss.tsv \
	    VT_PROTECT=5_vt_ss.tsv VT_OUTPUT=5_vt_ff \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_vt_ff.log $(BACKEND_SCRIPTS)/eco_vt.tcl
	env $(BACKEND_ENV) $(VT_ENV) VT_APPLY=0 VT_CORNER=ss VT_SETUP=1 VT_HOLD=0 VT_TABLES="5_vt_ss.tsv 5_vt_ff.tsv" \
	    VT_PROTECT=5_vt_ff.tsv VT_OUTPUT=5_vt_ss2 \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_vt_ss2.log $(BACKEND_SCRIPTS)/eco_vt.tcl
	env $(BACKEND_ENV) $(VT_ENV) VT_APPLY=1 VT_TABLES="5_vt_ss.tsv 5_vt_ff.tsv 5_vt_ss2.tsv" VT_OUTPUT=5_vt \
	    $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/5_vt.log $(BACKEND_SCRIPTS)/eco_vt.tcl

$(BACKEND_OUT)/6_final.odb: $(BACKEND_OUT)/stamps/6_final
	@mkdir -p $(BACKEND_OUT)/logs
	rm -f $@ $(BACKEND_OUT)/6_final.gds
	env $(BACKEND_ENV) $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/6_final.log $(BACKEND_SCRIPTS)/final.tcl

$(BACKEND_OUT)/6_final.gds: $(BACKEND_OUT)/6_final.odb

# Views
# The Liberty models are written from a copy of the functional SDC without
# set_driving_cell, which would add the port driver to every arc. The SDC of
# each mode is written last, with the port delays resolved on the views'
# SPEF, so that it reads nothing outside the views folder (views_sdc.tcl).
$(VIEWS_OUT)/wcb_TT.lib: $(BACKEND_OUT)/stamps/views
	@mkdir -p $(VIEWS_OUT) $(BACKEND_OUT)/logs
	rm -f $(VIEWS_OUT)/*
	grep -v '^set_driving_cell' $(BACKEND_FUNC_SDC) > $(BACKEND_OUT)/views_func.sdc
	cp $(BACKEND_OUT)/6_final.gds $(VIEWS_OUT)/wcb.gds
	for corner in SS FF TT; do \
	    env $(BACKEND_ENV) VIEWS_OUT=$(VIEWS_OUT) VIEW_CORNER=$$corner VIEW_SDC=$(BACKEND_OUT)/views_func.sdc \
	        VIEW_ABSTRACT=$$([ $$corner = TT ] && echo 1 || echo 0) \
	        $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/views_$$corner.log $(BACKEND_SCRIPTS)/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	    env $(BACKEND_ENV) VIEWS_OUT=$(VIEWS_OUT) VIEW_MODE=$$mode VIEW_SDC_IN=$$([ $$mode = func ] && echo $(BACKEND_FUNC_SDC) || echo $(BACKEND_SHIFT_SDC)) \
	        VIEW_SDC_OUT=$(VIEWS_OUT)/wcb_$$mode.sdc \
	        $(BACKEND_RUN) -log $(BACKEND_OUT)/logs/views_sdc_$$mode.log $(BACKEND_SCRIPTS)/views_sdc.tcl || exit 1; \
	done
