# ----------------------------------------------------------------------------
# flow.mk    Synthesis, floorplan and placement of wcb
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
FLOW_OUT              := build/flow
FLOW_SCRIPTS          := flow/scripts
FLOW_PLATFORM          = $(FLOW_HOME)/platforms/asap7
FLOW_THREADS          := 8
FLOW_SDC              ?= flow/constraints/wcb_func.sdc

SYNTH_RTL             := $(sort $(wildcard rtl/*.sv))
SYNTH_ABC_DELAY_PS    := 800

FLOORPLAN_UTILISATION := 0.52
FLOORPLAN_TAP_SHARE   := 0.0109
FLOORPLAN_ASPECT      := 1.5
FLOORPLAN_MARGIN      := 2.16
FLOORPLAN_CORE_WIDTH  := 121.392
FLOORPLAN_CORE_HEIGHT := 181.440
FLOORPLAN_HALO        := 1.08
FLOORPLAN_CHANNEL     := 9.936

PLACE_DENSITY         := 0.60

ROUTE_MIN_LAYER       := M2
ROUTE_MAX_LAYER       := M7
ROUTE_MIN_CLOCK_LAYER := M4

SYNTH_SETTINGS        = abc_delay=$(SYNTH_ABC_DELAY_PS)
FLOORPLAN_SETTINGS    = utilisation=$(FLOORPLAN_UTILISATION) tap_share=$(FLOORPLAN_TAP_SHARE) aspect=$(FLOORPLAN_ASPECT) \
                        core=$(FLOORPLAN_CORE_WIDTH)x$(FLOORPLAN_CORE_HEIGHT) margin=$(FLOORPLAN_MARGIN) halo=$(FLOORPLAN_HALO) \
                        channel=$(FLOORPLAN_CHANNEL)
PLACE_SETTINGS        = density=$(PLACE_DENSITY) threads=$(FLOW_THREADS) \
                        layers=$(ROUTE_MIN_LAYER)-$(ROUTE_MAX_LAYER) clock=$(ROUTE_MIN_CLOCK_LAYER)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FLOW_PACKED_LIBS       = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                           $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
FLOW_LIBS              = $(patsubst $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz,$(FLOW_OUT)/lib/%.lib,$(FLOW_PACKED_LIBS))
FLOW_VIEWS             = $(FLOW_PACKED_LIBS) \
                         $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib) \
                         $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
                         $(wildcard $(FLOW_PLATFORM)/lef/asap7_tech_1x_*.lef) \
                         $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*L_1x_*.lef) \
                         $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_*.lef) \
                         $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef

SYNTH_INPUTS           = $(SYNTH_RTL) $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/platform.tcl $(FLOW_VIEWS)
FLOORPLAN_INPUTS       = $(FLOW_OUT)/1_synth/wcb.v $(FLOW_SCRIPTS)/floorplan.tcl \
                         $(FLOW_SCRIPTS)/power_grid.tcl $(FLOW_SCRIPTS)/platform.tcl $(FLOW_VIEWS) \
                         $(FLOW_PLATFORM)/openRoad/make_tracks.tcl
PLACE_INPUTS           = $(FLOW_OUT)/2_floorplan.odb $(FLOW_SCRIPTS)/place.tcl \
                         $(FLOW_SCRIPTS)/platform.tcl $(FLOW_SDC) $(FLOW_VIEWS) \
                         $(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/fastroute.tcl

FLOW_ENV               = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(FLOW_OUT) TMPDIR=/tmp
OPENROAD_RUN           = openroad -threads $(FLOW_THREADS) -no_init -exit

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# Each stamp holds the hashes of a stage's inputs, its settings and the tool
# version. It is rewritten only when that text changes, so a fresh checkout
# with new file dates reruns nothing.
define flow_stamp
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(@D)
	@part=$@.$$$$.new; { sha256sum $(1) && echo "$(2)" && $(3); } > $$part; \
	if cmp -s $$part $@; then rm $$part; else mv $$part $@; echo "$@ changed"; fi
endef

.PHONY: synth floorplan place check-floorplan flow-stamp-force

flow-stamp-force:

$(FLOW_OUT)/stamps/1_synth: $(FLOW_LIBS) flow-stamp-force
	$(call flow_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),yosys -V)

$(FLOW_OUT)/stamps/2_floorplan: $(FLOW_OUT)/1_synth/wcb.v flow-stamp-force
	$(call flow_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),openroad -version)

$(FLOW_OUT)/stamps/3_place: $(FLOW_OUT)/2_floorplan.odb flow-stamp-force
	$(call flow_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS),openroad -version)

# ----------------------------------------------------------------------------
# Liberty copies
# ----------------------------------------------------------------------------
$(FLOW_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(FLOW_OUT)/1_synth/wcb.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/1_synth/wcb.v: $(FLOW_OUT)/stamps/1_synth
	@mkdir -p $(@D) $(FLOW_OUT)/logs
	rm -f $@
	env $(FLOW_ENV) SYNTH_ABC_DELAY_PS=$(SYNTH_ABC_DELAY_PS) SYNTH_RTL="$(SYNTH_RTL)" \
	    yosys -q -l $(FLOW_OUT)/logs/1_synth.log -c $(FLOW_SCRIPTS)/synth.tcl

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/2_floorplan
	@mkdir -p $(FLOW_OUT)/logs
	rm -f $@
	env $(FLOW_ENV) FLOORPLAN_UTILISATION=$(FLOORPLAN_UTILISATION) FLOORPLAN_TAP_SHARE=$(FLOORPLAN_TAP_SHARE) \
	    FLOORPLAN_ASPECT=$(FLOORPLAN_ASPECT) FLOORPLAN_MARGIN=$(FLOORPLAN_MARGIN) \
	    FLOORPLAN_CORE_WIDTH=$(FLOORPLAN_CORE_WIDTH) FLOORPLAN_CORE_HEIGHT=$(FLOORPLAN_CORE_HEIGHT) \
	    FLOORPLAN_HALO=$(FLOORPLAN_HALO) FLOORPLAN_CHANNEL=$(FLOORPLAN_CHANNEL) \
	    $(OPENROAD_RUN) -log $(FLOW_OUT)/logs/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/stamps/3_place
	@mkdir -p $(FLOW_OUT)/logs
	rm -f $@ $(FLOW_OUT)/3_place.def
	env $(FLOW_ENV) FLOW_SDC=$(FLOW_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	    MIN_ROUTING_LAYER=$(ROUTE_MIN_LAYER) MAX_ROUTING_LAYER=$(ROUTE_MAX_LAYER) \
	    MIN_CLK_ROUTING_LAYER=$(ROUTE_MIN_CLOCK_LAYER) \
	    $(OPENROAD_RUN) -log $(FLOW_OUT)/logs/3_place.log $(FLOW_SCRIPTS)/place.tcl

check-floorplan: $(FLOW_OUT)/3_place.odb
	env $(FLOW_ENV) openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_OUT)/3_place.odb
