# Morpeth-CGD build. Every stage is redone when the content of its inputs changes,
# and each writes a database and a DEF into its level's build folder.

include tools/tools.mk

PYTHON ?= python3
SIGN := $(PYTHON) flow/signature.py
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: FORCE
FORCE:

# SLICE
SLICE := build/cgd_slice
SLICE_RTL := $(call design_files,designs/cgd_slice.json)
SLICE_SDC := constraints/cgd_slice.sdc
SLICE_FLOW := flow/load.tcl flow/platform.tcl tools/layout_hooks.tcl flow/slice/settings.tcl $(SLICE_SDC)

$(SLICE):
	mkdir -p $@

$(SLICE)/synth.sig: FORCE | $(SLICE)
	@$(SIGN) $@ $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/platform.tcl "text:$(TOOL_VERSIONS)"

$(SLICE)/synth.v: $(SLICE)/synth.sig
	$(call synthesize,cgd_slice,$(SLICE),$(SLICE_RTL),$(SLICE_SDC))
	@grep "FLOW-040" $(SLICE)/synth.log

# $(call slice_stage,STAGE,SCRIPT,INPUT,ENVIRONMENT)
define slice_stage
$(SLICE)/$(1).sig: $(3) FORCE
	@$(SIGN) $$@ $(3) $(SLICE_FLOW) flow/$(2).tcl "text:$(TOOL_VERSIONS)"

$(SLICE)/$(1).odb: $(SLICE)/$(1).sig
	$$(call place_and_route,slice,$(SLICE),$(1),$(2),$(SLICE_SDC),$(4))
	@grep -h "^OUTLINE\|^MACRO\|^PINS\|^GRID\|^SCAN\|^FIGURES" $(SLICE)/$(1).log || true
endef

$(eval $(call slice_stage,1_floorplan,floorplan,$(SLICE)/synth.v,NETLIST=$(SLICE)/synth.v))
$(eval $(call slice_stage,2_pins,pins,$(SLICE)/1_floorplan.odb,IN_DB=$(SLICE)/1_floorplan.odb))
$(eval $(call slice_stage,3_pdn,pdn,$(SLICE)/2_pins.odb,IN_DB=$(SLICE)/2_pins.odb))
$(eval $(call slice_stage,4_scan_swap,scan_swap,$(SLICE)/3_pdn.odb,IN_DB=$(SLICE)/3_pdn.odb))
$(eval $(call slice_stage,5_global_place,global_place,$(SLICE)/4_scan_swap.odb,IN_DB=$(SLICE)/4_scan_swap.odb))
$(eval $(call slice_stage,6_scan_stitch,scan_stitch,$(SLICE)/5_global_place.odb,IN_DB=$(SLICE)/5_global_place.odb))
$(eval $(call slice_stage,7_place,place,$(SLICE)/6_scan_stitch.odb,IN_DB=$(SLICE)/6_scan_stitch.odb))
$(eval $(call slice_stage,8_cts,cts,$(SLICE)/7_place.odb flow/scan_reorder.tcl flow/hold_report.tcl,IN_DB=$(SLICE)/7_place.odb))
$(eval $(call slice_stage,9_global_route,global_route,$(SLICE)/8_cts.odb flow/hold_report.tcl,IN_DB=$(SLICE)/8_cts.odb))
$(eval $(call slice_stage,10_detail_route,detail_route,$(SLICE)/9_global_route.odb,IN_DB=$(SLICE)/9_global_route.odb))
$(eval $(call slice_stage,11_final,final,$(SLICE)/10_detail_route.odb,IN_DB=$(SLICE)/10_detail_route.odb))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-check slice-early slice-picture slice-routed-picture slice-gatesim
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/4_scan_swap.odb
slice-place: $(SLICE)/7_place.odb
slice-cts: $(SLICE)/8_cts.odb
slice-route: $(SLICE)/10_detail_route.odb
slice-final: $(SLICE)/11_final.odb

# VIEWS FOR THE TOP
# The abstract, one timing model a corner and the GDS, all from the routed layout.
# Every model is written in a session with its corner alone.
SLICE_VIEWS_SDC := constraints/cgd_slice_views.sdc
SLICE_CORNERS := SS TT FF
# The kit's memories without a layout, whose LEF pins the slice's GDS view draws
SLICE_BLACK_BOX_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# $(call slice_views,DIR)
define slice_views
$(1)/abstract.sig: $(1)/11_final.odb FORCE
	@$(SIGN) $$@ $(1)/11_final.odb flow/platform.tcl flow/slice/abstract.tcl flow/slice/settings.tcl "text:$(TOOL_VERSIONS)"

$(1)/cgd_slice.lef: $(1)/abstract.sig
	$$(call place_and_route,slice,$(1),abstract,slice/abstract,$(SLICE_VIEWS_SDC),IN_DB=$(1)/11_final.odb)

$(1)/timing_model_%.sig: $(1)/11_final.odb FORCE
	@$(SIGN) $$@ $(1)/11_final.odb flow/platform.tcl flow/slice/settings.tcl flow/slice/timing_model.tcl $(SLICE_VIEWS_SDC) "text:$(TOOL_VERSIONS)"

$(1)/cgd_slice_%.lib: $(1)/timing_model_%.sig
	$$(call place_and_route,slice,$(1),timing_model_$$*,slice/timing_model,$(SLICE_VIEWS_SDC),IN_DB=$(1)/11_final.odb VIEW_CORNER=$$*)

$(1)/view_gds.sig: $(1)/11_final.odb FORCE
	@$(SIGN) $$@ $(1)/11_final.gds flow/slice/view_gds.py $(SLICE_BLACK_BOX_LEFS)

$(1)/final.gds: $(1)/view_gds.sig
	klayout -zz -r flow/slice/view_gds.py -rd layout=$(1)/11_final.gds -rd out=$$@ \
	  -rd pins="$(foreach lef,$(SLICE_BLACK_BOX_LEFS),$(basename $(notdir $(lef)))=$(lef))" > $(1)/view_gds.log 2>&1 \
	  || { tail -5 $(1)/view_gds.log; exit 1; }
	@grep -h "^VIEW" $(1)/view_gds.log

.PRECIOUS: $(1)/timing_model_%.sig

$(1)/views.ready: $(1)/cgd_slice.lef $(foreach corner,$(SLICE_CORNERS),$(1)/cgd_slice_$(corner).lib) $(1)/final.gds
	touch $$@
endef

$(eval $(call slice_views,$(SLICE)))

.PHONY: slice-views
slice-views: $(SLICE)/views.ready

# CHECKS
slice-check: $(SLICE)/7_place.odb
	$(PYTHON) flow/check_floorplan.py --level slice --def $(SLICE)/7_place.def

# Every bench run on the routed netlist, four-state from X, with cell models from the
# libraries. This stands in for the sign-off simulation of the routed slice, which
# fails where this one and the proofs pass.
SLICE_RUNS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(chr(34) + run + chr(34) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/cgd_slice.json)

slice-gatesim: $(SLICE)/11_final.odb
	mkdir -p $(SLICE)/gatesim
	$(call cell_models,$(SLICE)/gatesim/cells.v,$(call level_libs,slice))
	$(PYTHON) flow/equiv/netlist_copy.py $(SLICE)/11_final.v $(SLICE)/gatesim/netlist.v
	printf '%s\n' rtl/cgd_pkg.sv $(SLICE)/gatesim/netlist.v $(SLICE)/gatesim/cells.v tb/cells/ICGx1_ASAP7_75t_L.sv \
	  tb/macros/fakeregfile_128x64.sv tb/cgd_slice_tb.sv > $(SLICE)/gatesim/final.f
	for run in $(SLICE_RUNS); do \
	  $(GATE_SIM) $(SLICE)/gatesim/final.f cgd_slice_tb $$run +period_ns=0.709 > $(SLICE)/gatesim/run.log 2>&1 \
	    || { grep -h "ERROR\|BENCH" $(SLICE)/gatesim/run.log | head -5; exit 1; }; \
	  grep -h "^test\|BENCH" $(SLICE)/gatesim/run.log; \
	done

slice-early: $(SLICE)/7_place.odb
	signoff run signoff/cgd_slice.toml --early $(SLICE)/7_place.def --out build/signoff_early_slice

slice-picture: $(SLICE)/7_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/7_place.def PICTURE=$(SLICE)/7_place.png openroad -exit -no_splash flow/picture.tcl

slice-routed-picture: $(SLICE)/11_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/11_final.def PICTURE=$(SLICE)/11_final.png LAYERS="M2 M3 M4 M5 M6" \
	  openroad -exit -no_splash flow/picture.tcl

include flow/top.mk

# CI
# The README's test command. Each step stops the run on a failure; the log gives
# every step's time.
CI_OUT := build/ci
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
level_libs = $(shell printf 'source flow/platform.tcl\nsource flow/%s/settings.tcl\nputs [corner_libs SS]\n' $(1) | tclsh)
design_clocks = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))
ci_step = @start=$$(date +%s); echo "CI $(1)"; $(2) || { echo "CI $(1) FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
  echo "CI $(1) passed in $$(( $$(date +%s) - start )) s"

.PHONY: ci top-equiv cells-check slice-flow-check slice-equiv slice-scan-sim top-flow-check
ci:
	$(call ci_step,tool commands,for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || { echo "$$command is missing"; exit 1; }; done)
	$(call ci_step,unit tests,$(PYTHON) -m pytest -q tests)
	$(call ci_step,slice function,signoff run signoff/cgd_slice.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/slice_function -j $(SIGNOFF_JOBS))
	$(call ci_step,top function,signoff run signoff/cgd_top.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/top_function -j $(SIGNOFF_JOBS))
	$(call ci_step,top bench every run,tb/run.sh top both)
	$(call ci_step,four-state reset,tb/run.sh xprop)
	$(call ci_step,slice flow,$(MAKE) --no-print-directory slice-final)
	$(call ci_step,slice flow check,$(MAKE) --no-print-directory slice-flow-check)
	$(call ci_step,slice floorplan check,$(MAKE) --no-print-directory slice-check)
	$(call ci_step,slice early,signoff run signoff/cgd_slice.toml --early $(SLICE)/7_place.def --out $(CI_OUT)/slice_early -j $(SIGNOFF_JOBS))
	$(call ci_step,slice equivalence,$(MAKE) --no-print-directory slice-equiv)
	$(call ci_step,slice scan shift,$(MAKE) --no-print-directory slice-scan-sim)
	$(call ci_step,slice gate-level bench,$(MAKE) --no-print-directory slice-gatesim)
	$(call ci_step,slice views,$(MAKE) --no-print-directory slice-views)
	$(call ci_step,top flow,$(MAKE) --no-print-directory top-final)
	$(call ci_step,top floorplan check,$(MAKE) --no-print-directory top-floorplan-check)
	$(call ci_step,top early,signoff run signoff/cgd_top.toml --early $(TOP)/7_place.def --out $(CI_OUT)/top_early -j $(SIGNOFF_JOBS))
	$(call ci_step,top flow check,$(MAKE) --no-print-directory top-flow-check)
	$(call ci_step,top equivalence,$(MAKE) --no-print-directory top-equiv)
	$(call ci_step,top scan shift,$(MAKE) --no-print-directory top-scan-sim)
	$(call ci_step,slice clock tree,$(MAKE) --no-print-directory slice-clock-check)
	$(call ci_step,top clock tree,$(MAKE) --no-print-directory top-clock-listed)
	$(call ci_step,cells and SLVT share,$(MAKE) --no-print-directory cells-check)
	$(call ci_step,ECO layout,$(MAKE) --no-print-directory eco-layout)
	$(call ci_step,ECO frozen check,$(MAKE) --no-print-directory eco-check)
	$(call ci_step,ECO equivalence,$(MAKE) --no-print-directory eco-equiv)
	$(call ci_step,top around the ECO slice,$(MAKE) --no-print-directory top-eco-final)
	$(call ci_step,top around the ECO slice equivalence,$(MAKE) --no-print-directory top-eco-equiv)
	$(call ci_step,top around the ECO slice scan shift,$(MAKE) --no-print-directory top-eco-scan-sim)

# Cells as placed in the four slices and the top, and the SLVT share of each level,
# on the last stage that CI reaches at each level.
cells-check: $(SLICE)/11_final.odb $(TOP)/11_final.odb
	$(PYTHON) flow/check_cells.py --slice $(SLICE)/11_final.def --top $(TOP)/11_final.def \
	  $(if $(and $(wildcard build/eco/11_final.def),$(wildcard build/cgd_top_eco/11_final.def)),--eco-slice build/eco/11_final.def --eco-top build/cgd_top_eco/11_final.def)

# Repair cells of each level's final layout by what they mend, and the hold
# slack at FF of the paths with the hold cells taken out (flow/repair_breakdown.tcl).
.PHONY: repair-breakdown
repair-breakdown: $(SLICE)/11_final.odb $(TOP)/11_final.odb
	$(call place_and_route,slice,$(SLICE),repair_breakdown,repair_breakdown,$(SLICE_SDC),IN_DB=$(SLICE)/11_final.odb)
	@grep -h "^HOLD\|^REPAIR" $(SLICE)/repair_breakdown.log
	$(call place_and_route,top,$(TOP),repair_breakdown,repair_breakdown,$(TOP_FLOW_SDC),SLICE_DIR=$(SLICE_DIR) IN_DB=$(TOP)/11_final.odb)
	@grep -h "^HOLD\|^REPAIR" $(TOP)/repair_breakdown.log

# The top's final netlist against its RTL, with the slices and memories compared
# at their pins, scan_en held at 0 and the scan outputs left out.
top-equiv: $(TOP)/11_final.odb
	$(call prove_equal,cgd_top,$(TOP)/equiv,$(TOP)/11_final.v,$(TOP)/synth_stages,$(TOP_RTL),$(call level_libs,top),$(call design_clocks,designs/cgd_top.json),scan_en=0,scan_out)

slice-flow-check: $(SLICE)/11_final.odb
	$(PYTHON) flow/check_flow.py --level slice

top-flow-check: $(TOP)/11_final.odb
	$(PYTHON) flow/check_flow.py --level top

# The final netlist against the RTL, in functional mode: scan_en held at 0 and the
# scan outputs, which the RTL ties low, left out of both.
slice-equiv: $(SLICE)/11_final.odb
	$(call prove_equal,cgd_slice,$(SLICE)/equiv,$(SLICE)/11_final.v,$(SLICE)/synth_stages,$(SLICE_RTL),$(call level_libs,slice),$(call design_clocks,designs/cgd_slice.json),scan_en=0,scan_out)

slice-scan-sim: $(SLICE)/11_final.odb
	mkdir -p $(SLICE)/scan_sim
	$(call cell_models,$(SLICE)/scan_sim/cells.v,$(call level_libs,slice))
	GATE_SIM=$(GATE_SIM) tests/scan/run.sh $(SLICE)/scan_sim $(SLICE)/11_final.v $(SLICE)/6_scan_stitch.log \
	  tests/scan/cgd_slice_scan_tb.sv $(SLICE)/scan_sim/cells.v tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeregfile_128x64.sv

# ECO
# The frozen slice's RTL, benches and scripts stay as they are, so that make rebuilds
# its database. The ECO patches copies of rtl/ and tb/ under build/eco, and edits a
# copy of the routed database there.
ECO := build/eco
ECO_PATCHES := eco/norm_acc.patch eco/bench_eco.patch

# The bench script is copied with the project's own simulator hook and vectors, which
# it would otherwise look for beside the copy.
$(ECO)/rtl.sig: FORCE
	@$(SIGN) $@ $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv) tb/run.sh

$(ECO)/rtl.ready: $(ECO)/rtl.sig
	rm -rf $(ECO)/rtl $(ECO)/tb
	mkdir -p $(ECO)
	cp -r rtl tb $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO) < $$patch || exit 1; done
	sed -e 's|tools/sim_run.sh|$(CURDIR)/tools/sim_run.sh|' -e 's|"+period_ns=$$period"|& "+cases=$(CURDIR)/tests/cases"|' \
	  tb/run.sh > $(ECO)/tb/run.sh
	chmod +x $(ECO)/tb/run.sh
	touch $@

.PHONY: eco-rtl eco-bench
eco-rtl: $(ECO)/rtl.ready

eco-bench: $(ECO)/rtl.ready
	$(ECO)/tb/run.sh slice both
	$(ECO)/tb/run.sh top both

# ECO SYNTHESIS
# The patched RTL under the slice's own script and constraints. Its netlist gives the
# changed registers' cones, and stands as the design's netlist in the ECO sign-off.
ECO_RTL := $(call design_files,designs/cgd_slice_eco.json)

$(ECO)/synth/synth.sig: $(ECO)/rtl.ready FORCE
	@$(SIGN) $@ $(ECO_RTL) tools/synth.tcl flow/platform.tcl $(SLICE_SDC) "text:$(TOOL_VERSIONS)"

$(ECO)/synth/synth.v: $(ECO)/synth/synth.sig
	$(call synthesize,cgd_slice,$(ECO)/synth,$(ECO_RTL),$(SLICE_SDC))
	@grep "FLOW-040" $(ECO)/synth/synth.log

.PHONY: eco-synth
eco-synth: $(ECO)/synth/synth.v

# The patched wrap run on the frozen RTL, which must fail: the frozen norms wrap.
eco-bench-frozen: $(ECO)/rtl.ready
	rm -rf $(ECO)/frozen_rtl
	mkdir -p $(ECO)/frozen_rtl
	cp -r rtl $(ECO)/tb $(ECO)/frozen_rtl/
	if $(ECO)/frozen_rtl/tb/run.sh slice both +test=wrap; then echo "the frozen RTL passes the patched wrap run"; exit 1; fi
	grep -h "uplink beat .* data" $(ECO)/frozen_rtl/build/bench/*.log | sort | uniq -c
.PHONY: eco-bench-frozen

# ECO LAYOUT
# On a copy of the routed slice: the cones of the changed registers from the new
# netlist, the dead gates swept, the new cells legalized around the locked frozen
# ones, the touched nets routed again and timing repaired; then the slice's own
# final stage for fill, views and figures.
ECO_FROZEN := $(ECO)/frozen

# The frozen database is copied once and is no prerequisite: a rule on it would
# run the slice's own stages, whose signatures make checks on every call.
$(ECO_FROZEN)/11_final.odb:
	@test -f $(SLICE)/11_final.odb || { echo "no frozen slice database; run make slice-final first"; exit 1; }
	mkdir -p $(ECO_FROZEN)
	cp $(SLICE)/11_final.def $(SLICE)/11_final.v $(SLICE)/11_final.rpt $(SLICE)/6_scan_stitch.log $(SLICE)/synth.v $(ECO_FROZEN)/
	cp $(SLICE)/11_final.odb $@

# A copy older than a rebuilt slice would give an ECO on the wrong frozen layout.
$(ECO)/cones.sig: $(ECO)/synth/synth.v $(ECO_FROZEN)/11_final.odb FORCE
	@if [ -f $(SLICE)/11_final.odb ] && ! cmp -s $(SLICE)/11_final.odb $(ECO_FROZEN)/11_final.odb; then \
	  echo "$(ECO_FROZEN) differs from the slice's $(SLICE)/11_final.odb; remove $(ECO_FROZEN) to take the new frozen slice"; exit 1; fi
	@$(SIGN) $@ $(ECO)/synth/synth.v $(ECO_FROZEN)/synth.v $(ECO_FROZEN)/11_final.v eco/cone_patch.py

$(ECO)/cones.tcl: $(ECO)/cones.sig
	$(PYTHON) eco/cone_patch.py --old $(ECO_FROZEN)/synth.v --new $(ECO)/synth/synth.v --layout $(ECO_FROZEN)/11_final.v \
	  --module u_herm.u_norm_acc. --out $@ --report $(ECO)/cones.rpt

$(ECO)/eco_route.sig: $(ECO)/cones.tcl FORCE
	@$(SIGN) $@ $(ECO)/cones.tcl $(ECO_FROZEN)/11_final.odb eco/edit.tcl $(SLICE_FLOW) "text:$(TOOL_VERSIONS)"

$(ECO)/eco_route.odb: $(ECO)/eco_route.sig
	$(call place_and_route,slice,$(ECO),eco_edit,../eco/edit,$(SLICE_SDC),IN_DB=$(ECO_FROZEN)/11_final.odb CONES=$(ECO)/cones.tcl)
	@grep -h "^ECO\|^FIGURES" $(ECO)/eco_edit.log

$(ECO)/11_final.sig: $(ECO)/eco_route.odb FORCE
	@$(SIGN) $@ $(ECO)/eco_route.odb flow/final.tcl $(SLICE_FLOW) "text:$(TOOL_VERSIONS)"

$(ECO)/11_final.odb: $(ECO)/11_final.sig
	$(call place_and_route,slice,$(ECO),11_final,final,$(SLICE_SDC),IN_DB=$(ECO)/eco_route.odb)
	@grep -h "^FIGURES" $(ECO)/11_final.log

# The ECO slice's abstract, timing models and GDS, as for the frozen slice.
$(eval $(call slice_views,$(ECO)))

.PHONY: eco-layout eco-views
eco-layout: $(ECO)/final.gds
eco-views: $(ECO)/views.ready

# ECO CHECKS
# The outline, pins and macros against the frozen layout, and the check itself once
# on a copy of the frozen DEF with the clk pin moved up by four rows, which it must fail.
$(ECO)/check/moved_pin.def: $(ECO_FROZEN)/11_final.odb
	mkdir -p $(ECO)/check
	awk '/^ *- clk \+ NET clk / { pin = 1 } pin && /\+ (FIXED|PLACED) \(/ { $$5 = $$5 + 1080; pin = 0 } { print }' \
	  $(ECO_FROZEN)/11_final.def > $@

eco-check: $(ECO)/11_final.odb $(ECO)/check/moved_pin.def
	$(PYTHON) flow/check_frozen.py --frozen $(ECO_FROZEN)/11_final.def --layout $(ECO)/11_final.def
	@if $(PYTHON) flow/check_frozen.py --frozen $(ECO_FROZEN)/11_final.def --layout $(ECO)/check/moved_pin.def \
	  > $(ECO)/check/moved_pin.log; then echo "the frozen check passed a moved pin"; exit 1; fi
	@cat $(ECO)/check/moved_pin.log

# The ECO netlist against the patched RTL, in functional mode as for the slice.
eco-equiv: $(ECO)/11_final.odb
	$(call prove_equal,cgd_slice,$(ECO)/equiv,$(ECO)/11_final.v,$(ECO)/synth/synth_stages,$(ECO_RTL),$(call level_libs,slice),$(call design_clocks,designs/cgd_slice_eco.json),scan_en=0,scan_out)

.PHONY: eco-check eco-equiv

# The scan shift on the ECO netlist, with the chain lengths that the ECO traced.
eco-scan-sim: $(ECO)/11_final.odb
	mkdir -p $(ECO)/scan_sim
	$(call cell_models,$(ECO)/scan_sim/cells.v,$(call level_libs,slice))
	GATE_SIM=$(GATE_SIM) tests/scan/run.sh $(ECO)/scan_sim $(ECO)/11_final.v $(ECO)/eco_edit.log \
	  tests/scan/cgd_slice_scan_tb.sv $(ECO)/scan_sim/cells.v tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeregfile_128x64.sv

# The ECO's own sign-off, once its layout exists.
eco-signoff: $(ECO)/final.gds
	signoff run signoff/cgd_slice_eco.toml --out build/signoff_slice_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

.PHONY: eco-scan-sim eco-signoff

# The patched bench on the ECO netlist, four-state from X, as slice-gatesim runs the
# frozen one.
eco-gatesim: $(ECO)/11_final.odb
	mkdir -p $(ECO)/gatesim
	$(call cell_models,$(ECO)/gatesim/cells.v,$(call level_libs,slice))
	$(PYTHON) flow/equiv/netlist_copy.py $(ECO)/11_final.v $(ECO)/gatesim/netlist.v
	printf '%s\n' $(ECO)/rtl/cgd_pkg.sv $(ECO)/gatesim/netlist.v $(ECO)/gatesim/cells.v $(ECO)/tb/cells/ICGx1_ASAP7_75t_L.sv \
	  $(ECO)/tb/macros/fakeregfile_128x64.sv $(ECO)/tb/cgd_slice_tb.sv > $(ECO)/gatesim/final.f
	for run in $(SLICE_RUNS); do \
	  $(GATE_SIM) $(ECO)/gatesim/final.f cgd_slice_tb $$run +period_ns=0.709 > $(ECO)/gatesim/run.log 2>&1 \
	    || { grep -h "ERROR\|BENCH" $(ECO)/gatesim/run.log | head -5; exit 1; }; \
	  grep -h "^test\|BENCH" $(ECO)/gatesim/run.log; \
	done

.PHONY: eco-gatesim

# TOP AROUND THE ECO SLICE
# The routed top before its final stage takes the shapes that the ECO slice's
# abstract adds, with the nets near them routed again, is repaired on the ECO
# slice's views, then finished and merged with the ECO slice's GDS. Cells in place
# stay there.
TOP_ECO := build/cgd_top_eco

$(TOP_ECO)/slice_changes.sig: $(TOP)/10_eco.odb $(ECO)/views.ready FORCE
	@$(SIGN) $@ $(TOP)/10_eco.def $(SLICE_DIR)/cgd_slice.lef $(ECO)/cgd_slice.lef flow/top/slice_changes.py

$(TOP_ECO)/slice_changes.tcl: $(TOP_ECO)/slice_changes.sig
	$(PYTHON) flow/top/slice_changes.py --def $(TOP)/10_eco.def --old-lef $(SLICE_DIR)/cgd_slice.lef \
	  --new-lef $(ECO)/cgd_slice.lef --block cgd_slice --out $@

$(eval $(call top_stage,10_relink,top/relink,$(TOP)/10_eco.odb $(TOP_ECO)/slice_changes.tcl,IN_DB=$(TOP)/10_eco.odb CHANGES=$(TOP_ECO)/slice_changes.tcl,$(TOP_ECO),$(ECO)))
$(eval $(call top_stage,10_eco,top/eco,$(TOP_ECO)/10_relink.odb flow/top/clock_balance.tcl flow/clock_model.tcl flow/top/flavour_swap.tcl flow/hold_report.tcl,IN_DB=$(TOP_ECO)/10_relink.odb TREE_FROZEN=1,$(TOP_ECO),$(ECO)))
$(eval $(call top_stage,11_final,top/final,$(TOP_ECO)/10_eco.odb flow/top/constraint_gaps.tcl,IN_DB=$(TOP_ECO)/10_eco.odb,$(TOP_ECO),$(ECO)))
$(eval $(call top_gds,$(TOP_ECO),$(ECO)))

.PHONY: top-eco-final top-eco-equiv top-eco-signoff
top-eco-final: $(TOP_ECO)/11_final.odb $(TOP_ECO)/final.gds

# The top's netlist is the frozen top's RTL, so the proof is the top's own.
top-eco-equiv: $(TOP_ECO)/11_final.odb
	$(call prove_equal,cgd_top,$(TOP_ECO)/equiv,$(TOP_ECO)/11_final.v,$(TOP)/synth_stages,$(TOP_RTL),$(call level_libs,top),$(call design_clocks,designs/cgd_top.json),scan_en=0,scan_out)

top-eco-signoff: $(TOP_ECO)/final.gds
	signoff run signoff/cgd_top_eco.toml --out build/signoff_top_eco -j $(LEVEL_SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Flat timing of the top and the four ECO slices on their routed layouts.
TOP_ECO_FLAT := $(TOP_ECO)/flat
$(eval $(call flat_inputs,$(TOP_ECO_FLAT),$(TOP_ECO),$(ECO)))

# Every chain of the top shifted through the ECO slices, whose chain lengths the
# ECO's edit traced; the top's own chains are those of its stitch stage.
.PHONY: top-eco-scan-sim top-eco-flat-timing
top-eco-scan-sim: $(TOP_ECO)/11_final.odb $(ECO)/11_final.odb
	$(call top_scan_sim,$(TOP_ECO),$(ECO)/11_final.v,$(ECO)/eco_edit.log)

top-eco-flat-timing: $(TOP_ECO_FLAT)/cgd_top/parasitics/SS.spef $(TOP_ECO_FLAT)/cgd_slice/parasitics/SS.spef
	$(call flat_timing,$(TOP_ECO_FLAT)/cgd_top,$(TOP_ECO_FLAT)/cgd_slice,$(TOP_ECO))

# SIGN-OFF
# Every level from its RTL to GDS, the ECO included, then the sign-off command on
# each and the project's own checks, by flow/signoff_steps.sh: the layouts in
# order, the two slice runs side by side, then the two top runs in order beside
# the project's checks. SIGNOFF_RECORD=--record writes each run's figures to
# runs/signoff.csv.
LEVEL_SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
.PHONY: slice-signoff top-signoff signoff
slice-signoff: $(SLICE)/views.ready
	signoff run signoff/cgd_slice.toml --out build/signoff_slice -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

top-signoff: $(TOP)/final.gds
	signoff run signoff/cgd_top.toml --out build/signoff_top -j $(LEVEL_SIGNOFF_JOBS) $(SIGNOFF_RECORD)

SIGNOFF_LAYOUTS := slice-final slice-views top-final eco-layout eco-views top-eco-final
SIGNOFF_SLICE_RUNS := slice-signoff eco-signoff
SIGNOFF_TOP_RUNS := top-signoff top-eco-signoff
SIGNOFF_CHECKS := slice-flow-check slice-check slice-equiv slice-scan-sim slice-gatesim slice-clock-check \
  top-flow-check top-floorplan-check top-equiv top-scan-sim top-clock-listed top-flat-timing cells-check \
  eco-check eco-equiv eco-scan-sim eco-gatesim top-eco-equiv top-eco-scan-sim top-eco-flat-timing \
  slice-power-drop eco-power-drop

signoff:
	flow/signoff_steps.sh "$(SIGNOFF_LAYOUTS)" "$(SIGNOFF_SLICE_RUNS)" "$(SIGNOFF_TOP_RUNS)" "$(SIGNOFF_CHECKS)"
include flow/power.mk

include flow/handoff.mk
