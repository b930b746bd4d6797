# ============================================================================
# Makefile : implementation flow of Ciampino-IPF
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

IPF_ROOT    := $(CURDIR)
FLOW_HOME   ?= /opt/orfs/flow
BUILD       := $(IPF_ROOT)/build/flow
THREADS     := 4

export IPF_ROOT FLOW_HOME

.PHONY: test all help platform synth-slice synth-top slice top ci pin-order abstract \
        images check-no-128x64 FORCE
FORCE:

all: slice top images

help:
	@echo "ci                     slice through global placement, with its checks"
	@echo "slice                  slice through detailed placement, timing, abstract, checks"
	@echo "top                    top through detailed placement on the slice abstract"
	@echo "images                 layout pictures of both placed levels under runs/"
	@echo "platform               run-time copy of the ASAP7 platform"
	@echo "synth-slice synth-top  ORFS synthesis of one level"
	@echo "pin-order              regenerate the slice pin-order file"
	@echo "LEVEL-STAGE            one stage, for example ipf_slice-4_scan"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of its inputs and the settings given in $(2). It is
# rewritten only when they change, so a rule that depends on it reruns on a
# change of content and never on a change of date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) ; printf '%s\n' $(2) ; } > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "inputs changed: $@" ; fi
endef

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

# The copy drops the withdrawn 128x64 register file and changes nothing else.
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR    := $(BUILD)/platform/asap7
WITHDRAWN       := lef/fakeregfile_128x64.lef \
                   lib/NLDM/fakeregfile_128x64.lib \
                   verilog/fakeregfile_128x64.v
export PLATFORM_DIR

$(BUILD)/platform.stamp: FORCE
	$(call stamp,$(shell find $(PLATFORM_SOURCE) -type f | sort),$(WITHDRAWN))

$(PLATFORM_DIR)/config.mk: $(BUILD)/platform.stamp
	rm -rf $(PLATFORM_DIR)
	mkdir -p $(dir $(PLATFORM_DIR))
	cp -a $(PLATFORM_SOURCE) $(PLATFORM_DIR)
	rm $(addprefix $(PLATFORM_DIR)/,$(WITHDRAWN))
	diff -rq $(PLATFORM_SOURCE) $(PLATFORM_DIR) | sort > $(BUILD)/platform.diff || true
	for file in $(WITHDRAWN) ; do \
	  echo "Only in $(PLATFORM_SOURCE)/$$(dirname $$file): $$(basename $$file)" ; \
	done | sort | cmp - $(BUILD)/platform.diff
	touch $@

platform: $(PLATFORM_DIR)/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Units that belong to the slice. The top reads the slice as a black box, so
# their files stay out of its synthesis.
SLICE_UNITS := ipf_slice ipf_ingress ipf_header_ctx ipf_planner \
               ipf_payload_store ipf_rewriter ipf_packer ipf_egress \
               ipf_sequencer ipf_sram_64x64
RTL_FILES   := $(wildcard $(IPF_ROOT)/rtl/*.v)
SLICE_TOP   ?= $(IPF_ROOT)/rtl/ipf_slice.v
TOP_TOP     ?= $(IPF_ROOT)/rtl/ipf_top.v

IPF_SLICE_VERILOG := $(SLICE_TOP) \
  $(filter-out $(IPF_ROOT)/rtl/ipf_slice.v $(IPF_ROOT)/rtl/ipf_top.v,$(RTL_FILES))
IPF_TOP_VERILOG   := $(TOP_TOP) \
  $(filter-out $(IPF_ROOT)/rtl/ipf_top.v $(patsubst %,$(IPF_ROOT)/rtl/%.v,$(SLICE_UNITS)),$(RTL_FILES))
IPF_SLICE_ABSTRACT := $(BUILD)/ipf_slice/abstract
export IPF_SLICE_VERILOG IPF_TOP_VERILOG IPF_SLICE_ABSTRACT

# Yosys maps every flop to DFFHQx4, which has no scan twin, unless it is
# barred here. The platform sets DONT_USE_CELLS itself, so this list goes on
# the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_WORK := $(BUILD)/orfs
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(IPF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(ORFS_WORK) \
         PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
         DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(1)/base

$(BUILD)/ipf_slice/synth.stamp: $(PLATFORM_DIR)/config.mk FORCE
	$(call stamp,$(IPF_SLICE_VERILOG) flow/ipf_slice/config.mk flow/ipf_slice/func.sdc $(BUILD)/platform.stamp,$(DONT_USE))

$(BUILD)/ipf_top/synth.stamp: $(PLATFORM_DIR)/config.mk $(IPF_SLICE_ABSTRACT)/ipf_slice.lef FORCE
	$(call stamp,$(IPF_TOP_VERILOG) flow/ipf_top/config.mk flow/ipf_top/func.sdc $(BUILD)/platform.stamp \
	  $(IPF_SLICE_ABSTRACT)/ipf_slice.lef $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib,$(DONT_USE))

$(BUILD)/%/1_synth.odb: $(BUILD)/%/synth.stamp
	$(call ORFS,$*) clean_synth
	$(call ORFS,$*) synth 2>&1 | tee $(BUILD)/$*/synth.log | grep -E "^(Error|ERROR)|Chip area|Number of cells" || true
	test -s $(call ORFS_RESULTS,$*)/1_synth.odb
	cp $(call ORFS_RESULTS,$*)/1_synth.odb $@
	cp $(call ORFS_RESULTS,$*)/1_2_yosys.v $(BUILD)/$*/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/$*/base/synth_stat.txt $(BUILD)/$*/synth_stat.txt
	scripts/check_no_128x64 $(BUILD)/$*/1_synth.v

synth-slice: $(BUILD)/ipf_slice/1_synth.odb
synth-top: $(BUILD)/ipf_top/1_synth.odb

check-no-128x64:
	scripts/check_no_128x64 $(wildcard $(BUILD)/ipf_slice/*.v $(BUILD)/ipf_top/*.v)

# ----------------------------------------------------------------------------
# Own stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own. It reruns
# when its script, the level's settings or constraints, or its input change.
COMMON_TCL := flow/common/setup.tcl flow/common/floorplan_util.tcl

OPENROAD = IPF_LEVEL=$(1) IPF_INPUT=$(2) IPF_OUTPUT=$(3) IPF_REPORTS=$(BUILD)/$(1)/reports \
           IPF_CORNER=$(or $(5),SS) /usr/bin/time -f "elapsed %e s, peak %M kB" \
           openroad -no_init -threads $(THREADS) -exit $(4)

# $(1) level, $(2) stage, $(3) script, $(4) input database, $(5) other inputs
define flow_stage
$(BUILD)/$(1)/$(2).stamp: $(4) FORCE
	$$(call stamp,$(3) $(4) $(5) $(COMMON_TCL) flow/$(1)/settings.tcl flow/$(1)/func.sdc)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call OPENROAD,$(1),$(4),$$@,$(3)) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
	test -s $$@
endef

# Slice
$(eval $(call flow_stage,ipf_slice,2_floorplan,flow/ipf_slice/floorplan.tcl,$(BUILD)/ipf_slice/1_synth.odb,flow/ipf_slice/pin_order.txt))
$(eval $(call flow_stage,ipf_slice,3_pdn,flow/ipf_slice/pdn.tcl,$(BUILD)/ipf_slice/2_floorplan.odb))
$(eval $(call flow_stage,ipf_slice,4_scan,flow/common/scan_swap.tcl,$(BUILD)/ipf_slice/3_pdn.odb))
$(eval $(call flow_stage,ipf_slice,5_global_place,flow/common/global_place.tcl,$(BUILD)/ipf_slice/4_scan.odb,flow/common/scan_stitch.tcl))
$(eval $(call flow_stage,ipf_slice,6_detail_place,flow/common/detail_place.tcl,$(BUILD)/ipf_slice/5_global_place.odb))

# Top, placed on the abstract of the placed slice
$(eval $(call flow_stage,ipf_top,2_floorplan,flow/ipf_top/floorplan.tcl,$(BUILD)/ipf_top/1_synth.odb,$(IPF_SLICE_ABSTRACT)/ipf_slice.lef))
$(eval $(call flow_stage,ipf_top,3_pdn,flow/ipf_top/pdn.tcl,$(BUILD)/ipf_top/2_floorplan.odb))
$(eval $(call flow_stage,ipf_top,4_scan,flow/common/scan_swap.tcl,$(BUILD)/ipf_top/3_pdn.odb))
$(eval $(call flow_stage,ipf_top,5_global_place,flow/common/global_place.tcl,$(BUILD)/ipf_top/4_scan.odb,flow/common/scan_stitch.tcl))
$(eval $(call flow_stage,ipf_top,6_detail_place,flow/common/detail_place.tcl,$(BUILD)/ipf_top/5_global_place.odb))

pin-order:
	scripts/gen_pin_order rtl/ipf_slice.v flow/ipf_slice/pin_order.txt

# Stage shortcuts, for example make ipf_slice-2_floorplan
STAGE_NAMES := 2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place
$(foreach level,ipf_slice ipf_top,$(foreach stage,$(STAGE_NAMES),\
  $(eval .PHONY: $(level)-$(stage))$(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).odb)))

# Placed timing at the slow corner
$(BUILD)/%/reports/5_global_place_timing.txt: $(BUILD)/%/5_global_place.odb flow/common/report_timing.tcl
	$(call OPENROAD,$*,$<,none,flow/common/report_timing.tcl) 2>&1 | tee $(BUILD)/$*/logs/5_report_timing.log
	test -s $@

$(BUILD)/%/reports/6_detail_place_timing.txt: $(BUILD)/%/6_detail_place.odb flow/common/report_timing.tcl
	$(call OPENROAD,$*,$<,none,flow/common/report_timing.tcl) 2>&1 | tee $(BUILD)/$*/logs/6_report_timing.log
	test -s $@

$(foreach level,ipf_slice ipf_top,\
  $(eval .PHONY: $(level)-timing)$(eval $(level)-timing: $(BUILD)/$(level)/reports/6_detail_place_timing.txt))

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

# LEF from the placed slice and one timing model a corner, each in its own
# session with the sign-off constraints
ABSTRACT_INPUT := $(BUILD)/ipf_slice/6_detail_place.odb

$(IPF_SLICE_ABSTRACT)/ipf_slice.lef $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib &: $(ABSTRACT_INPUT) flow/common/abstract.tcl
	@mkdir -p $(IPF_SLICE_ABSTRACT)
	IPF_SDC=flow/ipf_slice/func.sdc $(call OPENROAD,ipf_slice,$<,$@,flow/common/abstract.tcl,SS) \
	  2>&1 | tee $(BUILD)/ipf_slice/logs/abstract_ss.log
	test -s $(IPF_SLICE_ABSTRACT)/ipf_slice.lef && test -s $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib

$(IPF_SLICE_ABSTRACT)/ipf_slice_%.lib: $(ABSTRACT_INPUT) flow/common/abstract.tcl
	@mkdir -p $(IPF_SLICE_ABSTRACT)
	IPF_SDC=flow/ipf_slice/func.sdc $(call OPENROAD,ipf_slice,$<,$@,flow/common/abstract.tcl,$(shell echo $* | tr a-z A-Z)) \
	  2>&1 | tee $(BUILD)/ipf_slice/logs/abstract_$*.log
	test -s $@

abstract: $(IPF_SLICE_ABSTRACT)/ipf_slice.lef $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib \
          $(IPF_SLICE_ABSTRACT)/ipf_slice_tt.lib $(IPF_SLICE_ABSTRACT)/ipf_slice_ff.lib

# ----------------------------------------------------------------------------
# Levels and CI
# ----------------------------------------------------------------------------

slice: ipf_slice-timing abstract
	scripts/check_placed ipf_slice $(BUILD)/ipf_slice/6_detail_place.odb flow/ipf_slice/func.sdc flow/ipf_slice/shift.sdc
	scripts/check_floorplan ipf_slice $(BUILD)/ipf_slice/6_detail_place.odb

top: ipf_top-timing
	scripts/check_no_128x64 $(BUILD)/ipf_top/1_synth.v
	scripts/check_placed ipf_top $(BUILD)/ipf_top/6_detail_place.odb flow/ipf_top/func.sdc flow/ipf_top/shift.sdc
	scripts/check_floorplan ipf_top $(BUILD)/ipf_top/6_detail_place.odb

# The slice through global placement with its constraint, macro, supply,
# floorplan and scan checks
ci: $(BUILD)/ipf_slice/reports/5_global_place_timing.txt
	scripts/check_no_128x64 $(BUILD)/ipf_slice/1_synth.v
	scripts/check_placed ipf_slice $(BUILD)/ipf_slice/5_global_place.odb flow/ipf_slice/func.sdc flow/ipf_slice/shift.sdc
	scripts/check_floorplan ipf_slice $(BUILD)/ipf_slice/5_global_place.odb

# Layout pictures of the placed levels, rendered without a display
IMAGE_WIDTH_ipf_slice := 800
IMAGE_WIDTH_ipf_top   := 2000

runs/%_placed.png: $(BUILD)/%/6_detail_place.odb flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen IPF_INPUT=$< IPF_OUTPUT=$@ IPF_IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	  openroad -no_init -threads $(THREADS) -exit flow/common/save_image.tcl
	test -s $@

images: runs/ipf_slice_placed.png runs/ipf_top_placed.png

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The README's test command: model, bench and mutants at both levels, the
# four-state run, the slice flow through global placement and the early
# sign-off of both levels
test:
	scripts/run_tests
