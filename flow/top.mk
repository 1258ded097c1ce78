# TOP
# The slices enter as hardened blocks: their views come from the slice's build
# (SLICE_DIR), and their RTL is left out of the top's synthesis.
TOP := build/cgd_top
SLICE_DIR ?= build/cgd_slice
SLICE_VIEWS := $(SLICE_DIR)/cgd_slice.lef $(SLICE_DIR)/cgd_slice_SS.lib $(SLICE_DIR)/cgd_slice_TT.lib $(SLICE_DIR)/cgd_slice_FF.lib
TOP_RTL := $(filter-out rtl/cgd_slice.sv,$(call design_files,designs/cgd_top.json))
TOP_SDC := constraints/cgd_top.sdc
TOP_FLOW_SDC := constraints/cgd_top_flow.sdc
TOP_FLOW := flow/load.tcl flow/platform.tcl tools/layout_hooks.tcl flow/top/settings.tcl flow/top/band.tcl $(TOP_SDC) $(TOP_FLOW_SDC)

$(TOP):
	mkdir -p $@

$(TOP)/synth.sig: $(SLICE_VIEWS) FORCE | $(TOP)
	@$(SIGN) $@ $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS) tools/synth.tcl flow/platform.tcl flow/top/settings.tcl "text:$(TOOL_VERSIONS)"

$(TOP)/synth.v: $(TOP)/synth.sig
	LEVEL=top SLICE_DIR=$(SLICE_DIR) $(call synthesize,cgd_top,$(TOP),$(TOP_RTL),$(TOP_SDC))
	@grep "FLOW-040" $(TOP)/synth.log

# $(call top_stage,STAGE,SCRIPT,INPUT,ENVIRONMENT[,DIR,SLICE_DIR])
slice_views_in = $(1)/cgd_slice.lef $(1)/cgd_slice_SS.lib $(1)/cgd_slice_TT.lib $(1)/cgd_slice_FF.lib
define top_stage
$(or $(5),$(TOP))/$(1).sig: $(3) $(call slice_views_in,$(or $(6),$(SLICE_DIR))) FORCE
	@$(SIGN) $$@ $(3) $(TOP_FLOW) $(call slice_views_in,$(or $(6),$(SLICE_DIR))) flow/$(2).tcl "text:$(TOOL_VERSIONS)"

$(or $(5),$(TOP))/$(1).odb: $(or $(5),$(TOP))/$(1).sig
	$$(call place_and_route,top,$(or $(5),$(TOP)),$(1),$(2),$(TOP_FLOW_SDC),SLICE_DIR=$(or $(6),$(SLICE_DIR)) $(4))
	@grep -h "^OUTLINE\|^SLICE\|^MACRO\|^BAND\|^PINS\|^GRID\|^SCAN\|^FIGURES\|^M6 BAND\|^OVERFLOW\|^ECO\|^RELINK\|^CLOCK BALANCE" $(or $(5),$(TOP))/$(1).log || true
endef

$(eval $(call top_stage,1_floorplan,top/floorplan,$(TOP)/synth.v,NETLIST=$(TOP)/synth.v))
$(eval $(call top_stage,2_pins,top/pins,$(TOP)/1_floorplan.odb,IN_DB=$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_pdn,top/pdn,$(TOP)/2_pins.odb,IN_DB=$(TOP)/2_pins.odb))
$(eval $(call top_stage,4_scan_swap,scan_swap,$(TOP)/3_pdn.odb,IN_DB=$(TOP)/3_pdn.odb))
$(eval $(call top_stage,5_global_place,global_place,$(TOP)/4_scan_swap.odb,IN_DB=$(TOP)/4_scan_swap.odb))
$(eval $(call top_stage,6_scan_stitch,top/scan_stitch,$(TOP)/5_global_place.odb,IN_DB=$(TOP)/5_global_place.odb))
$(eval $(call top_stage,7_place,top/place,$(TOP)/6_scan_stitch.odb,IN_DB=$(TOP)/6_scan_stitch.odb))
$(eval $(call top_stage,8_cts,top/cts,$(TOP)/7_place.odb flow/scan_reorder.tcl flow/hold_report.tcl,IN_DB=$(TOP)/7_place.odb))
$(eval $(call top_stage,9_global_route,top/global_route,$(TOP)/8_cts.odb flow/hold_report.tcl,IN_DB=$(TOP)/8_cts.odb))
$(eval $(call top_stage,10_detail_route,detail_route,$(TOP)/9_global_route.odb,IN_DB=$(TOP)/9_global_route.odb))
$(eval $(call top_stage,10_eco,top/eco,$(TOP)/10_detail_route.odb flow/top/clock_balance.tcl flow/clock_model.tcl flow/top/flavour_swap.tcl flow/hold_report.tcl,IN_DB=$(TOP)/10_detail_route.odb))
$(eval $(call top_stage,11_final,top/final,$(TOP)/10_eco.odb flow/top/constraint_gaps.tcl,IN_DB=$(TOP)/10_eco.odb))

# GDS
# The slices' own GDS merged into the top's, which leaves them empty.
# $(call top_gds,DIR,SLICE_DIR)
define top_gds
$(1)/final.gds: $(1)/11_final.odb $(2)/final.gds flow/top/merge_gds.py
	klayout -zz -r flow/top/merge_gds.py -rd top=$(1)/11_final.gds -rd blocks=$(2)/final.gds -rd out=$$@ \
	  > $(1)/merge_gds.log 2>&1 || { tail -5 $(1)/merge_gds.log; exit 1; }
	@grep -h "^MERGED\|^WROTE" $(1)/merge_gds.log
endef

$(eval $(call top_gds,$(TOP),$(SLICE_DIR)))

.PHONY: top-floorplan-check top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-route-check top-drop top-early top-picture top-routed-picture top-flat-timing
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/4_scan_swap.odb
top-place: $(TOP)/7_place.odb
top-cts: $(TOP)/8_cts.odb
top-global-route: $(TOP)/9_global_route.odb
top-route: $(TOP)/10_detail_route.odb
top-eco: $(TOP)/10_eco.odb
top-final: $(TOP)/11_final.odb $(TOP)/final.gds

# CHECKS
# Overflow and the band's use of a global route of the placement, which is not kept.
top-floorplan-check: $(TOP)/7_place.odb
	$(PYTHON) flow/check_top_floorplan.py --def $(TOP)/7_place.def --slice-lef $(SLICE_DIR)/cgd_slice.lef

top-route-check: $(TOP)/7_place.odb
	$(call place_and_route,top,$(TOP),route_check,top/route_check,$(TOP_FLOW_SDC),SLICE_DIR=$(SLICE_DIR) IN_DB=$(TOP)/7_place.odb)
	@grep -h "^M6 BAND\|GRT-9038" $(TOP)/route_check.log | tail -3

# Static drop at the bumps by the layout tool, and the bump points for power.sources.
top-drop: $(TOP)/7_place.odb
	$(call place_and_route,top,$(TOP),drop_check,top/drop_check,$(TOP_FLOW_SDC),SLICE_DIR=$(SLICE_DIR) IN_DB=$(TOP)/7_place.odb)
	@grep -h "^BUMPS\|Percentage drop" $(TOP)/drop_check.log

top-early: $(TOP)/7_place.odb
	signoff run signoff/cgd_top.toml --early $(TOP)/7_place.def --out build/signoff_early_top

top-picture: $(TOP)/7_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/7_place.def PICTURE=$(TOP)/7_place.png RESOLUTION=0.25 \
	  LEFS="$(SLICE_DIR)/cgd_slice.lef" openroad -exit -no_splash flow/top/picture.tcl

top-routed-picture: $(TOP)/11_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/11_final.def PICTURE=$(TOP)/11_final.png RESOLUTION=0.5 LAYERS="M2 M3 M4 M5 M6 M7" \
	  LEFS="$(SLICE_DIR)/cgd_slice.lef" openroad -exit -no_splash flow/top/picture.tcl

# Flat timing of both levels on their routed layouts: each level's netlist and
# extracted wires are written into FLAT by top-flat-inputs, or taken from the
# sign-off runs (TOP_SIGNOFF, SLICE_SIGNOFF); one session for each mode.
FLAT := $(TOP)/flat
TOP_SIGNOFF ?= $(FLAT)/cgd_top
SLICE_SIGNOFF ?= $(FLAT)/cgd_slice
.PHONY: top-flat-inputs
top-flat-inputs: $(FLAT)/cgd_top/parasitics/SS.spef $(FLAT)/cgd_slice/parasitics/SS.spef

# $(call flat_inputs,FLAT_DIR,TOP_DIR,SLICE_DIR)
define flat_inputs
$(1)/cgd_top/parasitics/SS.spef: $(2)/11_final.odb flow/top/level_parasitics.tcl
	mkdir -p $(1)
	$$(call place_and_route,top,$(1),cgd_top_parasitics,top/level_parasitics,$(TOP_SDC),OUT_DIR=$(1)/cgd_top IN_DB=$(2)/11_final.odb)

$(1)/cgd_slice/parasitics/SS.spef: $(3)/11_final.odb flow/top/level_parasitics.tcl
	mkdir -p $(1)
	$$(call place_and_route,slice,$(1),cgd_slice_parasitics,top/level_parasitics,$(SLICE_SDC),OUT_DIR=$(1)/cgd_slice IN_DB=$(3)/11_final.odb)
endef

$(eval $(call flat_inputs,$(FLAT),$(TOP),$(SLICE_DIR)))

# CLOCK TREES
# Insertion delay and skew of each level's tree on its routed layout with extracted
# wires, and at the top across the hierarchy into the slices' own trees, whose
# figures come from the slice's report.
SLICE_CLOCK := $(SLICE_DIR)/clock_check
TOP_CLOCK := $(TOP)/clock_check
CLOCK_LINES := "^PARASITICS\|^UNCLOCKED\|^CLOCK \|^HIER\|^Error"

# $(call check_clocks,LEVEL,OUT_DIR,SDC,ENVIRONMENT)
check_clocks = mkdir -p $(2); LEVEL=$(1) OUT_DIR=$(2) SDC=$(3) $(4) \
  $(PNR) -threads $(THREADS) -exit -no_splash -log $(2)/clock_check.log flow/clock_check.tcl > /dev/null 2>&1; \
  status=$$?; grep -h $(CLOCK_LINES) $(2)/clock_check.log; exit $$status

.PHONY: slice-clock-check top-clock-check
slice-clock-check: $(FLAT)/cgd_slice/parasitics/SS.spef
	@$(call check_clocks,slice,$(SLICE_CLOCK),$(SLICE_SDC),IN_DB=$(SLICE_DIR)/11_final.odb SPEF_DIR=$(FLAT)/cgd_slice/parasitics \
	  CLOCKS="$(call design_clocks,designs/cgd_slice.json)")

# The slice's own check runs first, for its report.
top-clock-check: slice-clock-check $(FLAT)/cgd_top/parasitics/SS.spef
	@$(call check_clocks,top,$(TOP_CLOCK),$(TOP_FLOW_SDC),SLICE_DIR=$(SLICE_DIR) IN_DB=$(TOP)/11_final.odb \
	  SPEF_DIR=$(FLAT)/cgd_top/parasitics SLICE_CLOCKS=$(SLICE_CLOCK)/clock_check.rpt CLOCKS="$(call design_clocks,designs/cgd_top.json)")

# The top's clock check with its listed misses (flow/listed_misses.txt), each
# accepted up to its figure; the check's own verdict stays in its report.
.PHONY: top-clock-listed
top-clock-listed:
	@$(MAKE) --no-print-directory top-clock-check || $(PYTHON) flow/check_listed_misses.py $(TOP_CLOCK)/clock_check.rpt flow/listed_misses.txt

# SCAN SHIFT
# Every chain of the final top netlist shifted, the slices' chains through the
# slice's own routed netlist.
.PHONY: top-scan-sim
# $(call top_scan_sim,TOP_DIR,SLICE_NETLIST,SLICE_CHAINS_LOG)
top_scan_sim = mkdir -p $(1)/scan_sim; \
  $(call cell_models,$(1)/scan_sim/cells.v,$(call level_libs,top)); \
  GATE_SIM=$(GATE_SIM) tests/scan/run.sh --slice $(2) $(3) $(1)/scan_sim \
    $(1)/11_final.v $(TOP)/6_scan_stitch.log tests/scan/cgd_top_scan_tb.sv $(1)/scan_sim/cells.v \
    tb/cells/ICGx1_ASAP7_75t_L.sv tests/cells/ICGx1_ASAP7_75t_SL.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_64x256.sv \
    tb/macros/fakeram_256x128.sv

top-scan-sim: $(TOP)/11_final.odb $(SLICE_DIR)/11_final.odb
	$(call top_scan_sim,$(TOP),$(SLICE_DIR)/11_final.v,$(SLICE_DIR)/6_scan_stitch.log)

# $(call flat_timing,TOP_INPUTS,SLICE_INPUTS,OUT_DIR)
flat_timing = for mode in func shift; do \
  FLAT_MODE=$$mode OUT_DIR=$(3)/flat_timing TOP_SIGNOFF=$(1) SLICE_SIGNOFF=$(2) \
    $(PNR) -threads $(THREADS) -exit -no_splash -log $(3)/flat_timing_$$mode.log flow/flat_timing.tcl > /dev/null 2>&1 \
    || { grep -h "^FLAT\|ERROR\|^Error" $(3)/flat_timing_$$mode.log | tail -5; exit 1; }; \
  grep -h "^FLAT" $(3)/flat_timing_$$mode.log; \
done

top-flat-timing: top-flat-inputs
	$(call flat_timing,$(TOP_SIGNOFF),$(SLICE_SIGNOFF),$(TOP))
