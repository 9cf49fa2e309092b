# ============================================================================
# Makefile : synthesis, layout, checks and hand-off of mdet and mdet3
# ============================================================================
# BLOCK names the level: mdet (release 1.0, the default) or mdet3, the
# three-lane derivative. flow/BLOCK/level.mk gives its lanes, scan chains,
# defines, design file and constraints.

BLOCK     ?= mdet
include flow/$(BLOCK)/level.mk
BUILD     := build/$(BLOCK)
SCRATCH   := build/flow
RTL       := $(sort $(wildcard rtl/*.v))
SETTINGS  := flow/$(BLOCK)/settings.tcl
FLOW_LIB  := flow/setup.tcl flow/queries.tcl $(SETTINGS_BASE) $(SETTINGS)
STAMP     := scripts/input_hash.sh

include tools/tools.mk

.DEFAULT_GOAL := all

.PHONY: all synth floorplan scan pdn place ci-flow equivalence check-floorplan check-floorplan-fault \
        check-final equivalence-final signoff-early cts route gds handoff pictures signoff release \
        check-release-views check-release-views-fault check-residual check-residual-fault check-residual-proof check-residual-proof-fault unit clean FORCE

.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) tools/synth.tcl $(SDC) LANES=$(LANES) $(DEFINES)

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth.stamp
	@rm -rf $(BUILD)/synth
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(LANES),$(RTL),$(DEFINES))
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
	@$(STAMP) $@ $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_LIB) $(SDC)

$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	$(call layout,$(BUILD),flow/place.tcl,$(BUILD)/4_place.log)

$(BUILD)/cts.stamp: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_place.odb flow/cts.tcl flow/scan_stitch.tcl $(FLOW_LIB) $(SDC)

$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(call layout,$(BUILD),flow/cts.tcl,$(BUILD)/5_cts.log)

$(BUILD)/route.stamp: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_cts.odb flow/route.tcl $(FLOW_LIB) $(SDC)

$(BUILD)/6_route.odb: $(BUILD)/route.stamp
	$(call layout,$(BUILD),flow/route.tcl,$(BUILD)/6_route.log)

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

REPORT := flow/report_timing.tcl

# Each report follows a stamp of its stage's database and scripts.
$(BUILD)/reports/%.stamp: $(BUILD)/%.odb FORCE
	@$(STAMP) $@ $(BUILD)/$*.odb $(REPORT) scripts/vt_share.tcl scripts/picture.tcl

$(BUILD)/reports/4_place_summary.rpt: $(BUILD)/reports/4_place.stamp
	$(call layout,$(BUILD),$(REPORT),$(BUILD)/4_place_report.log,STAGE=4_place)
	@tclsh scripts/vt_share.tcl $(BUILD)/4_place.def > $(BUILD)/reports/4_place_vt_share.rpt \
	    || { cat $(BUILD)/reports/4_place_vt_share.rpt; rm -f $@; exit 1; }
	$(call picture,$(BUILD)/4_place.def,$(CURDIR)/$(BUILD)/4_place.png,0.1)

$(BUILD)/reports/5_cts_summary.rpt: $(BUILD)/reports/5_cts.stamp
	$(call layout,$(BUILD),$(REPORT),$(BUILD)/5_cts_report.log,STAGE=5_cts)

$(BUILD)/reports/6_route_summary.rpt: $(BUILD)/reports/6_route.stamp
	$(call layout,$(BUILD),$(REPORT),$(BUILD)/6_route_report.log,STAGE=6_route SPEF=$(BUILD)/6_route.spef)
	@tclsh scripts/vt_share.tcl $(BUILD)/6_route.def > $(BUILD)/reports/6_route_vt_share.rpt \
	    || { cat $(BUILD)/reports/6_route_vt_share.rpt; rm -f $@; exit 1; }
	$(call picture,$(BUILD)/6_route.def,$(CURDIR)/$(BUILD)/6_route.png,0.1)

# ----------------------------------------------------------------------------
# Final layout, GDS and hand-off views
# ----------------------------------------------------------------------------

FINAL        := 6_route
FINAL_DIR    := $(BUILD)/final
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
KIT_LEFS     := asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef
KIT_GDS      := asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds
MACROS       := fakeram7_64x256
VIEWS        := $(BLOCK).gds $(BLOCK).lef $(BLOCK).v $(BLOCK)_func.sdc $(BLOCK)_shift.sdc \
                $(BLOCK)_SS.lib $(BLOCK)_FF.lib $(BLOCK)_rcmax.spef $(BLOCK)_rcmin.spef \
                $(if $(filter shift,$(MODEL_MODES)),$(BLOCK)_shift_SS.lib $(BLOCK)_shift_FF.lib)

# The final DEF and the GDS follow the content of the routed DEF and of the
# stream script, not their dates, so that a new checkout streams nothing.
$(BUILD)/gds.stamp: $(BUILD)/$(FINAL).odb FORCE
	@$(STAMP) $@ $(BUILD)/$(FINAL).def flow/stream_gds.py

$(FINAL_DIR)/$(BLOCK).def: $(BUILD)/gds.stamp
	@mkdir -p $(FINAL_DIR)
	cp $(BUILD)/$(FINAL).def $@

$(FINAL_DIR)/$(BLOCK).gds: $(FINAL_DIR)/$(BLOCK).def
	$(call stream,$<,$@,$(KIT_LEFS),$(KIT_GDS),$(MACROS))

# Date of the source for the views' headers: the last commit's, or the
# settings file's outside a checkout.
SOURCE_DATE := $(shell git log -1 --format=%cd --date=format:'%H:%M:%S %A %B %d, %Y' 2>/dev/null \
                  || date -r $(SETTINGS) '+%H:%M:%S %A %B %d, %Y')

$(BUILD)/handoff.stamp: $(FINAL_DIR)/$(BLOCK).gds FORCE
	@$(STAMP) $@ $(FINAL_DIR)/$(BLOCK).gds $(FINAL_DIR)/$(BLOCK).def $(BUILD)/$(FINAL).odb \
	    flow/handoff.tcl flow/handoff_parasitics.tcl $(FLOW_LIB) $(SDC)

# The parasitics come first, since the models read them, and the checksum
# list last, over every view.
$(HANDOFF)/SHA256SUMS: $(BUILD)/handoff.stamp
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@env BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) SOURCE_DATE="$(SOURCE_DATE)" $(VIEWER) flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	$(call layout,$(BUILD),flow/handoff.tcl,$(HANDOFF_WORK)/layout.log,STAGE=$(FINAL) VIEW=layout)
	$(call layout,$(BUILD),flow/handoff.tcl,$(HANDOFF_WORK)/shift.log,STAGE=$(FINAL) VIEW=shift)
	$(call layout,$(BUILD),flow/handoff.tcl,$(HANDOFF_WORK)/slow.log,STAGE=$(FINAL) VIEW=slow)
	$(call layout,$(BUILD),flow/handoff.tcl,$(HANDOFF_WORK)/fast.log,STAGE=$(FINAL) VIEW=fast)
ifneq ($(filter shift,$(MODEL_MODES)),)
	$(call layout,$(BUILD),flow/handoff.tcl,$(HANDOFF_WORK)/shift_slow.log,STAGE=$(FINAL) VIEW=slow MODE=shift)
	$(call layout,$(BUILD),flow/handoff.tcl,$(HANDOFF_WORK)/shift_fast.log,STAGE=$(FINAL) VIEW=fast MODE=shift)
endif
	cp $(FINAL_DIR)/$(BLOCK).gds $(HANDOFF)/$(BLOCK).gds
	cd $(HANDOFF) && sha256sum $(VIEWS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The pictures in doc/images are generated from the final and placed DEFs,
# and are committed so that the README shows the current layout.
IMAGES := doc/images

# Each picture follows a stamp of its DEF and script, kept in the build.
$(BUILD)/pictures/layout.stamp: $(FINAL_DIR)/$(BLOCK).def FORCE
	@$(STAMP) $@ $(FINAL_DIR)/$(BLOCK).def scripts/picture.tcl

$(BUILD)/pictures/placement.stamp: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_place.def scripts/unit_picture.py

$(IMAGES)/$(BLOCK)_layout.png: $(BUILD)/pictures/layout.stamp
	$(call picture,$(FINAL_DIR)/$(BLOCK).def,$(CURDIR)/$@,0.21)

$(IMAGES)/$(BLOCK)_placement.png: $(BUILD)/pictures/placement.stamp
	$(call unit_picture,$(BUILD)/4_place.def,$@,0.21,3.0,$(KIT_LEFS))

$(IMAGES)/$(BLOCK)_placement_small.png: $(BUILD)/pictures/placement.stamp
	$(call unit_picture,$(BUILD)/4_place.def,$@,0.45,5.0,$(KIT_LEFS))

floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/reports/4_place_summary.rpt
cts: $(BUILD)/reports/5_cts_summary.rpt
route: $(BUILD)/reports/6_route_summary.rpt
gds: $(FINAL_DIR)/$(BLOCK).gds
handoff: $(HANDOFF)/SHA256SUMS
pictures: $(IMAGES)/$(BLOCK)_layout.png $(IMAGES)/$(BLOCK)_placement.png $(IMAGES)/$(BLOCK)_placement_small.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/4_place.odb
	$(call check_floorplan,$(BUILD)/4_place.def,$(SETTINGS))

check-final: $(FINAL_DIR)/$(BLOCK).def check-lef
	$(call check_floorplan,$(FINAL_DIR)/$(BLOCK).def,$(SETTINGS))

# The check must refuse a layout whose SRAM is turned the wrong way, one
# whose first SRAM pair is raised off the south edge by 10.8 um, and targets
# that the layout does not meet.
check-floorplan-fault: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/fault
	@sed '0,/ fakeram7_64x256 + \([A-Z]*\) ( \([0-9]*\) \([0-9]*\) ) FN ;/s// fakeram7_64x256 + \1 ( \2 \3 ) N ;/' \
	    $(BUILD)/4_place.def > $(BUILD)/fault/turned.def
	@! $(call check_floorplan,$(BUILD)/fault/turned.def,$(SETTINGS)) > $(BUILD)/fault/turned.log 2>&1
	@grep -q '^FAIL lane 0 SRAM orientations' $(BUILD)/fault/turned.log
	@awk '$$3 == "fakeram7_64x256" && index($$2, "g_lane\\[0\\]") == 1 {$$8 += 10800} {print}' \
	    $(BUILD)/4_place.def > $(BUILD)/fault/raised.def
	@! $(call check_floorplan,$(BUILD)/fault/raised.def,$(SETTINGS)) > $(BUILD)/fault/raised.log 2>&1
	@grep -q '^FAIL lane 0 SRAM pair on the south edge' $(BUILD)/fault/raised.log
	@! $(call check_floorplan,$(BUILD)/4_place.def,tests/cases/floorplan_fault_settings.tcl) > $(BUILD)/fault/settings.log 2>&1
	@grep -q '^FAIL core .* height over width' $(BUILD)/fault/settings.log
	@grep -q '^FAIL utilization' $(BUILD)/fault/settings.log
	@grep -q '^FAIL .* pins on the west edge' $(BUILD)/fault/settings.log
	@grep -q '^FAIL .* chains in the settings, $(CHAINS) in the level' $(BUILD)/fault/settings.log
	@grep -q '^FAIL chain $(CHAINS) starts' $(BUILD)/fault/settings.log
	@echo "PASS floorplan check refuses a turned SRAM, a raised SRAM pair and five broken targets"

equivalence: $(BUILD)/4_place.odb
	$(call equivalence,$(BUILD)/equivalence,4_place,$(BUILD)/synth)

equivalence-final: $(BUILD)/$(FINAL).odb
	$(call equivalence,$(BUILD)/equivalence_final,$(FINAL),$(BUILD)/synth)

signoff-early: $(BUILD)/4_place.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/4_place.def --out build/signoff/early-$(BLOCK)

ci-flow: place equivalence signoff-early check-floorplan check-floorplan-fault

# The same property proved on one lane by k-induction (depth 3), with the
# bank permutation as its helper invariant. The fault run drops the helper
# and must find a read in a write cycle on the lane that pops the set it
# loads.
FORMAL := build/formal

check-residual-proof:
	@rm -rf $(FORMAL)/proof && mkdir -p $(FORMAL)
	@cd tests/formal && sby -f -d $(abspath $(FORMAL))/proof lane_residual.sby proof > $(abspath $(FORMAL))/proof.log 2>&1 \
	    || { tail -20 $(FORMAL)/proof.log; echo "FAIL residual proof"; exit 1; }
	@grep -q 'successful proof by k-induction' $(FORMAL)/proof.log
	@echo "PASS residual property and bank permutation proved on one lane by k-induction"

check-residual-proof-fault:
	@rm -rf $(FORMAL)/fault && mkdir -p $(FORMAL)/fault
	@cp rtl/mdet_lane.v $(FORMAL)/fault/
	@sed -n '/^---/,$$p' tests/faults/residual_read_in_write.patch | patch -s -p2 -d $(FORMAL)/fault
	@! cmp -s rtl/mdet_lane.v $(FORMAL)/fault/mdet_lane.v
	@cd tests/formal && ! sby -f -d $(abspath $(FORMAL))/fault/run lane_residual.sby fault > $(abspath $(FORMAL))/fault.log 2>&1
	@grep -q 'failed assertion .*u_residual_check.residual_read_in_write' $(FORMAL)/fault.log
	@echo "PASS residual proof refuses a lane that pops the set it loads"

# Gated register properties: no register behind a clock gate is read in the
# cycle that writes it. The checks (residual, vector, R column and pop queue
# in tests/unit/) are bound into every run of the level's top bench. Each
# fault lets one kind of read into the write cycle, and its check must
# refuse it.
GATES        := build/gates/$(BLOCK)
GATES_FORMAL := build/gates/formal

.PHONY: check-gated-reads check-gated-reads-fault check-gated-reads-proof check-gated-reads-proof-fault

check-gated-reads:
	@env VERILATE="$(VERILATE)" scripts/check_gated_reads.sh $(DESIGN) $(GATES)/top

# $(call gated_fault,NAME)
gated_fault = rm -rf $(GATES)/fault/$(1) && mkdir -p $(GATES)/fault/$(1) && cp -r rtl $(GATES)/fault/$(1)/rtl \
              && patch -s -p1 -d $(GATES)/fault/$(1) < tests/faults/$(1)_read_in_write.patch \
              && ! env VERILATE="$(VERILATE)" scripts/check_gated_reads.sh $(DESIGN) $(GATES)/fault/$(1)/work $(GATES)/fault/$(1)/rtl > $(GATES)/fault/$(1).log 2>&1

# The residual property is one of the four, and its targets run the same
# bench.
check-residual: check-gated-reads

check-residual-fault:
	@$(call gated_fault,residual)
	@grep -q '^RESIDUAL CHECK FAIL .* popped at level [1-7] in a cycle that writes its residual' $(GATES)/fault/residual/work/*.log
	@grep -q '^GATED RESIDUAL FAIL' $(GATES)/fault/residual.log
	@echo "PASS residual check refuses a lane that pops the set it loads"

check-gated-reads-fault: check-residual-fault
	@$(call gated_fault,vector)
	@grep -q '^VECTOR CHECK FAIL .* vector read in its load cycle' $(GATES)/fault/vector/work/*.log
	@grep -q '^GATED VECTOR FAIL' $(GATES)/fault/vector.log
	@echo "PASS vector check refuses a slot that reads free while its vector waits"
	@$(call gated_fault,column)
	@grep -q '^COLUMN CHECK FAIL .* R column read in its write cycle' $(GATES)/fault/column/work/*.log
	@grep -q '^GATED COLUMN FAIL' $(GATES)/fault/column.log
	@echo "PASS R column check refuses a column loaded at the other slot's turn start"
	@$(call gated_fault,queue)
	@grep -q '^QUEUE CHECK FAIL .* read in its write cycle' $(GATES)/fault/queue/work/*.log
	@grep -q '^GATED QUEUE FAIL' $(GATES)/fault/queue.log
	@echo "PASS pop queue check refuses a parent read in the cycle that queues it"

# The vector, R column and pop queue properties proved on one lane by PDR,
# with every gated register free. The vector proof assumes that a load goes
# to a slot that reads free, and the dispatch proofs give that at both lane
# counts, with the lane's lemma that a free slot stays free until loaded.
# The fault runs use the same faults, and one unpacker fault.
GATED_PROOFS := vector column queue dispatch dispatch_lanes2

check-gated-reads-proof:
	@rm -rf $(GATES_FORMAL)/proof && mkdir -p $(GATES_FORMAL)/proof
	@for task in $(GATED_PROOFS); do \
	    (cd tests/formal && sby -f -d $(abspath $(GATES_FORMAL))/proof/$$task lane_gates.sby $$task > $(abspath $(GATES_FORMAL))/proof/$$task.log 2>&1) \
	        || { tail -20 $(GATES_FORMAL)/proof/$$task.log; echo "FAIL $$task proof"; exit 1; }; \
	    grep -q 'summary: engine_0 (abc pdr) returned PASS' $(GATES_FORMAL)/proof/$$task.log || exit 1; \
	    grep -q 'DONE (PASS, rc=0)' $(GATES_FORMAL)/proof/$$task.log || exit 1; \
	    echo "PASS $$task proved by PDR"; \
	done

# $(call gated_proof_fault,TASK,FILE,PATCH)
gated_proof_fault = rm -rf $(GATES_FORMAL)/fault/$(1) && mkdir -p $(GATES_FORMAL)/fault/$(1) && cp rtl/$(2) $(GATES_FORMAL)/fault/$(1)/ \
                    && sed -n '/^---/,$$p' tests/faults/$(3) | patch -s -p2 -d $(GATES_FORMAL)/fault/$(1) \
                    && ! cmp -s rtl/$(2) $(GATES_FORMAL)/fault/$(1)/$(2) \
                    && cd tests/formal && ! sby -f -d $(abspath $(GATES_FORMAL))/fault/$(1)/run lane_gates.sby $(1)_fault > $(abspath $(GATES_FORMAL))/fault/$(1).log 2>&1

check-gated-reads-proof-fault:
	@$(call gated_proof_fault,vector,mdet_lane.v,vector_read_in_write.patch)
	@grep -q 'failed assertion .*u_vector_check.vector_read_in_write' $(GATES_FORMAL)/fault/vector.log
	@echo "PASS vector proof refuses a slot that reads free while its vector waits"
	@cd tests/formal && ! sby -f -d $(abspath $(GATES_FORMAL))/fault/lemma lane_gates.sby lemma_fault > $(abspath $(GATES_FORMAL))/fault/lemma.log 2>&1
	@grep -q 'failed assertion .*free_slot_stays_free' $(GATES_FORMAL)/fault/lemma.log
	@echo "PASS free slot lemma refuses a slot that reads free while its vector waits"
	@$(call gated_proof_fault,column,mdet_lane.v,column_read_in_write.patch)
	@grep -q 'failed assertion .*u_column_check.column_read_in_write' $(GATES_FORMAL)/fault/column.log
	@echo "PASS R column proof refuses a column loaded at the other slot's turn start"
	@$(call gated_proof_fault,queue,mdet_resid.v,queue_read_in_write.patch)
	@grep -q 'failed assertion .*u_queue_check.queue_read_in_write' $(GATES_FORMAL)/fault/queue.log
	@echo "PASS pop queue proof refuses a parent read in the cycle that queues it"
	@$(call gated_proof_fault,dispatch,mdet_unpack.v,dispatch_wrong_side.patch)
	@grep -q 'failed assertion .*load_into_free_slot' $(GATES_FORMAL)/fault/dispatch.log
	@echo "PASS dispatch proof refuses an unpacker that loads the other side of a free slot"

# Unit benches of the lane and the enumerator, with the residual check's
# own fault
unit:
	$(MAKE) -C tests/unit sorter enum enum-fault lane BUILD=$(abspath build/lane)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage from a clean checkout, the whole sign-off and the own checks;
# the target fails if either fails.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= build/signoff/$(BLOCK)

signoff:
	$(MAKE) gds handoff pictures
	@signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks PARASITICS=$(SIGNOFF_OUT)/parasitics; own=$$?; \
	test $$status -eq 0 && test $$own -eq 0

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

RELEASE := build/signoff/release

# make signoff with the release bars, then the hand-off checks with their
# faults; the target fails if any fails, and ends by checking the views
# against their checksum list and against the level's last release, whose
# section of the release record BASE_RELEASE names.
release:
	@failed=""; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=$(RELEASE) || failed="$$failed signoff"; \
	for check in check-model check-final check-sdc handoff-faults; do \
	    $(MAKE) --no-print-directory $$check PARASITICS=$(RELEASE)/parasitics || failed="$$failed $$check"; \
	done; \
	(cd $(HANDOFF) && sha256sum --check --quiet SHA256SUMS) || failed="$$failed checksums"; \
	cat $(HANDOFF)/SHA256SUMS; \
	python3 scripts/check_release_views.py --section $(BASE_RELEASE) $(RELEASE_RECORD) $(HANDOFF) \
	    || failed="$$failed base-views"; \
	if test -n "$$failed"; then echo "RELEASE FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE PASS $(HANDOFF)"

# ----------------------------------------------------------------------------
# Release 1.0's views
# ----------------------------------------------------------------------------

# mdet's views are rebuilt as far as their inputs have changed, and each must
# equal its checksum in the release record; the SPEF is compared without its
# date line, which follows the commit.
RELEASE_RECORD := runs/release.rst
RELEASE_VIEWS  := build/mdet/handoff

check-release-views:
	$(MAKE) --no-print-directory BLOCK=mdet handoff
	@python3 scripts/check_release_views.py --section 2 $(RELEASE_RECORD) $(RELEASE_VIEWS)

# One changed line in a copy of the abstract must be refused.
check-release-views-fault:
	@rm -rf build/fault/release_views && mkdir -p build/fault/release_views
	@cp $(RELEASE_VIEWS)/* build/fault/release_views/
	@sed -i '0,/^ *SIZE /s/^\( *SIZE \)/\1 /' build/fault/release_views/mdet.lef
	@! cmp -s $(RELEASE_VIEWS)/mdet.lef build/fault/release_views/mdet.lef
	@! python3 scripts/check_release_views.py --section 2 $(RELEASE_RECORD) build/fault/release_views > build/fault/release_views.log 2>&1
	@grep -q '^FAIL mdet.lef' build/fault/release_views.log
	@echo "PASS release view check refuses a changed abstract"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD) $(SCRATCH)/ci

FORCE:

# ============================================================================
# Own sign-off checks
# ============================================================================

CHECKS      := build/checks/$(BLOCK)
FINAL_DEF   := $(BUILD)/final/$(BLOCK).def
SWAP_DEF    := $(BUILD)/2_scan.def
PLACED_DEF  := $(BUILD)/4_place.def
PLAIN_DEF   := $(BUILD)/1_floorplan.def
NETLIST     := $(CHECKS)/final.v
PARASITICS  ?= build/signoff/$(BLOCK)/parasitics
OWN_CHECKS  := check-scan-shift check-reset-xprop check-reset-xprop-netlist check-sorter-loop \
               check-vt-share check-utilization check-clock-tree check-clock-slew

.PHONY: own-checks own-checks-faults $(OWN_CHECKS) $(addsuffix -fault,$(OWN_CHECKS))

# Check verdict
# $(call verdict,NAME,COMMAND): the command passes and prints its own PASS line
verdict = mkdir -p $(CHECKS); $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
          grep '^CHECK ' $(CHECKS)/$(1).log || echo "CHECK $(1) FAIL no verdict in $(CHECKS)/$(1).log"; \
          test $$status -eq 0 && grep -q '^CHECK $(1) PASS' $(CHECKS)/$(1).log

# Fault verdict
# $(call refused,NAME,COMMAND,TEXT[,LOG]): the command fails with its FAIL line and TEXT
refused = mkdir -p $(CHECKS)/fault; log=$(CHECKS)/fault/$(or $(4),$(1)).log; $(2) > $$log 2>&1; status=$$?; \
          if test $$status -ne 0 && grep -q '^CHECK $(1) FAIL' $$log && grep -q '$(3)' $$log; then \
              echo "PASS $(1) check refuses the fault: $(3)"; \
          else \
              echo "FAIL $(1) check missed the fault ($$log)"; exit 1; \
          fi

# Timing sessions
# $(call timing,NAME,DEF,PARASITICS,SDC): SDC stands in for the level's mode file
timing = env CHECK_DIR=$(CHECKS)/$(1) CHECK_DEF=$(2) CHECK_PARASITICS=$(3) CHECK_SDC=$(4) CHECK_CONSTRAINTS="$(SDC)"

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if test -n "$$failed"; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

own-checks-faults: $(addsuffix -fault,$(OWN_CHECKS))

# Netlist of the final layout
$(NETLIST): FORCE
	@mkdir -p $(CHECKS)
	@env CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$@ $(VIEWER) scripts/signoff_netlist.tcl > $(CHECKS)/netlist.log 2>&1 \
	    || { tail -5 $(CHECKS)/netlist.log; exit 1; }

# Scan shift
check-scan-shift: $(NETLIST)
	@$(call verdict,scan_shift,python3 scripts/signoff_scan.py --netlist $(NETLIST) --settings $(SETTINGS) \
	    --work $(CHECKS)/scan_shift --verilate "$(VERILATE)")

check-scan-shift-fault: $(NETLIST)
	@mkdir -p $(CHECKS)/fault
	@python3 tests/scan/break_chain.py scan_input $(NETLIST) $(CHECKS)/fault/scan_input.v
	@$(call refused,scan_shift,python3 scripts/signoff_scan.py --netlist $(CHECKS)/fault/scan_input.v \
	    --settings $(SETTINGS) --work $(CHECKS)/fault/scan_input --verilate "$(VERILATE)",scan flops on no chain,scan_input)
	@python3 tests/scan/break_chain.py gate_enable $(NETLIST) $(CHECKS)/fault/gate_enable.v
	@$(call refused,scan_shift,python3 scripts/signoff_scan.py --netlist $(CHECKS)/fault/gate_enable.v \
	    --settings $(SETTINGS) --work $(CHECKS)/fault/gate_enable --verilate "$(VERILATE)",^SCAN FAIL,gate_enable)

# Four-state reset
check-reset-xprop:
	@$(call verdict,reset_xprop,python3 scripts/signoff_xprop.py --design $(DESIGN) --work $(CHECKS)/reset_xprop)

check-reset-xprop-fault:
	@rm -rf $(CHECKS)/fault/rtl
	@mkdir -p $(CHECKS)/fault
	@cp -r rtl $(CHECKS)/fault/rtl
	@patch -s -p1 -d $(CHECKS)/fault < tests/xprop/out_valid_no_reset.patch
	@$(call refused,reset_xprop,python3 scripts/signoff_xprop.py --design $(DESIGN) \
	    --work $(CHECKS)/fault/reset_xprop --rtl $(CHECKS)/fault/rtl,out_valid is x)

check-reset-xprop-netlist: $(NETLIST)
	@$(call verdict,reset_xprop_netlist,python3 scripts/signoff_xprop.py --design $(DESIGN) \
	    --work $(CHECKS)/reset_xprop_netlist --netlist $(NETLIST))

# rst_n tied high in a copy of the netlist, so the core is never reset.
check-reset-xprop-netlist-fault: $(NETLIST)
	@mkdir -p $(CHECKS)/fault
	@sed "s/(rst_n)/(1'b1)/" $(NETLIST) > $(CHECKS)/fault/no_core_reset.v
	@! cmp -s $(NETLIST) $(CHECKS)/fault/no_core_reset.v
	@$(call refused,reset_xprop_netlist,python3 scripts/signoff_xprop.py --design $(DESIGN) \
	    --work $(CHECKS)/fault/reset_xprop_netlist --netlist $(CHECKS)/fault/no_core_reset.v,out_valid is x)

# Sorter loop
check-sorter-loop:
	@$(call verdict,sorter_loop,$(call timing,sorter_loop,$(FINAL_DEF),$(PARASITICS),) CHECK_LANES=$(LANES) \
	    $(VIEWER) -threads $(THREADS) scripts/signoff_sorter_loop.tcl)

check-sorter-loop-fault:
	@$(call refused,sorter_loop,$(call timing,fault/sorter_loop,$(FINAL_DEF),$(PARASITICS),tests/faults/sorter_loop_multicycle.sdc) \
	    CHECK_LANES=$(LANES) $(VIEWER) -threads $(THREADS) scripts/signoff_sorter_loop.tcl,an SDC exception changes the loop paths)

# SLVT share
check-vt-share: $(NETLIST)
	@$(call verdict,vt_share,python3 scripts/signoff_vt_share.py $(NETLIST))

# Every INVx1 and AO32x1 turned SLVT, which takes the share well past the limit.
check-vt-share-fault: $(NETLIST)
	@mkdir -p $(CHECKS)/fault
	@sed 's/^\( *\(INVx1\|AO32x1\)\)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $(NETLIST) > $(CHECKS)/fault/slvt.v
	@$(call refused,vt_share,python3 scripts/signoff_vt_share.py $(CHECKS)/fault/slvt.v,CHECK vt_share FAIL SLVT)

# Utilization
check-utilization:
	@$(call verdict,utilization,env CHECK_SWAP_DEF=$(SWAP_DEF) CHECK_DEF=$(FINAL_DEF) CHECK_SETTINGS=$(SETTINGS) \
	    $(VIEWER) scripts/signoff_utilization.tcl)

# The floorplan before the scan swap stands for an outline sized without scan.
check-utilization-fault:
	@$(call refused,utilization,env CHECK_SWAP_DEF=$(PLAIN_DEF) CHECK_DEF=$(FINAL_DEF) CHECK_SETTINGS=$(SETTINGS) \
	    $(VIEWER) scripts/signoff_utilization.tcl,CHECK utilization FAIL start)

# Clock insertion delay and skew
check-clock-tree:
	@$(call verdict,clock_tree,$(call timing,clock_tree,$(FINAL_DEF),$(PARASITICS),) \
	    $(VIEWER) -threads $(THREADS) scripts/signoff_clock_tree.tcl)

# The placed layout has no tree.
check-clock-tree-fault:
	@$(call refused,clock_tree,$(call timing,fault/clock_tree,$(PLACED_DEF),estimate,) \
	    $(VIEWER) -threads $(THREADS) scripts/signoff_clock_tree.tcl,no clock tree)

# Clock tree slew
check-clock-slew:
	@$(call verdict,clock_slew,$(call timing,clock_slew,$(FINAL_DEF),$(PARASITICS),) \
	    CHECK_THREADS=$(THREADS) scripts/signoff_clock_slew.sh)

check-clock-slew-fault:
	@$(call refused,clock_slew,$(call timing,fault/clock_slew,$(FINAL_DEF),$(PARASITICS),tests/faults/clock_slew_limit.sdc) \
	    CHECK_THREADS=$(THREADS) scripts/signoff_clock_slew.sh,CHECK clock_slew FAIL)

# ============================================================================
# Hand-off checks
# ============================================================================

HANDOFF_CHECKS := check-lef check-sdc check-model
MODEL_CHECK    := $(CHECKS)/model
TIMER          := sta -no_splash -exit
LIB_DIR        := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: handoff-faults $(HANDOFF_CHECKS) $(addsuffix -fault,$(HANDOFF_CHECKS))

handoff-faults: $(addsuffix -fault,$(HANDOFF_CHECKS))

# Abstract
# $(call check_lef,LEF,SETTINGS)
check_lef = env BLOCK=$(BLOCK) CHECK_LEF=$(1) CHECK_SETTINGS=$(2) $(VIEWER) scripts/check_floorplan.tcl

check-lef: $(HANDOFF)/SHA256SUMS
	$(call check_lef,$(HANDOFF)/$(BLOCK).lef,$(SETTINGS))

# The abstract must be refused with a stream pin moved to the east edge, and
# as the writer leaves it, with M8 and M9 blocked over the supply pins.
check-lef-fault: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(CHECKS)/fault
	@awk '/^ *SIZE /{width = $$2} /^ *PIN in_valid$$/{moving = 1} \
	      moving && /^ *RECT /{printf "        RECT  %.3f %s %.3f %s ;\n", width - 0.5, $$3, width, $$5; moving = 0; next} {print}' \
	    $(HANDOFF)/$(BLOCK).lef > $(CHECKS)/fault/moved_pin.lef
	@! cmp -s $(HANDOFF)/$(BLOCK).lef $(CHECKS)/fault/moved_pin.lef
	@! $(call check_lef,$(CHECKS)/fault/moved_pin.lef,$(SETTINGS)) > $(CHECKS)/fault/moved_pin.log 2>&1
	@grep -q '^FAIL .* pins on the west edge .*not so: in_valid' $(CHECKS)/fault/moved_pin.log
	@! $(call check_lef,$(HANDOFF_WORK)/$(BLOCK).lef,$(SETTINGS)) > $(CHECKS)/fault/writer_abstract.log 2>&1
	@grep -q '^FAIL obstructions on .*M8, M9' $(CHECKS)/fault/writer_abstract.log
	@echo "PASS abstract check refuses a pin on the east edge and obstructions over the supply pins"

# Constraints
check-sdc: $(HANDOFF)/SHA256SUMS
	@$(call verdict,sdc,tclsh scripts/check_sdc.tcl func=$(HANDOFF)/$(BLOCK)_func.sdc shift=$(HANDOFF)/$(BLOCK)_shift.sdc)

# A hand-off SDC that sources a helper by its path and keeps a variable.
check-sdc-fault: $(HANDOFF)/SHA256SUMS
	@mkdir -p $(CHECKS)/fault
	@sed -e '/^current_design/a source /opt/signoff/sdc.tcl' -e 's/-period 1017.2500/-period $$clk_period/' \
	    $(HANDOFF)/$(BLOCK)_func.sdc > $(CHECKS)/fault/sourcing.sdc
	@$(call refused,sdc,tclsh scripts/check_sdc.tcl func=$(CHECKS)/fault/sourcing.sdc,no file or folder named /opt/signoff/sdc.tcl)

# Timing models
# $(call model_check,CORNER,MODEL,RC,FOLDER[,MODE]): MODE shift checks a shift
# model under the shift constraints, with its scan ports timed on both sides.
model_check = env BLOCK=$(BLOCK) CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_MODEL=$(2) CHECK_DIR=$(4) \
              CHECK_MODE=$(or $(5),func) CHECK_TIMED="$(if $(5),scan_in scan_out)" \
              CHECK_FIGURES=$(MODEL_CHECK)/layout_$(if $(5),$(5)_)$(1).tsv CHECK_SDC=$(HANDOFF)/$(BLOCK)_$(or $(5),func).sdc \
              CHECK_HANDOFF_SPEF=$(HANDOFF)/$(BLOCK)_$(3).spef CHECK_PARASITICS=$(PARASITICS) \
              CHECK_DRIVER_LIB=$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
              $(TIMER) scripts/check_model.tcl

# Flat figures of the final layout at one corner, with sign-off's parasitics
# $(call layout_figures,CORNER,MODE,FIGURES)
layout_figures = mkdir -p $(MODEL_CHECK); \
                 env BLOCK=$(BLOCK) CHECK_SIDE=layout CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_DIR=$(MODEL_CHECK) \
                 CHECK_FIGURES=$(3) CHECK_DEF=$(FINAL_DEF) CHECK_PARASITICS=$(PARASITICS) CHECK_SDC=$(HANDOFF)/$(BLOCK)_$(2).sdc \
                 $(VIEWER) -threads $(THREADS) scripts/check_model.tcl > $(3:.tsv=.log) 2>&1 \
                 || { tail -5 $(3:.tsv=.log); rm -f $(3); exit 1; }

$(MODEL_CHECK)/layout_%.tsv: $(HANDOFF)/SHA256SUMS $(FINAL_DEF) $(PARASITICS)/%.spef
	@$(call layout_figures,$*,func,$@)

$(MODEL_CHECK)/layout_shift_%.tsv: $(HANDOFF)/SHA256SUMS $(FINAL_DEF) $(PARASITICS)/%.spef
	@$(call layout_figures,$*,shift,$@)

SHIFT_FIGURES := $(if $(filter shift,$(MODEL_MODES)),$(MODEL_CHECK)/layout_shift_SS.tsv $(MODEL_CHECK)/layout_shift_FF.tsv)

check-model: $(MODEL_CHECK)/layout_SS.tsv $(MODEL_CHECK)/layout_FF.tsv $(SHIFT_FIGURES)
	@$(call verdict,model_SS,$(call model_check,SS,$(HANDOFF)/$(BLOCK)_SS.lib,rcmax,$(MODEL_CHECK)))
	@$(call verdict,model_FF,$(call model_check,FF,$(HANDOFF)/$(BLOCK)_FF.lib,rcmin,$(MODEL_CHECK)))
ifneq ($(SHIFT_FIGURES),)
	@$(call verdict,model_shift_SS,$(call model_check,SS,$(HANDOFF)/$(BLOCK)_shift_SS.lib,rcmax,$(MODEL_CHECK),shift))
	@$(call verdict,model_shift_FF,$(call model_check,FF,$(HANDOFF)/$(BLOCK)_shift_FF.lib,rcmin,$(MODEL_CHECK),shift))
endif

# A slow model written from the router's own extraction, as the first
# hand-off's was, must be refused for optimism. Where shift models are made,
# the functional model must be refused under the shift constraints.
FAULT_MODEL := STAGE=$(FINAL) FAULT_MODEL=$(CURDIR)/$(CHECKS)/fault/model/$(BLOCK)_SS.lib
OPTIMISTIC  := figures: [1-9][0-9]* optimistic

check-model-fault: $(MODEL_CHECK)/layout_SS.tsv $(SHIFT_FIGURES)
	@mkdir -p $(CHECKS)/fault/model
	$(call layout,$(BUILD),tests/faults/model_router_parasitics.tcl,$(CHECKS)/fault/model/write.log,$(FAULT_MODEL))
	@$(call refused,model_SS,$(call model_check,SS,$(CHECKS)/fault/model/$(BLOCK)_SS.lib,rcmax,$(CHECKS)/fault/model),$(OPTIMISTIC),model_router)
ifneq ($(SHIFT_FIGURES),)
	@$(call refused,model_shift_SS,$(call model_check,SS,$(HANDOFF)/$(BLOCK)_SS.lib,rcmax,$(CHECKS)/fault/model,shift),setup rst_n: layout .* optimistic,model_func_in_shift)
endif

# ============================================================================
# Clock analysis
# ============================================================================

# Clock arrival spread and skew on the worst paths, one session a corner,
# since each session reads one corner's parasitics.
SPREAD_CORNERS := SS FF

.PHONY: clock-spread
clock-spread:
	@failed=""; \
	for corner in $(SPREAD_CORNERS); do \
	    mkdir -p $(CHECKS)/clock_spread/$$corner; \
	    log=$(CHECKS)/clock_spread/$$corner/clock_spread.log; \
	    $(call timing,clock_spread/$$corner,$(FINAL_DEF),$(PARASITICS),) CHECK_CORNER=$$corner \
	        $(VIEWER) -threads $(THREADS) scripts/clock_spread.tcl > $$log 2>&1; status=$$?; \
	    grep '^CLOCK SPREAD ' $$log || echo "CLOCK SPREAD $$corner FAIL no summary in $$log"; \
	    if test $$status -ne 0 || grep -q '^CLOCK SPREAD FAIL' $$log || ! grep -q '^CLOCK SPREAD hold ' $$log; then \
	        failed="$$failed $$corner"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "clock spread report failed at$$failed"; exit 1; }

# The placed layout has no tree.
.PHONY: clock-spread-fault
clock-spread-fault:
	@mkdir -p $(CHECKS)/fault
	@$(call timing,fault/clock_spread,$(PLACED_DEF),estimate,) CHECK_CORNER=SS \
	    $(VIEWER) -threads $(THREADS) scripts/clock_spread.tcl > $(CHECKS)/fault/clock_spread.log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -q '^CLOCK SPREAD FAIL no clock tree' $(CHECKS)/fault/clock_spread.log; then \
	    echo "PASS clock spread report refuses a layout without a clock tree"; \
	else \
	    echo "FAIL clock spread report ran on a layout without a clock tree ($(CHECKS)/fault/clock_spread.log)"; exit 1; \
	fi
