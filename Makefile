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
        images check-no-128x64 slice-final top-final layout routed-images signoff handoff FORCE
FORCE:

all: slice top images

help:
	@echo "ci                     slice through global placement, with its checks"
	@echo "slice                  slice through detailed placement, timing, abstract, checks"
	@echo "top                    top through detailed placement on the slice abstract"
	@echo "images                 layout pictures of both placed levels under runs/"
	@echo "slice-final            slice to GDS, then its abstract from the routed slice"
	@echo "top-final              top to GDS on the routed slice's abstract"
	@echo "layout                 both levels to GDS and the routed pictures under runs/"
	@echo "handoff                both levels to GDS, then the hand-off views in build/handoff"
	@echo "signoff                layout and hand-off views, then the sign-off command and own scripts"
	@echo "platform               run-time copy of the ASAP7 platform"
	@echo "synth-slice synth-top  ORFS synthesis of one level"
	@echo "pin-order              regenerate the slice pin-order file"
	@echo "LEVEL-STAGE            one stage, for example ipf_slice-4_scan"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of its inputs and the settings given in $(2). It is
# rewritten only when they change, so a rule that depends on it reruns on a
# change of content and never on a change of date alone. Paths are taken
# relative to the checkout, in the settings too, so that another checkout on
# the same build folder writes the same stamp. (With the checkout's path left
# in a stage's IPF_SPEF, a second checkout ran the slice's route repair and
# every stage after it again.)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(patsubst $(IPF_ROOT)/%,%,$(1)) ; printf '%s\n' $(subst $(IPF_ROOT)/,,$(2)) ; } > $@.new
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

# The slice abstract that the top is built on. The routed slice's, which the
# hand-off and sign-off read, stands in abstract/. One taken from an earlier
# stage (ABSTRACT_STAGE, see below) stands in a folder of its own, so that it
# never replaces the routed one.
ABSTRACT_STAGE     ?= 6_detail_place
IPF_SLICE_ABSTRACT := $(BUILD)/ipf_slice/abstract$(if $(filter-out final,$(ABSTRACT_STAGE)),_$(ABSTRACT_STAGE))
export IPF_SLICE_ABSTRACT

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
export IPF_SLICE_VERILOG IPF_TOP_VERILOG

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

# Yosys names some nets after the full path of their source file, and one such
# name in the slice decides the mirror orientation of three cells in detailed
# placement. The checkout's path is therefore taken out of the netlist before
# the database is made from it, so that every checkout builds the same layout.
$(BUILD)/%/1_synth.odb: $(BUILD)/%/synth.stamp
	$(call ORFS,$*) clean_synth
	$(call ORFS,$*) $(call ORFS_RESULTS,$*)/1_2_yosys.v 2>&1 | tee $(BUILD)/$*/synth.log | grep -E "^(Error|ERROR)|Chip area|Number of cells" || true
	test -s $(call ORFS_RESULTS,$*)/1_2_yosys.v
	perl -pi -e 's/\Q$$ENV{IPF_ROOT}\E\///g' $(call ORFS_RESULTS,$*)/1_2_yosys.v
	! grep -q -F '$(IPF_ROOT)/' $(call ORFS_RESULTS,$*)/1_2_yosys.v
	$(call ORFS,$*) synth 2>&1 | tee -a $(BUILD)/$*/synth.log | grep -E "^(Error|ERROR)" || true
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

# $(1) level, $(2) stage, $(3) script, $(4) input database, $(5) other inputs,
# $(6) environment of the stage
define flow_stamp
$(BUILD)/$(1)/$(2).stamp: $(4) $(5) FORCE
	$$(call stamp,$(3) $(4) $(5) $(COMMON_TCL) flow/$(1)/settings.tcl flow/$(1)/func.sdc,$(6))
endef

define flow_stage
$(call flow_stamp,$(1),$(2),$(3),$(4),$(5),$(6))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$(6) $$(call OPENROAD,$(1),$(4),$$@,$(3)) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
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
$(eval $(call flow_stage,ipf_top,5_global_place,flow/common/global_place.tcl,$(BUILD)/ipf_top/4_scan.odb,flow/common/scan_stitch.tcl flow/ipf_top/pre_place.tcl))
$(eval $(call flow_stage,ipf_top,6_detail_place,flow/common/detail_place.tcl,$(BUILD)/ipf_top/5_global_place.odb))

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

# The tree, the global route and the routed level repair at SS and FF in one
# session. Routing takes 12 threads: the top is routed only once the slice is,
# on its routed abstract, so the two never route side by side.
ROUTE_THREADS := 12
REPAIR_ENV    := IPF_CORNERS="SS FF" IPF_THREADS=$(THREADS)
ROUTE_ENV     := IPF_CORNERS="SS FF" IPF_THREADS=$(ROUTE_THREADS)
TREE_TCL      := flow/common/clock_util.tcl flow/common/stage_report.tcl

# The top's repair reads the slice views of both corners
VIEWS_ipf_slice :=
VIEWS_ipf_top   := $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib $(IPF_SLICE_ABSTRACT)/ipf_slice_ff.lib

$(foreach level,ipf_slice ipf_top,$(eval \
  $(call flow_stage,$(level),7_clock_tree,flow/common/clock_tree.tcl,$(BUILD)/$(level)/6_detail_place.odb,$(TREE_TCL) $(VIEWS_$(level)),$(REPAIR_ENV))))
$(foreach level,ipf_slice ipf_top,$(eval \
  $(call flow_stage,$(level),8_global_route,flow/common/global_route.tcl,$(BUILD)/$(level)/7_clock_tree.odb,flow/common/stage_report.tcl $(VIEWS_$(level)),$(ROUTE_ENV))))
$(eval $(call flow_stage,ipf_slice,9_detail_route,flow/common/detail_route.tcl,$(BUILD)/ipf_slice/8_global_route.odb,,$(ROUTE_ENV)))

# The top's detailed route can end with a few violations that its passes no
# longer move. Its database is then kept, and the route fix removes the wires
# at each marker and routes them again (flow/common/route_fix.tcl), which
# fails where any violation is left. A database with violations that is newer
# than the stage's stamp is taken up again rather than routed anew.
$(eval $(call flow_stamp,ipf_top,9_detail_route,flow/common/detail_route.tcl,$(BUILD)/ipf_top/8_global_route.odb,$(VIEWS_ipf_top),$(ROUTE_ENV)))
$(BUILD)/ipf_top/9_detail_route.odb: $(BUILD)/ipf_top/9_detail_route.stamp
	@mkdir -p $(BUILD)/ipf_top/logs
	if [ -s $@.failed ] && [ $@.failed -nt $< ]; then \
	  echo "9_detail_route: the routed database with violations is taken up again" ; \
	else \
	  rm -f $@.failed ; \
	  $(ROUTE_ENV) $(call OPENROAD,ipf_top,$(BUILD)/ipf_top/8_global_route.odb,$@,flow/common/detail_route.tcl) \
	    2>&1 | tee $(BUILD)/ipf_top/logs/9_detail_route.log || test -s $@.failed ; \
	fi
	test -s $@ || cp $@.failed $@
$(eval $(call flow_stage,ipf_top,9_route_fix,flow/common/route_fix.tcl,$(BUILD)/ipf_top/9_detail_route.odb,$(BUILD)/ipf_top/reports/9_route_drc.rpt,$(ROUTE_ENV)))

# The route fix reads the markers from the router's report
$(BUILD)/ipf_top/reports/9_route_drc.rpt: $(BUILD)/ipf_top/9_detail_route.odb
	test -f $@

# Routed database of each level, which extraction and the route repair read
ROUTED_ipf_slice := 9_detail_route
ROUTED_ipf_top   := 9_route_fix

$(foreach level,ipf_slice ipf_top,$(eval \
  $(call flow_stage,$(level),9_route_repair,flow/common/route_repair.tcl,$(BUILD)/$(level)/$(ROUTED_$(level)).odb,flow/common/stage_report.tcl $(BUILD)/$(level)/9_detail_route.spef $(VIEWS_$(level)),$(ROUTE_ENV) IPF_SPEF=$(BUILD)/$(level)/9_detail_route.spef)))

# Electrical and hold repair on the extracted routes, routed again. On the
# top built from repair trees it upsized the return bus's drivers, and the
# incremental route then took their nets on detours (rsp_data[389] 477 um
# long against 209 um) that read up to 869.6 ps of slew (runs/top_route.rst).
# On the chained top the return bus reads no pin over the ECO's margin, and
# the route ECO runs after the Vt ECO and the slew split there. The Vt ECO's
# faster launch clock gate moves the top's mean clock arrival, to which the
# port budgets are set, and with it the register that the budgets reference
# (227.8 ps at FF before, 222.2 ps after). The route ECO then mends the
# slices' tx_tready and rx inputs, whose hold reads down to -14.4 ps at FF
# with their input buffers at the slowest flavour already.
$(eval $(call flow_stage,ipf_slice,9_route_eco,flow/common/route_eco.tcl,$(BUILD)/ipf_slice/9_route_repair.odb,$(BUILD)/ipf_slice/9_detail_route.spef flow/common/resize_util.tcl,$(ROUTE_ENV) IPF_SPEF=$(BUILD)/ipf_slice/9_detail_route.spef))

# On the top, the return bus's launch clock gate, the drivers of its slow
# nets and the core reset's repeaters take their SLVT flavour, which leaves
# the route as it is (flow/ipf_top/vt_eco.tcl)
$(eval $(call flow_stage,ipf_top,9_vt_eco,flow/ipf_top/vt_eco.tcl,$(BUILD)/ipf_top/9_route_repair.odb,$(BUILD)/ipf_top/9_detail_route.spef flow/common/resize_util.tcl $(VIEWS_ipf_top),$(ROUTE_ENV) IPF_SPEF=$(BUILD)/ipf_top/9_detail_route.spef))

# The loads that the strongest driver of their net still leaves over the
# route ECO's margin go onto a buffer of their own, which the route ECO then
# routes (flow/ipf_top/slew_split.tcl)
$(eval $(call flow_stage,ipf_top,9_slew_split,flow/ipf_top/slew_split.tcl,$(BUILD)/ipf_top/9_vt_eco.odb,$(BUILD)/ipf_top/9_detail_route.spef flow/common/resize_util.tcl $(VIEWS_ipf_top),$(ROUTE_ENV) IPF_SPEF=$(BUILD)/ipf_top/9_detail_route.spef))
$(eval $(call flow_stage,ipf_top,9_route_eco,flow/common/route_eco.tcl,$(BUILD)/ipf_top/9_slew_split.odb,$(BUILD)/ipf_top/9_detail_route.spef flow/common/resize_util.tcl $(VIEWS_ipf_top),$(ROUTE_ENV) IPF_SPEF=$(BUILD)/ipf_top/9_detail_route.spef))
FINAL_INPUT_ipf_slice := 9_route_eco
FINAL_INPUT_ipf_top   := 9_route_eco

# Parasitics of the routes, in a session of their own. The SPEF carries a
# date, so extraction is stamped by content like the stages, or a new checkout
# would extract again and rerun every stage that reads the SPEF.
define extract_stage
$(BUILD)/$(1)/9_extract.stamp: $(BUILD)/$(1)/$(ROUTED_$(1)).odb FORCE
	$$(call stamp,$(BUILD)/$(1)/$(ROUTED_$(1)).odb flow/common/extract.tcl $(COMMON_TCL))

$(BUILD)/$(1)/9_detail_route.spef: $(BUILD)/$(1)/9_extract.stamp
	$$(call OPENROAD,$(1),$(BUILD)/$(1)/$(ROUTED_$(1)).odb,$$@,flow/common/extract.tcl) 2>&1 | tee $(BUILD)/$(1)/logs/9_extract.log
	test -s $$@
endef
$(foreach level,ipf_slice ipf_top,$(eval $(call extract_stage,$(level))))
$(foreach level,ipf_slice ipf_top,$(eval \
  $(call flow_stage,$(level),final,flow/common/final.tcl,$(BUILD)/$(level)/$(FINAL_INPUT_$(level)).odb,flow/common/stage_report.tcl $(VIEWS_$(level)),$(ROUTE_ENV))))

# GDS from the final DEF with the platform's layer map, the cells kept as
# instances. The layer file names its LEFs relative to the DEF's folder, or
# the stream loses its vias with only a warning. The register files and SRAMs
# have no GDS and stay empty cells.
CELL_LEFS     := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
CELL_GDS      := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
                 asap7sc7p5t_28_SL_220121a.gds)
MACRO_LEFS_ipf_slice := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LEFS_ipf_top   := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                        $(IPF_SLICE_ABSTRACT)/ipf_slice.lef
MACRO_GDS_ipf_slice  :=
MACRO_GDS_ipf_top    := $(BUILD)/ipf_slice/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/klayout.lyt --lef-files $(CELL_LEFS) $(MACRO_LEFS_$*) --reference-dir $(BUILD)/$*
	cd $(BUILD)/$* && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS_$*)" -rd seal_file= -rd out_file=final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee logs/gds.log
	test -s $@

# The top streams the routed slice into each of its four copies
$(BUILD)/ipf_top/final.gds: $(BUILD)/ipf_slice/final.gds

STAGE_NAMES += 7_clock_tree 8_global_route 9_detail_route 9_route_repair final
.PHONY: ipf_top-9_route_fix
ipf_top-9_route_fix: $(BUILD)/ipf_top/9_route_fix.odb

pin-order:
	scripts/gen_pin_order rtl/ipf_slice.v flow/ipf_slice/pin_order.txt

# The top's stages from the tree on are built only on the routed slice's
# abstract. Asked for on another, make would rebuild the top on that one.
TOP_ROUTED_GOALS := $(addprefix ipf_top-,7_clock_tree 8_global_route 9_detail_route 9_route_fix \
                    9_route_repair 9_vt_eco 9_slew_split 9_route_eco final)
ifneq ($(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_STAGE),final)
$(error $(filter $(TOP_ROUTED_GOALS),$(MAKECMDGOALS)) reads the routed slice's abstract: add ABSTRACT_STAGE=final)
endif
endif

# Stage shortcuts, for example make ipf_slice-2_floorplan
STAGE_NAMES += 2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place
$(foreach level,ipf_slice ipf_top,$(foreach stage,$(STAGE_NAMES),\
  $(eval .PHONY: $(level)-$(stage))$(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).odb)))
.PHONY: ipf_slice-9_route_eco ipf_top-9_vt_eco ipf_top-9_slew_split ipf_top-9_route_eco
ipf_slice-9_route_eco: $(BUILD)/ipf_slice/9_route_eco.odb
ipf_top-9_vt_eco: $(BUILD)/ipf_top/9_vt_eco.odb
ipf_top-9_slew_split: $(BUILD)/ipf_top/9_slew_split.odb
ipf_top-9_route_eco: $(BUILD)/ipf_top/9_route_eco.odb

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

# LEF and one timing model a corner, each in its own session with the sign-off
# constraints. CI takes it from the placed slice. The final top takes it from
# the routed slice and its extracted parasitics (ABSTRACT_STAGE=final), which
# the layout targets below set.
ABSTRACT_INPUT := $(BUILD)/ipf_slice/$(ABSTRACT_STAGE).odb
ABSTRACT_SPEF  := $(if $(filter final,$(ABSTRACT_STAGE)),$(BUILD)/ipf_slice/final.spef)
ABSTRACT_ENV    = IPF_SDC=flow/ipf_slice/func.sdc $(if $(ABSTRACT_SPEF),IPF_SPEF=$(ABSTRACT_SPEF)) \
                  $(if $(filter-out 6_detail_place,$(ABSTRACT_STAGE)),IPF_TREE_BUILT=1)

$(IPF_SLICE_ABSTRACT)/abstract.stamp: $(ABSTRACT_INPUT) FORCE
	$(call stamp,$(ABSTRACT_INPUT) $(ABSTRACT_SPEF) flow/common/abstract.tcl $(COMMON_TCL) \
	  flow/ipf_slice/settings.tcl flow/ipf_slice/func.sdc,$(ABSTRACT_STAGE))

$(IPF_SLICE_ABSTRACT)/ipf_slice.lef $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib &: $(IPF_SLICE_ABSTRACT)/abstract.stamp
	@mkdir -p $(IPF_SLICE_ABSTRACT) $(BUILD)/ipf_slice/logs
	$(ABSTRACT_ENV) $(call OPENROAD,ipf_slice,$(ABSTRACT_INPUT),$(IPF_SLICE_ABSTRACT)/ipf_slice.lef,flow/common/abstract.tcl,SS) \
	  2>&1 | tee $(BUILD)/ipf_slice/logs/abstract_ss.log
	test -s $(IPF_SLICE_ABSTRACT)/ipf_slice.lef && test -s $(IPF_SLICE_ABSTRACT)/ipf_slice_ss.lib

$(IPF_SLICE_ABSTRACT)/ipf_slice_%.lib: $(IPF_SLICE_ABSTRACT)/abstract.stamp
	@mkdir -p $(IPF_SLICE_ABSTRACT) $(BUILD)/ipf_slice/logs
	$(ABSTRACT_ENV) $(call OPENROAD,ipf_slice,$(ABSTRACT_INPUT),$@,flow/common/abstract.tcl,$(shell echo $* | tr a-z A-Z)) \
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

# Both levels to GDS. The routed slice gives the abstract that the top is
# built on, so the top's stages run in a second make with that abstract.
slice-final: $(BUILD)/ipf_slice/final.gds
	$(MAKE) --no-print-directory ABSTRACT_STAGE=final abstract

top-final: slice-final
	$(MAKE) --no-print-directory ABSTRACT_STAGE=final $(BUILD)/ipf_top/final.gds
	scripts/check_no_128x64 $(BUILD)/ipf_top/final.v $(BUILD)/ipf_slice/final.v

layout: top-final
	$(MAKE) --no-print-directory ABSTRACT_STAGE=final routed-images

# Layout pictures of the placed levels, rendered without a display
IMAGE_WIDTH_ipf_slice := 800
IMAGE_WIDTH_ipf_top   := 2000

runs/%_placed.png: $(BUILD)/%/6_detail_place.odb flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen IPF_INPUT=$< IPF_OUTPUT=$@ IPF_IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
	  openroad -no_init -threads $(THREADS) -exit flow/common/save_image.tcl
	test -s $@

images: runs/ipf_slice_placed.png runs/ipf_top_placed.png

# Pictures of the routed levels, small enough to commit
ROUTED_WIDTH_ipf_slice := 800
ROUTED_WIDTH_ipf_top   := 1200

runs/%_routed.png: $(BUILD)/%/final.odb flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen IPF_INPUT=$< IPF_OUTPUT=$@ IPF_IMAGE_WIDTH=$(ROUTED_WIDTH_$*) \
	  openroad -no_init -threads $(THREADS) -exit flow/common/save_image.tcl
	test -s $@

routed-images: runs/ipf_slice_routed.png runs/ipf_top_routed.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from the checkout to GDS with their hand-off views, then the
# sign-off command at each level and the project's own target scripts. It
# takes hours and runs outside CI. Every step runs, and the target fails if
# any step missed.
signoff: layout handoff
	scripts/run_signoff

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The README's test command: model, bench and mutants at both levels, the
# four-state run, the slice flow through global placement and the early
# sign-off of both levels
test:
	scripts/run_tests

include flow/handoff.mk
