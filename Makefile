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

# Threads of the detailed router and the stages after it. Placement and
# global routing differ with the thread count, so a layout is repeated by
# pinning THREADS, while the router alone may take more.
ROUTE_THREADS  ?= $(THREADS)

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

# Hashes of the prerequisites and of the settings given as $(1). The new
# hashes go to a file of the shell's own, since make signoff checks a
# stamp from several makes at once.
define content_stamp
	@mkdir -p $(@D) $(LOGS)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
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

$(STAMPS)/2_floorplan: $(CTB_BUILD)/1_synth.v flow/2_floorplan.tcl scripts/floorplan_plan.tcl scripts/cell_owner.tcl FORCE
	$(call content_stamp,$(call settings_hash,2 Floorplan))

$(CTB_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call openroad_stage,2_floorplan,$(THREADS))

# The region of every cell, for the fences of global placement
$(CTB_BUILD)/floorplan_fences.txt: $(CTB_BUILD)/2_floorplan.odb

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

$(STAMPS)/5_gpl: $(CTB_BUILD)/4_pdn.odb $(CTB_BUILD)/floorplan_fences.txt flow/5_gpl.tcl flow/capture_placement.tcl flow/load_timing.tcl flow/reports.tcl $(CTB_SDC) FORCE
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
                    flow/scan_enable_tree.tcl flow/clock_gate_clones.tcl $(CTB_SDC) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical))

$(CTB_BUILD)/7_repair.odb: $(STAMPS)/7_repair
	$(call openroad_stage,7_repair,$(REPAIR_THREADS))

$(STAMPS)/7_place: $(CTB_BUILD)/7_repair.odb flow/7_place.tcl flow/load_timing.tcl flow/reports.tcl \
                   $(CTB_SDC) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical|7 Setup))

$(CTB_BUILD)/7_place.odb: $(STAMPS)/7_place
	$(call openroad_stage,7_place,$(REPAIR_THREADS))

# Cells coloured by unit, each cell taking the unit of the nearest named
# register through signal nets
$(CTB_BUILD)/7_place.png: $(CTB_BUILD)/7_place.odb scripts/layout_image.py scripts/unit_map.py
	openroad -python -no_init -exit scripts/unit_map.py $(CTB_BUILD)/7_place.odb $(CTB_BUILD)/7_place_units.txt
	$(PYTHON_EXE) scripts/layout_image.py $(CTB_BUILD)/7_place.def $@ --units $(CTB_BUILD)/7_place_units.txt

# ----------------------------------------------------------------------------
# 8 Clock trees and post-tree repair
# ----------------------------------------------------------------------------

.PHONY: cts global_route detailed_route final gds

cts:            $(CTB_BUILD)/8_cts.odb
global_route:   $(CTB_BUILD)/9_grt.odb
detailed_route: $(CTB_BUILD)/10_drt.odb
final:          $(CTB_BUILD)/final.odb
gds:            $(CTB_BUILD)/final.gds $(CTB_BUILD)/final.png

CORNER_STAGE_INPUTS := flow/load_corners.tcl flow/reports.tcl $(CTB_SDC)

$(STAMPS)/8_cts: $(CTB_BUILD)/7_place.odb flow/8_cts.tcl flow/clock_gate_clones.tcl $(CTB_SCAN_STITCH) \
                 $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical|7 Setup|8 Clock))

$(CTB_BUILD)/8_cts.odb: $(STAMPS)/8_cts
	$(call openroad_stage,8_cts,$(REPAIR_THREADS))

# ----------------------------------------------------------------------------
# 9 Global route
# ----------------------------------------------------------------------------

$(STAMPS)/9_grt: $(CTB_BUILD)/8_cts.odb flow/9_grt.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|7 Electrical|7 Setup|8 Clock|9 Global))

# Route gates. By default global routing must end without overflow and each
# detailed route without violations, or the stage fails. ROUTE_GATE=0 lets
# a layout that is not closed go on to the end, so that it can be judged,
# and each router then stops after the passes that the flow settings give
# it. make signoff sets ROUTE_GATE=0 unless given 1, and its route-overflow
# and route-violations checks judge the overflow and the violations.
# ROUTE_END_ITERATION sets the frozen layout's last router pass for a trial.
ROUTE_GATE          ?= 1
ROUTE_END_ITERATION ?=
export CTB_ROUTE_GATE := $(ROUTE_GATE)
ifneq ($(ROUTE_END_ITERATION),)
export CTB_ROUTE_END_ITERATION := $(ROUTE_END_ITERATION)
endif

# The router stages' stamps carry the gate and the pass bound, since both
# change what they write.
ROUTE_PASSES := gate $(ROUTE_GATE) passes $(ROUTE_END_ITERATION)

$(CTB_BUILD)/9_grt.odb: $(STAMPS)/9_grt
	$(call openroad_stage,9_grt,$(THREADS))
	tclsh scripts/check_route_overflow.tcl $(LOGS)/9_grt.log || test "$(ROUTE_GATE)" = 0

# ----------------------------------------------------------------------------
# 10 Detailed route and post-route repair
# ----------------------------------------------------------------------------

# Each fails unless the router ends with no violation, and keeps its
# database under a working name then.
.PHONY: post_route route-overflow-check-bad
post_route: $(CTB_BUILD)/10_post_route.odb

$(STAMPS)/10_drt: $(CTB_BUILD)/9_grt.odb flow/10_drt.tcl flow/route_passes.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,10 Detailed) $(ROUTE_PASSES))

$(CTB_BUILD)/10_drt.odb: $(STAMPS)/10_drt
	$(call openroad_stage,10_drt,$(ROUTE_THREADS))

$(STAMPS)/10_post_route: $(CTB_BUILD)/10_drt.odb flow/10_post_route.tcl flow/route_passes.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,7 Electrical|7 Setup|8 Clock|9 Global|10 Detailed|10 Post-route) $(ROUTE_PASSES))

$(CTB_BUILD)/10_post_route.odb: $(STAMPS)/10_post_route
	$(call openroad_stage,10_post_route,$(ROUTE_THREADS))

# The overflow check on a log with overflow left. It exits 1 only when the
# check fails, as the other -bad targets do.
route-overflow-check-bad:
	@if tclsh scripts/check_route_overflow.tcl tests/cases/route_overflow_bad.log; then \
	  echo "route-overflow-check-bad: the check passed a route with overflow"; exit 0; \
	else \
	  echo "route-overflow-check-bad: the check failed on the overflow, as it must"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# 11 Fill, final views and GDS
# ----------------------------------------------------------------------------

$(STAMPS)/11_final: $(CTB_BUILD)/10_post_route.odb flow/11_final.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,11 Fill))

$(CTB_BUILD)/final.odb: $(STAMPS)/11_final
	$(call openroad_stage,11_final,$(ROUTE_THREADS))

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

$(CTB_BUILD)/final.png: $(CTB_BUILD)/final.odb scripts/layout_image.py scripts/unit_map.py
	openroad -python -no_init -exit scripts/unit_map.py $(CTB_BUILD)/final.odb $(CTB_BUILD)/final_units.txt
	$(PYTHON_EXE) scripts/layout_image.py $(CTB_BUILD)/final.def $@ --units $(CTB_BUILD)/final_units.txt --wires

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

.PHONY: ci-place-bad floorplan-check floorplan-check-bad scan-shift-check scan-shift-check-bad slvt-share early \
        x-check x-check-bad ir-estimate clock-slew-check clock-slew-check-bad

CHECKS := $(CTB_BUILD)/checks

# The checks below read the placed design, or the final one with STAGE=final.
# The clock stage stitches the chains again, in leaf order.
STAGE        ?= 7_place
STAGE_TARGET := $(if $(filter final,$(STAGE)),gds,place)
SCAN_CHAINS  := $(CTB_BUILD)/$(if $(filter final,$(STAGE)),8_cts_scan_chains.txt,scan_chains.txt)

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
  --scan $(CTB_BUILD)/3_scan_swap.odb --chains $(SCAN_CHAINS) \
  --fences $(CTB_BUILD)/floorplan_fences.txt --work $(CHECKS)/floorplan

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

# Cut-line table of the replay block on the placed database: nets across
# each cut against the open M4 to M7 tracks (specification, Floorplan)
.PHONY: cut-budget
cut-budget: $(REPORTS)/cut_budget.txt

$(REPORTS)/cut_budget.txt: $(CTB_BUILD)/7_place.odb scripts/cut_budget.tcl
	openroad -threads 1 -no_init -exit scripts/cut_budget.tcl > $(LOGS)/cut_budget.log 2>&1 \
	  || { tail -n 20 $(LOGS)/cut_budget.log; exit 1; }

# Global route of the placed design before any clock tree, with the
# stage's settings, and a map of its overflow, for judging floorplans
.PHONY: route-placed
route-placed: $(REPORTS)/route_placed.png

$(REPORTS)/route_placed.png: $(CTB_BUILD)/7_place.odb scripts/route_placed.tcl scripts/congestion_image.py
	openroad -threads 1 -no_init -exit scripts/route_placed.tcl > $(LOGS)/route_placed.log 2>&1 \
	  || { tail -n 20 $(LOGS)/route_placed.log; exit 1; }
	$(PYTHON_EXE) scripts/congestion_image.py $(REPORTS)/route_placed_congestion.rpt $(REPORTS)/2_macros.txt $@ \
	  --die $$(awk '/^Die [0-9]/ {print $$2, $$4; exit}' $(CTB_BUILD)/floorplan_regions.txt)

# Shift simulation through every chain of the placed netlist
SCAN_SHIFT_CHECK := scripts/scan_shift_check --netlist $(CTB_BUILD)/$(STAGE).v \
  --chains $(SCAN_CHAINS) --work $(CHECKS)/scan_shift

scan-shift-check: $(STAGE_TARGET)
	$(SCAN_SHIFT_CHECK)

scan-shift-check-bad: place
	@if $(SCAN_SHIFT_CHECK) --test tests/cases/scan_chain_broken.toml; then \
	  echo "scan-shift-check-bad: the check failed on the broken chain, as it must"; exit 1; \
	else \
	  echo "scan-shift-check-bad: the check did not fail as the case expects"; exit 0; \
	fi

# Static drop of the placed design, fed at its M9 pins, with the instance
# power of an earlier routed run's sign-off (cells that it lacked draw its
# mean density). It reports figures and judges nothing.
IR_POWER ?= build/signoff/ctb/power/instances.tsv

ir-estimate: $(STAGE_TARGET)
	@mkdir -p $(CHECKS)/ir
	IR_DATABASE=$(CTB_BUILD)/$(STAGE).odb IR_POWER=$(IR_POWER) IR_WORK=$(CHECKS)/ir \
	  openroad -threads 1 -no_init -exit scripts/ir_estimate.tcl > $(LOGS)/ir_estimate.log 2>&1 \
	  || { tail -n 20 $(LOGS)/ir_estimate.log; exit 1; }
	@cat $(CHECKS)/ir/ir_estimate.txt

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

# Slew at every clock tree pin of the final layout, each corner and mode
CLOCK_SLEW_CHECK := scripts/clock_slew_check --odb $(CTB_BUILD)/final.odb --spef $(CTB_BUILD)/final.spef \
  --work $(CHECKS)/clock_slew

clock-slew-check: gds
	$(CLOCK_SLEW_CHECK)

clock-slew-check-bad: gds
	@if $(CLOCK_SLEW_CHECK) --test tests/cases/clock_slew_weak_leaf.toml; then \
	  echo "clock-slew-check-bad: the check failed on the weak leaf buffer, as it must"; exit 1; \
	else \
	  echo "clock-slew-check-bad: the check did not fail as the case expects"; exit 0; \
	fi

slvt-share: $(STAGE_TARGET)
	scripts/slvt_share $(CTB_BUILD)/$(STAGE).odb

# Constraints and taps in every mode and corner, before routing
early: place
	signoff run signoff/ctb.toml -j 4 --early $(CTB_BUILD)/7_place.odb --out build/signoff/ctb_early

# The whole sign-off on the final layout, in both modes
.PHONY: signoff signoff-run
# make signoff runs both sign-offs at once, six checks each
SIGNOFF_JOBS ?= 6

signoff-run: gds
	signoff run signoff/ctb.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/ctb

# A clean checkout rebuilt to GDS, the sign-off and the project's own checks
# of the final layout, with the route gate off (scripts/ci_checks)
signoff:
	scripts/ci_checks signoff

clean-flow:
	rm -rf $(CTB_BUILD)

# ----------------------------------------------------------------------------
# Receive latency of the RTL
# ----------------------------------------------------------------------------

.PHONY: latency-probe latency-probe-bad

# From the first frame buffer read to the first west beat, timed by a probe
# bound into ctb during the bench's latency run. The probe reads nets inside
# ctb, so it runs on the RTL alone.
LATENCY_PROBE := scripts/latency_probe --work $(CHECKS)/latency_probe

latency-probe:
	$(LATENCY_PROBE)

latency-probe-bad:
	@if $(LATENCY_PROBE) --test tests/cases/latency_probe_bad.toml; then \
	  echo "latency-probe-bad: the probe failed every start segment at the case's limit, as it must"; exit 1; \
	else \
	  echo "latency-probe-bad: the probe did not fail as the case expects"; exit 0; \
	fi

# ============================================================================
# Hand-off views
# ============================================================================

# Views of one routed database in build/views/VIEW_NAME. VIEW_DB is the
# folder that holds its final.odb and final.gds, and VIEW_RC and VIEW_RULES
# are the layer RC script and extraction rules of its kit. The defaults give
# the frozen database on the installed kit. Each OpenROAD session times one
# mode at one corner, and make -j 2 runs two of them at a time.
VIEW_NAME    ?= ctb
VIEW_DB      ?= $(CTB_BUILD)
VIEW_RC      ?= $(ASAP7_DIR)/setRC.tcl
VIEW_RULES   ?= $(ASAP7_DIR)/rcx_patterns.rules
VIEW_THREADS ?= 1
VIEW_DIR     := build/views/$(VIEW_NAME)
VIEW_WORK    := $(VIEW_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_ENV      = VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_DB) VIEW_RC=$(VIEW_RC) VIEW_RULES=$(VIEW_RULES)
VIEW_SESSION  = stdbuf -oL -eL openroad -threads $(VIEW_THREADS) -no_init -exit
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ctb_$(corner).spef)
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ctb_$(corner).lib)
VIEW_FILES   := $(VIEW_DIR)/ctb.gds $(VIEW_DIR)/ctb.lef $(VIEW_DIR)/ctb.v $(VIEW_DIR)/ctb_power.v $(VIEW_SPEFS) \
                $(VIEW_LIBS) $(VIEW_LIBS:.lib=_min.lib) $(VIEW_DIR)/ctb_func.sdc $(VIEW_DIR)/ctb_shift.sdc
VIEW_TIMINGS := $(foreach mode,flow_func flow_shift model,$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
view_arrivals = $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(1)_$(corner).arrival)
view_liberty  = scripts/views_liberty $(1) --corner $(2) --netlist $(VIEW_DIR)/ctb.v --work $(VIEW_WORK)/liberty_$(1)_$(2)

.PHONY: views views-check-bad
.SECONDARY: $(VIEW_TIMINGS:%=$(VIEW_WORK)/%.arrival) $(VIEW_TIMINGS:%=$(VIEW_WORK)/%.ports) \
            $(VIEW_CORNERS:%=$(VIEW_WORK)/ctb_%_nominal.lib) $(VIEW_WORK)/alone_func.sdc $(VIEW_WORK)/alone_shift.sdc
views: $(VIEW_FILES) $(VIEW_CORNERS:%=$(VIEW_WORK)/flow_func_%.ports) $(VIEW_WORK)/alone_func_SS.ports \
       $(VIEW_WORK)/alone_shift_SS.ports
	@# Every check runs, and the recipe fails if any of them failed
	status=0; \
	$(PYTHON_EXE) scripts/lef_check --lef $(VIEW_DIR)/ctb.lef --gds $(VIEW_DIR)/ctb.gds || status=1; \
	$(foreach mode,func shift,scripts/views_sdc compare $(VIEW_WORK)/alone_$(mode)_SS.ports $(VIEW_WORK)/flow_$(mode)_SS.ports \
	  || status=1;) \
	$(foreach corner,$(VIEW_CORNERS),$(call view_liberty,check,$(corner)) --sdc $(VIEW_DIR)/ctb_func.sdc \
	  --ports $(VIEW_WORK)/flow_func_$(corner).ports --liberty $(VIEW_DIR)/ctb_$(corner).lib \
	  --liberty-min $(VIEW_DIR)/ctb_$(corner)_min.lib || status=1;) \
	exit $$status

$(VIEW_WORK)/stamp: $(VIEW_DB)/final.odb $(VIEW_DB)/final.gds $(VIEW_RC) $(VIEW_RULES) FORCE
	$(call content_stamp,$(VIEW_DB) $(call settings_hash,Hand-off))

$(VIEW_DIR)/ctb.gds: $(VIEW_WORK)/stamp
	cp $(VIEW_DB)/final.gds $@

# Netlists, LEF and the one extraction that serves every corner
$(VIEW_DIR)/ctb.lef $(VIEW_DIR)/ctb.v $(VIEW_DIR)/ctb_power.v $(VIEW_SPEFS) &: $(VIEW_WORK)/stamp flow/views_layout.tcl
	$(VIEW_ENV) $(VIEW_SESSION) flow/views_layout.tcl > $(VIEW_WORK)/layout.log 2>&1 || { tail -n 20 $(VIEW_WORK)/layout.log; exit 1; }

# Port timing in mode and corner $* (func_SS and so on) with the flow's
# constraints, from which the stand-alone constraints take their numbers
$(VIEW_WORK)/flow_%.arrival $(VIEW_WORK)/flow_%.ports: $(VIEW_SPEFS) flow/views_timing.tcl $(wildcard flow/constraints/ctb_*.sdc)
	$(VIEW_ENV) VIEW_TIMING=flow_$* VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_SDC=flow/constraints/ctb_$(firstword $(subst _, ,$*)).sdc \
	  $(VIEW_SESSION) flow/views_timing.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 || { tail -n 20 $(VIEW_WORK)/timing_$*.log; exit 1; }

$(VIEW_DIR)/ctb_%.sdc: flow/constraints/ctb_%.sdc scripts/views_sdc $(call view_arrivals,flow_%)
	scripts/views_sdc write --mode $* --sdc $< --database $(VIEW_DB) --out $@ --arrivals $(filter %.arrival,$^)

# The stand-alone constraints timed at SS, where every port's slack must
# equal that in the flow's constraints, and a spoiled copy, where it must not
$(VIEW_WORK)/alone_%.sdc: $(VIEW_DIR)/ctb_%.sdc
	cp $< $@

$(VIEW_WORK)/alone_spoiled.sdc: $(VIEW_DIR)/ctb_func.sdc tests/cases/sdc_bad.toml scripts/views_sdc
	scripts/views_sdc spoil --case tests/cases/sdc_bad.toml --sdc $< --out $@

$(VIEW_WORK)/alone_%_SS.ports: $(VIEW_WORK)/alone_%.sdc $(VIEW_SPEFS) flow/views_timing.tcl
	$(VIEW_ENV) VIEW_TIMING=alone_$*_SS VIEW_CORNER=SS VIEW_SDC=$< \
	  $(VIEW_SESSION) flow/views_timing.tcl > $(VIEW_WORK)/alone_$*.log 2>&1 || { tail -n 20 $(VIEW_WORK)/alone_$*.log; exit 1; }

# Timing model at corner $* from the functional constraints less their
# driving cell, in which the abstract is then fitted to the block's port slack
$(VIEW_WORK)/model.sdc: flow/constraints/ctb_func.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@

$(VIEW_WORK)/ctb_%_nominal.lib $(VIEW_WORK)/model_%.arrival $(VIEW_WORK)/model_%.ports: \
    $(VIEW_SPEFS) flow/views_timing.tcl $(VIEW_WORK)/model.sdc
	$(VIEW_ENV) VIEW_TIMING=model_$* VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_MODEL=$(VIEW_WORK)/ctb_$*_nominal.lib \
	  $(VIEW_SESSION) flow/views_timing.tcl > $(VIEW_WORK)/model_$*.log 2>&1 || { tail -n 20 $(VIEW_WORK)/model_$*.log; exit 1; }

$(VIEW_WORK)/model_alone.sdc: $(VIEW_WORK)/model.sdc scripts/views_sdc $(call view_arrivals,model)
	scripts/views_sdc write --mode func --sdc $< --database $(VIEW_DB) --out $@ --arrivals $(filter %.arrival,$^)

$(VIEW_LIBS): $(VIEW_DIR)/ctb_%.lib: $(VIEW_WORK)/ctb_%_nominal.lib $(VIEW_WORK)/model_alone.sdc scripts/views_liberty
	$(call view_liberty,fit,$*) --sdc $(VIEW_WORK)/model_alone.sdc --ports $(VIEW_WORK)/model_$*.ports \
	  --nominal $< --out $@ --out-min $(VIEW_DIR)/ctb_$*_min.lib

$(VIEW_DIR)/ctb_%_min.lib: $(VIEW_DIR)/ctb_%.lib ;

# The ECO database's views, on the updated kit's layer RC and extraction
# rules, which the kit update and ECO stages build
.PHONY: views-eco
views-eco: kit-update eco-gds
	$(MAKE) views VIEW_NAME=ctb_eco VIEW_DB=$(ECO_BUILD) VIEW_RC=$(KIT_BUILD)/setRC.tcl VIEW_RULES=$(KIT_BUILD)/rcx_patterns.rules

# Each check on its spoiled case: exits 1 only when all three fail as the
# cases in tests/cases/ expect
views-check-bad: $(VIEW_FILES) $(VIEW_WORK)/flow_func_SS.ports $(VIEW_WORK)/alone_spoiled_SS.ports
	@if $(PYTHON_EXE) scripts/lef_check --lef $(VIEW_DIR)/ctb.lef --gds $(VIEW_DIR)/ctb.gds --test tests/cases/lef_bad.toml \
	    && $(call view_liberty,check,SS) --sdc $(VIEW_DIR)/ctb_func.sdc --ports $(VIEW_WORK)/flow_func_SS.ports \
	      --liberty $(VIEW_DIR)/ctb_SS.lib --liberty-min $(VIEW_DIR)/ctb_SS_min.lib --test tests/cases/liberty_bad.toml \
	    && { scripts/views_sdc compare $(VIEW_WORK)/alone_spoiled_SS.ports $(VIEW_WORK)/flow_func_SS.ports; test $$? -eq 1; }; then \
	  echo "views-check-bad: the LEF, Liberty and SDC checks failed on their spoiled views, as they must"; exit 1; \
	else \
	  echo "views-check-bad: a check did not fail as its case expects"; exit 0; \
	fi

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
ECO_SETTINGS = 5 Global placement|7 Electrical|7 Setup|8 Clock|9 Global route|12 Kit update|12 ECO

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

$(ECO_STAMPS)/13_eco_route: $(ECO_BUILD)/12_eco.odb flow/13_eco_route.tcl $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|8 Clock|9 Global route|10 Detailed route|12 ECO) gate $(ROUTE_GATE))

$(ECO_BUILD)/13_eco_route.odb: $(ECO_STAMPS)/13_eco_route
	$(call eco_stage,13_eco_route,$(ROUTE_THREADS))

$(ECO_STAMPS)/14_eco_final: $(ECO_BUILD)/13_eco_route.odb flow/14_eco_final.tcl $(KIT_BUILD)/dont_use.tcl \
                            $(CORNER_STAGE_INPUTS) FORCE
	$(call content_stamp,$(call settings_hash,5 Global placement|8 Clock|11 Fill|12 Kit update))

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/14_eco_final
	$(call eco_stage,14_eco_final,$(ROUTE_THREADS))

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
	signoff run signoff/ctb_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/ctb_eco

scan-shift-eco: eco-final
	scripts/scan_shift_check --netlist $(ECO_BUILD)/final.v --chains $(CTB_BUILD)/8_cts_scan_chains.txt \
	  --work $(ECO_BUILD)/checks/scan_shift

slvt-share-eco: eco-final
	scripts/slvt_share $(ECO_BUILD)/final.odb

# ============================================================================
# Documents and continuous integration
# ============================================================================

DOCUMENTS := doc/specification.rst doc/interface.rst doc/design_review.rst doc/verification.rst \
             doc/integration.rst doc/eco.rst README.rst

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
