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

OPENROAD := openroad -threads 4 -no_init -exit
YOSYS    := yosys
STAMPS   := $(CTB_BUILD)/stamps
LOGS     := $(CTB_BUILD)/logs
REPORTS  := $(CTB_BUILD)/reports

FLOW_SETTINGS := flow/config.tcl

# Hashes of the prerequisites and of the settings given as $(1)
define content_stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan scan_swap pdn global_place scan_stitch place ci-place clean-flow

synth:        $(CTB_BUILD)/1_synth.v
floorplan:    $(CTB_BUILD)/2_floorplan.odb
scan_swap:    $(CTB_BUILD)/3_scan_swap.odb
pdn:          $(CTB_BUILD)/4_pdn.odb
global_place: $(CTB_BUILD)/5_gpl.odb
scan_stitch:  $(CTB_BUILD)/6_scan_stitch.odb
place:        $(CTB_BUILD)/7_place.odb $(CTB_BUILD)/7_place.png

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/1_synth: $(CTB_RTL) flow/1_synth.tcl $(FLOW_SETTINGS) FORCE
	$(call content_stamp,$(CTB_RTL))

$(CTB_BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(YOSYS) -c flow/1_synth.tcl -q -l $(LOGS)/1_synth.log

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------

$(STAMPS)/2_floorplan: $(CTB_BUILD)/1_synth.v flow/2_floorplan.tcl scripts/floorplan_plan.tcl \
                       $(FLOW_SETTINGS) FORCE
	$(call content_stamp)

$(CTB_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/2_floorplan.tcl > /dev/null

# ----------------------------------------------------------------------------
# 3 Scan flop swap
# ----------------------------------------------------------------------------

$(STAMPS)/3_scan_swap: $(CTB_BUILD)/2_floorplan.odb flow/3_scan_swap.tcl $(CTB_SCAN_SWAP) \
                       $(FLOW_SETTINGS) FORCE
	$(call content_stamp)

$(CTB_BUILD)/3_scan_swap.odb: $(STAMPS)/3_scan_swap
	$(OPENROAD) -log $(LOGS)/3_scan_swap.log flow/3_scan_swap.tcl > /dev/null

# ----------------------------------------------------------------------------
# 4 Power grid
# ----------------------------------------------------------------------------

$(STAMPS)/4_pdn: $(CTB_BUILD)/3_scan_swap.odb flow/4_pdn.tcl $(FLOW_SETTINGS) FORCE
	$(call content_stamp)

$(CTB_BUILD)/4_pdn.odb: $(STAMPS)/4_pdn
	$(OPENROAD) -log $(LOGS)/4_pdn.log flow/4_pdn.tcl > /dev/null

# ----------------------------------------------------------------------------
# 5 Global placement
# ----------------------------------------------------------------------------

$(STAMPS)/5_gpl: $(CTB_BUILD)/4_pdn.odb flow/5_gpl.tcl flow/load_timing.tcl $(CTB_SDC) \
                 $(FLOW_SETTINGS) FORCE
	$(call content_stamp)

$(CTB_BUILD)/5_gpl.odb: $(STAMPS)/5_gpl
	$(OPENROAD) -log $(LOGS)/5_gpl.log flow/5_gpl.tcl > /dev/null

# ----------------------------------------------------------------------------
# 6 Scan chain stitching
# ----------------------------------------------------------------------------

$(STAMPS)/6_scan_stitch: $(CTB_BUILD)/5_gpl.odb flow/6_scan_stitch.tcl $(CTB_SCAN_STITCH) \
                         $(FLOW_SETTINGS) FORCE
	$(call content_stamp)

$(CTB_BUILD)/6_scan_stitch.odb: $(STAMPS)/6_scan_stitch
	$(OPENROAD) -log $(LOGS)/6_scan_stitch.log flow/6_scan_stitch.tcl > /dev/null

# ----------------------------------------------------------------------------
# 7 Detailed placement and repair
# ----------------------------------------------------------------------------

$(STAMPS)/7_place: $(CTB_BUILD)/6_scan_stitch.odb flow/7_place.tcl flow/load_timing.tcl $(CTB_SDC) \
                   $(FLOW_SETTINGS) FORCE
	$(call content_stamp)

$(CTB_BUILD)/7_place.odb: $(STAMPS)/7_place
	$(OPENROAD) -log $(LOGS)/7_place.log flow/7_place.tcl > /dev/null

$(CTB_BUILD)/7_place.png: $(CTB_BUILD)/7_place.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(CTB_BUILD)/7_place.def $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Placement, failing on what the tools report: unconstrained endpoints, SDC
# names that match nothing, illegal macros and unconnected supplies
ci-place: place
	tclsh scripts/check_place_reports.tcl $(CTB_BUILD)

clean-flow:
	rm -rf $(CTB_BUILD)
