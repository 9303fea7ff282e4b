# ============================================================================
# Makefile  Build targets of the Duboisia-CTB block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.PHONY: FORCE
FORCE:

# ============================================================================
# Physical design flow
# ============================================================================

# Stage N reads stage N-1's database and writes its own. A stage runs again
# only when the content of its inputs changes: each stage has a stamp file
# holding the hashes of its inputs and settings, which is rewritten only when
# that content differs, so dates alone never restart a stage.

export FLOW_HOME       ?= /opt/orfs/flow
export CTB_BUILD       ?= build/ctb
export CTB_RTL         ?= $(sort $(wildcard rtl/*.sv))
export CTB_SDC         ?= flow/constraints/ctb_func.sdc
export CTB_SCAN_SWAP   ?= flow/scan_swap.tcl
export CTB_SCAN_STITCH ?= flow/scan_stitch.tcl
PYTHON_EXE             ?= python3

# PEERS for synthesis, empty for the RTL default (2)
PEERS            ?=
export CTB_PEERS := $(PEERS)

# OpenROAD threads of each stage. Repair works one net or one path at a
# time and ran as fast in one thread as in eight, so the repair stages take
# one and leave the cores to global placement.
THREADS        ?= 8
REPAIR_THREADS ?= 1

# One OpenROAD stage in $(2) threads, its log written line by line, with
# the log's tail shown when the stage fails
define openroad_stage
	@echo "$(1): openroad -threads $(2) flow/$(1).tcl"
	@stdbuf -oL -eL openroad -threads $(2) -no_init -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
endef

YOSYS    := yosys
STAMPS   := $(CTB_BUILD)/stamps
LOGS     := $(CTB_BUILD)/logs
REPORTS  := $(CTB_BUILD)/reports

FLOW_SETTINGS := flow/config.tcl

# Hash of the settings that a stage reads: the common sections of the
# configuration and the stage's own, found by their ruled titles
settings_hash = $(shell awk -v want='$(1)' \
  'prev ~ /^# -+$$/ && /^\# / {title = substr($$0, 3)} {prev = $$0} title ~ "^(Design|Libraries|" want ")" {print}' \
  $(FLOW_SETTINGS) | sha256sum | cut -c1-16)

# Hashes of the prerequisites and of the settings given as $(1)
define content_stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan scan_swap pdn global_place scan_stitch repair place ci-place clean-flow

synth:        $(CTB_BUILD)/1_synth.v
floorplan:    $(CTB_BUILD)/2_floorplan.odb
scan_swap:    $(CTB_BUILD)/3_scan_swap.odb
pdn:          $(CTB_BUILD)/4_pdn.odb
global_place: $(CTB_BUILD)/5_gpl.odb
scan_stitch:  $(CTB_BUILD)/6_scan_stitch.odb
repair:       $(CTB_BUILD)/7_repair.odb
place:        $(CTB_BUILD)/7_place.odb $(CTB_BUILD)/7_place.png

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/1_synth: $(CTB_RTL) flow/1_synth.tcl FORCE
	$(call content_stamp,$(CTB_RTL) PEERS=$(CTB_PEERS) $(call settings_hash,1 Synthesis))

$(CTB_BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(YOSYS) -c flow/1_synth.tcl -q -l $(LOGS)/1_synth.log

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------

$(STAMPS)/2_floorplan: $(CTB_BUILD)/1_synth.v flow/2_floorplan.tcl scripts/floorplan_plan.tcl FORCE
	$(call content_stamp,$(call settings_hash,2 Floorplan))

$(CTB_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call openroad_stage,2_floorplan,$(THREADS))

# ----------------------------------------------------------------------------
# 3 Scan flop swap
# ----------------------------------------------------------------------------

$(STAMPS)/3_scan_swap: $(CTB_BUILD)/2_floorplan.odb flow/3_scan_swap.tcl $(CTB_SCAN_SWAP) FORCE
	$(call content_stamp,$(call settings_hash,3 Scan))

$(CTB_BUILD)/3_scan_swap.odb: $(STAMPS)/3_scan_swap
	$(call openroad_stage,3_scan_swap,$(THREADS))

# ----------------------------------------------------------------------------
# 4 Power grid
# ----------------------------------------------------------------------------

$(STAMPS)/4_pdn: $(CTB_BUILD)/3_scan_swap.odb flow/4_pdn.tcl FORCE
	$(call content_stamp,$(call settings_hash,2 Floorplan|4 Power grid))

$(CTB_BUILD)/4_pdn.odb: $(STAMPS)/4_pdn
	$(call openroad_stage,4_pdn,$(THREADS))

# ----------------------------------------------------------------------------
# 5 Global placement
# ----------------------------------------------------------------------------

$(STAMPS)/5_gpl: $(CTB_BUILD)/4_pdn.odb flow/5_gpl.tcl flow/load_timing.tcl flow/reports.tcl $(CTB_SDC) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement))

$(CTB_BUILD)/5_gpl.odb: $(STAMPS)/5_gpl
	$(call openroad_stage,5_gpl,$(THREADS))

# ----------------------------------------------------------------------------
# 6 Scan chain stitching
# ----------------------------------------------------------------------------

$(STAMPS)/6_scan_stitch: $(CTB_BUILD)/5_gpl.odb flow/6_scan_stitch.tcl $(CTB_SCAN_STITCH) FORCE
	$(call content_stamp,$(call settings_hash,6 Scan))

$(CTB_BUILD)/6_scan_stitch.odb: $(STAMPS)/6_scan_stitch
	$(call openroad_stage,6_scan_stitch,$(THREADS))

# ----------------------------------------------------------------------------
# 7 Electrical repair, then setup repair and detailed placement
# ----------------------------------------------------------------------------

$(STAMPS)/7_repair: $(CTB_BUILD)/6_scan_stitch.odb flow/7_repair.tcl flow/load_timing.tcl flow/reports.tcl \
                    flow/scan_enable_tree.tcl $(CTB_SDC) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical))

$(CTB_BUILD)/7_repair.odb: $(STAMPS)/7_repair
	$(call openroad_stage,7_repair,$(REPAIR_THREADS))

$(STAMPS)/7_place: $(CTB_BUILD)/7_repair.odb flow/7_place.tcl flow/load_timing.tcl flow/reports.tcl \
                   $(CTB_SDC) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical|7 Setup))

$(CTB_BUILD)/7_place.odb: $(STAMPS)/7_place
	$(call openroad_stage,7_place,$(REPAIR_THREADS))

$(CTB_BUILD)/7_place.png: $(CTB_BUILD)/7_place.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(CTB_BUILD)/7_place.def $@

# ----------------------------------------------------------------------------
# 8 Clock trees and post-tree repair
# ----------------------------------------------------------------------------

.PHONY: cts global_route detailed_route final gds

cts:            $(CTB_BUILD)/8_cts.odb
global_route:   $(CTB_BUILD)/9_grt.odb
detailed_route: $(CTB_BUILD)/10_drt.odb
final:          $(CTB_BUILD)/final.odb
gds:            $(CTB_BUILD)/final.gds

CORNER_STAGE_INPUTS := flow/load_corners.tcl flow/reports.tcl $(CTB_SDC)

$(STAMPS)/8_cts: $(CTB_BUILD)/7_place.odb flow/8_cts.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical|7 Setup|8 Clock))

$(CTB_BUILD)/8_cts.odb: $(STAMPS)/8_cts
	$(call openroad_stage,8_cts,$(REPAIR_THREADS))

# ----------------------------------------------------------------------------
# 9 Global route
# ----------------------------------------------------------------------------

$(STAMPS)/9_grt: $(CTB_BUILD)/8_cts.odb flow/9_grt.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical|7 Setup|8 Clock|9 Global))

$(CTB_BUILD)/9_grt.odb: $(STAMPS)/9_grt
	$(call openroad_stage,9_grt,$(THREADS))

# ----------------------------------------------------------------------------
# 10 Detailed route
# ----------------------------------------------------------------------------

$(STAMPS)/10_drt: $(CTB_BUILD)/9_grt.odb flow/10_drt.tcl FORCE
	$(call content_stamp,$(call settings_hash,10 Detailed))

$(CTB_BUILD)/10_drt.odb: $(STAMPS)/10_drt
	$(call openroad_stage,10_drt,$(THREADS))

# ----------------------------------------------------------------------------
# 11 Fill, final views and GDS
# ----------------------------------------------------------------------------

$(STAMPS)/11_final: $(CTB_BUILD)/10_drt.odb flow/11_final.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,11 Fill))

$(CTB_BUILD)/final.odb: $(STAMPS)/11_final
	$(call openroad_stage,11_final,$(THREADS))

# The kit's layer map comes with its KLayout technology, which finds the
# LEF files relative to the DEF's folder. The macros have no layout, so
# their cells stay empty in the stream.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef \
             $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# GDS of the final DEF in folder $(1), log $(2)
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ctb -rd in_def=$(1)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(1)/final_partial.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
	mv $(1)/final_partial.gds $(1)/final.gds
endef

$(CTB_BUILD)/final.gds: $(CTB_BUILD)/final.odb
	$(call stream_gds,$(CTB_BUILD),$(LOGS)/12_gds.log)

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

.PHONY: ci-place-bad floorplan-check floorplan-check-bad scan-shift-check scan-shift-check-bad slvt-share early \
        x-check x-check-bad

CHECKS := $(CTB_BUILD)/checks

# The checks below read the placed design, or the final one with STAGE=final
STAGE        ?= 7_place
STAGE_TARGET := $(if $(filter final,$(STAGE)),gds,place)

# Placement, failing on what the tools report: unconstrained endpoints, SDC
# names that match nothing, illegal macros and unconnected supplies
ci-place: place
	tclsh scripts/check_place_reports.tcl $(CTB_BUILD)

# The same check on reports that hold one fault of each kind. It exits 1
# only when the check fails on all four, as the other -bad targets do.
ci-place-bad:
	@mkdir -p $(CHECKS)
	@tclsh scripts/check_place_reports.tcl tests/cases/place_reports_bad > $(CHECKS)/place_reports_bad.txt || true
	@cat $(CHECKS)/place_reports_bad.txt
	@if grep -q "^FAIL check_setup" $(CHECKS)/place_reports_bad.txt && grep -q "^FAIL 7_place: .*not found" $(CHECKS)/place_reports_bad.txt \
	    && grep -q "^FAIL macro: ILLEGAL" $(CHECKS)/place_reports_bad.txt && grep -q "supply pins unconnected" $(CHECKS)/place_reports_bad.txt \
	    && grep -q "check_place_reports: FAIL" $(CHECKS)/place_reports_bad.txt; then \
	  echo "ci-place-bad: the check failed on every fault of the bad reports, as it must"; exit 1; \
	else \
	  echo "ci-place-bad: the check missed a fault of the bad reports"; exit 0; \
	fi

# Floorplan and scan targets of the plan, on the placed database
FLOORPLAN_CHECK := scripts/floorplan_check --placed $(CTB_BUILD)/$(STAGE).odb \
  --scan $(CTB_BUILD)/3_scan_swap.odb --chains $(CTB_BUILD)/scan_chains.txt --work $(CHECKS)/floorplan

floorplan-check: $(STAGE_TARGET)
	$(FLOORPLAN_CHECK)

# A -bad target spoils its check's input as the case in tests/cases/ says.
# It exits 1 only when the check fails exactly the items that the case
# names, so that it is seen to fail, and 0 when the check misses the fault
# or cannot run.
floorplan-check-bad: place
	@if $(FLOORPLAN_CHECK) --test tests/cases/floorplan_bad.toml; then \
	  echo "floorplan-check-bad: the check failed on the bad floorplan, as it must"; exit 1; \
	else \
	  echo "floorplan-check-bad: the check did not fail as the case expects"; exit 0; \
	fi

# Shift simulation through every chain of the placed netlist
SCAN_SHIFT_CHECK := scripts/scan_shift_check --netlist $(CTB_BUILD)/$(STAGE).v \
  --chains $(CTB_BUILD)/scan_chains.txt --work $(CHECKS)/scan_shift

scan-shift-check: $(STAGE_TARGET)
	$(SCAN_SHIFT_CHECK)

scan-shift-check-bad: place
	@if $(SCAN_SHIFT_CHECK) --test tests/cases/scan_chain_broken.toml; then \
	  echo "scan-shift-check-bad: the check failed on the broken chain, as it must"; exit 1; \
	else \
	  echo "scan-shift-check-bad: the check did not fail as the case expects"; exit 0; \
	fi

# Four-state reset simulation of the placed netlist in Icarus
X_CHECK := scripts/x_check --netlist $(CTB_BUILD)/$(STAGE).v --work $(CHECKS)/x_check

x-check: $(STAGE_TARGET)
	$(X_CHECK)

x-check-bad: place
	@if $(X_CHECK) --test tests/cases/x_check_bad.toml; then \
	  echo "x-check-bad: the check failed on the valid register without reset, as it must"; exit 1; \
	else \
	  echo "x-check-bad: the check did not fail as the case expects"; exit 0; \
	fi

slvt-share: $(STAGE_TARGET)
	scripts/slvt_share $(CTB_BUILD)/$(STAGE).odb

# Constraints and taps in every mode and corner, before routing
early: place
	signoff run signoff/ctb.toml -j 4 --early $(CTB_BUILD)/7_place.odb --out build/signoff/ctb_early

# The whole sign-off on the final layout, in both modes
.PHONY: signoff signoff-run
signoff-run: gds
	signoff run signoff/ctb.toml -j 8 --out build/signoff/ctb

# A clean checkout rebuilt to GDS, the sign-off and the project's own checks
# of the final layout
signoff:
	scripts/ci_checks signoff

clean-flow:
	rm -rf $(CTB_BUILD)

# ============================================================================
# Kit update and ECO
# ============================================================================

# The ECO starts from the frozen flow's final database and builds in a
# folder of its own beside it. The kit update writes its files beside both.
BUILD_ROOT := $(patsubst %/,%,$(dir $(CTB_BUILD)))
KIT_BUILD  ?= $(BUILD_ROOT)/kit_update
ECO_BUILD  ?= $(BUILD_ROOT)/ctb_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS   := $(ECO_BUILD)/logs
ECO_ENV    := CTB_BUILD=$(ECO_BUILD) CTB_FROZEN=$(CTB_BUILD) CTB_KIT=$(KIT_BUILD)
KIT_INPUTS := $(ASAP7_DIR)/setRC.tcl $(ASAP7_DIR)/rcx_patterns.rules $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*)
ECO_INPUTS := $(CTB_BUILD)/final.odb $(KIT_BUILD)/dont_use.tcl $(CORNER_STAGE_INPUTS)
ECO_SETTINGS = 5 Global placement|7 Electrical|7 Setup|8 Clock|12 Kit update|12 ECO

define eco_stage
	@echo "$(1): openroad -threads $(2) flow/$(1).tcl"
	@mkdir -p $(ECO_LOGS)
	@$(ECO_ENV) stdbuf -oL -eL openroad -threads $(2) -no_init -exit flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/$(1).log; exit 1; }
endef

.PHONY: kit-update kit-update-check kit-update-check-bad eco eco-route eco-final eco-gds banned-count banned-count-bad \
        signoff-eco-run scan-shift-eco slvt-share-eco

kit-update: $(KIT_BUILD)/dont_use.tcl
eco:        $(ECO_BUILD)/12_eco.odb
eco-route:  $(ECO_BUILD)/13_eco_route.odb
eco-final:  $(ECO_BUILD)/final.odb
eco-gds:    $(ECO_BUILD)/final.gds

$(KIT_BUILD)/stamp: flow/kit_update.tcl $(KIT_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,12 Kit update))

$(KIT_BUILD)/dont_use.tcl: $(KIT_BUILD)/stamp
	tclsh flow/kit_update.tcl $(KIT_BUILD)

# The generated files against the installed kit, and the same check on a
# spoiled copy, which must fail
kit-update-check: kit-update
	scripts/kit_update_check --updated $(KIT_BUILD)

kit-update-check-bad: kit-update
	@if scripts/kit_update_check --updated $(KIT_BUILD) --test tests/cases/kit_update_bad.toml --work $(KIT_BUILD)/bad; then \
	  echo "kit-update-check-bad: the check failed on the spoiled kit, as it must"; exit 1; \
	else \
	  echo "kit-update-check-bad: the check did not fail as the case expects"; exit 0; \
	fi

$(ECO_STAMPS)/12_eco: $(ECO_INPUTS) flow/12_eco.tcl FORCE
	$(call content_stamp,$(call settings_hash,$(ECO_SETTINGS)))

$(ECO_BUILD)/12_eco.odb: $(ECO_STAMPS)/12_eco
	$(call eco_stage,12_eco,$(REPAIR_THREADS))

$(ECO_STAMPS)/13_eco_route: $(ECO_BUILD)/12_eco.odb flow/13_eco_route.tcl flow/load_corners.tcl $(CTB_SDC) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|8 Clock))

$(ECO_BUILD)/13_eco_route.odb: $(ECO_STAMPS)/13_eco_route
	$(call eco_stage,13_eco_route,$(THREADS))

$(ECO_STAMPS)/14_eco_final: $(ECO_BUILD)/13_eco_route.odb flow/14_eco_final.tcl $(KIT_BUILD)/dont_use.tcl \
                            $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|8 Clock|11 Fill|12 Kit update))

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/14_eco_final
	$(call eco_stage,14_eco_final,$(THREADS))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	$(call stream_gds,$(ECO_BUILD),$(ECO_LOGS)/15_eco_gds.log)

# Banned instances left in the ECO netlist, and the same count on a netlist
# that holds one, which must fail
banned-count: eco-final
	scripts/banned_count --banned $(KIT_BUILD)/banned_cells.txt $(ECO_BUILD)/final.v

banned-count-bad: kit-update
	@if scripts/banned_count --banned $(KIT_BUILD)/banned_cells.txt tests/cases/banned_instance.v; then \
	  echo "banned-count-bad: the count passed a netlist with a banned instance"; exit 0; \
	else \
	  echo "banned-count-bad: the count failed on the banned instance, as it must"; exit 1; \
	fi

# The ECO's sign-off and its scan shift simulation
signoff-eco-run: eco-gds
	signoff run signoff/ctb_eco.toml -j 8 --out build/signoff/ctb_eco

scan-shift-eco: eco-final
	scripts/scan_shift_check --netlist $(ECO_BUILD)/final.v --chains $(CTB_BUILD)/scan_chains.txt \
	  --work $(ECO_BUILD)/checks/scan_shift

slvt-share-eco: eco-final
	scripts/slvt_share $(ECO_BUILD)/final.odb

# ============================================================================
# Documents and continuous integration
# ============================================================================

DOCUMENTS := doc/specification.rst doc/interface.rst doc/design_review.rst doc/verification.rst \
             doc/integration.rst README.rst

# Each document must build without a docutils warning.
RST2HTML ?= $(shell command -v rst2html || command -v rst2html.py)

.PHONY: documents ci
documents:
	@mkdir -p build/doc
	@test -n "$(RST2HTML)" || { echo "rst2html not found"; exit 1; }
	@for document in $(DOCUMENTS); do \
	  $(RST2HTML) --halt=warning --report=warning $$document build/doc/$$(basename $$document .rst).html \
	    || { echo "document failed: $$document"; exit 1; }; \
	done
	@echo "documents built: $(words $(DOCUMENTS))"

ci:
	scripts/ci_checks

# ============================================================================
# Protocol models
# ============================================================================

# The Murphi models run outside CI and need rumur (apt package rumur). Each
# verifier uses two threads, and -mcx16 gives its seen set the double-word
# compare-and-swap.
MODEL_BUILD := build/model
MODELS      := gbn replay
MODEL_CASES := $(sort $(wildcard tests/cases/murphi/*.sed))
RUMUR       := rumur --threads 2 --deadlock-detection stuck --pack-state off

# Verifier of model $(1) from source $(2), log in $(MODEL_BUILD)/$(1).log
define model_run
	rumur --version >/dev/null
	$(RUMUR) --output $(MODEL_BUILD)/$(1).c $(2) > $(MODEL_BUILD)/$(1).rumur.log 2>&1
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	start=$$(date +%s.%N); \
	  $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true; \
	  echo "$$(date +%s.%N) - $$start" | bc > $(MODEL_BUILD)/$(1).seconds
endef

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODELS); do \
	  $(MAKE) --no-print-directory model-run NAME=$$name SOURCE=model/murphi/$$name.m; \
	  states=$$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tail -1 | awk '{print $$1}'); \
	  seconds=$$(cat $(MODEL_BUILD)/$$name.seconds); \
	  if grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    printf 'model %-8s pass  %10s states  %6.1f s\n' $$name $$states $$seconds; \
	  else \
	    printf 'model %-8s FAIL  see %s\n' $$name $(MODEL_BUILD)/$$name.log; exit 1; \
	  fi; \
	done
	@for case in $(MODEL_CASES); do \
	  name=$$(basename $$case .sed); base=$${name%%_*}; \
	  sed -f $$case model/murphi/$$base.m > $(MODEL_BUILD)/$$name.m; \
	  cmp -s model/murphi/$$base.m $(MODEL_BUILD)/$$name.m && { echo "case $$name changes nothing"; exit 1; }; \
	  $(MAKE) --no-print-directory model-run NAME=$$name SOURCE=$(MODEL_BUILD)/$$name.m; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if grep -qF "$$expect" $(MODEL_BUILD)/$$name.log; then \
	    printf 'case  %-34s fails as expected: %s\n' $$name "$$expect"; \
	  else \
	    printf 'case  %-34s FAIL  expected "%s", see %s\n' $$name "$$expect" $(MODEL_BUILD)/$$name.log; exit 1; \
	  fi; \
	done

.PHONY: model-run
model-run:
	@$(call model_run,$(NAME),$(SOURCE))
