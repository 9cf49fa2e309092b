# ============================================================================
# Makefile : synthesis, layout, checks and hand-off of mdet
# ============================================================================

BLOCK     := mdet
LANES     ?= 2
BUILD     := build/$(BLOCK)
SCRATCH   := build/flow
RTL       := $(sort $(wildcard rtl/*.v))
SDC       := constraints/mdet_func.sdc constraints/mdet_shift.sdc constraints/mdet_shared.sdc
SETTINGS  := flow/$(BLOCK)/settings.tcl
FLOW_LIB  := flow/setup.tcl flow/queries.tcl $(SETTINGS)
STAMP     := scripts/input_hash.sh

include tools/tools.mk

.DEFAULT_GOAL := all

.PHONY: all synth floorplan scan pdn place ci-flow equivalence check-floorplan check-floorplan-fault \
        signoff-early cts route gds handoff signoff clean FORCE

.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) tools/synth.tcl $(SDC) LANES=$(LANES)

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth.stamp
	@rm -rf $(BUILD)/synth
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(LANES),$(RTL))
	@tclsh scripts/vt_share.tcl $@ > $(BUILD)/synth/vt_share.rpt \
	    || { cat $(BUILD)/synth/vt_share.rpt; rm -f $@; exit 1; }

synth: $(BUILD)/synth/$(BLOCK).v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(BUILD)/floorplan.stamp: $(BUILD)/synth/$(BLOCK).v FORCE
	@$(STAMP) $@ $(BUILD)/synth/$(BLOCK).v flow/floorplan.tcl $(FLOW_LIB) $(SDC)

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call layout,$(BUILD),flow/floorplan.tcl,$(BUILD)/1_floorplan.log,NETLIST=$(BUILD)/synth/$(BLOCK).v)

$(BUILD)/scan.stamp: $(BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_LIB)

$(BUILD)/2_scan.odb: $(BUILD)/scan.stamp
	$(call layout,$(BUILD),flow/scan_swap.tcl,$(BUILD)/2_scan.log)

$(BUILD)/pdn.stamp: $(BUILD)/2_scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_LIB)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(call layout,$(BUILD),flow/pdn.tcl,$(BUILD)/3_pdn.log)

$(BUILD)/place.stamp: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	$(call layout,$(BUILD),flow/place.tcl,$(BUILD)/4_place.log)
	$(call layout,$(BUILD),flow/report_timing.tcl,$(BUILD)/4_place_report.log,STAGE=4_place)
	@tclsh scripts/vt_share.tcl $(BUILD)/4_place.def > $(BUILD)/reports/4_place_vt_share.rpt \
	    || { cat $(BUILD)/reports/4_place_vt_share.rpt; exit 1; }
	$(call picture,$(BUILD)/4_place.def,$(CURDIR)/$(BUILD)/4_place.png)

$(BUILD)/cts.stamp: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_place.odb flow/cts.tcl flow/scan_stitch.tcl flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(call layout,$(BUILD),flow/cts.tcl,$(BUILD)/5_cts.log)
	$(call layout,$(BUILD),flow/report_timing.tcl,$(BUILD)/5_cts_report.log,STAGE=5_cts)

floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/4_place.odb
	$(call check_floorplan,$(BUILD)/4_place.def,$(SETTINGS))

# The check must refuse a layout whose SRAM is turned the wrong way, and
# targets that the layout does not meet.
check-floorplan-fault: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/fault
	@sed '0,/ fakeram7_64x256 + \([A-Z]*\) ( \([0-9]*\) \([0-9]*\) ) FN ;/s// fakeram7_64x256 + \1 ( \2 \3 ) N ;/' \
	    $(BUILD)/4_place.def > $(BUILD)/fault/turned.def
	@! $(call check_floorplan,$(BUILD)/fault/turned.def,$(SETTINGS)) > $(BUILD)/fault/turned.log 2>&1
	@grep -q '^FAIL lane 0 SRAM orientations' $(BUILD)/fault/turned.log
	@! $(call check_floorplan,$(BUILD)/4_place.def,tests/cases/floorplan_fault_settings.tcl) > $(BUILD)/fault/settings.log 2>&1
	@grep -q '^FAIL core .* height over width' $(BUILD)/fault/settings.log
	@grep -q '^FAIL utilization' $(BUILD)/fault/settings.log
	@grep -q '^FAIL .* pins on the west edge' $(BUILD)/fault/settings.log
	@grep -q '^FAIL chain 4 starts' $(BUILD)/fault/settings.log
	@echo "PASS floorplan check refuses a turned SRAM and four broken targets"

equivalence: $(BUILD)/4_place.odb
	$(call equivalence,$(BUILD)/equivalence,4_place,$(BUILD)/synth)

signoff-early: $(BUILD)/4_place.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/4_place.def --out build/signoff-early

ci-flow: place equivalence signoff-early check-floorplan check-floorplan-fault

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

route gds handoff signoff:
	@echo "$@: this stage of the flow is not written yet"; exit 1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD) $(SCRATCH)/ci

FORCE:
