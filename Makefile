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
SLICE_FLOW := flow/load.tcl flow/platform.tcl flow/slice/settings.tcl $(SLICE_SDC)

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
$(eval $(call slice_stage,8_cts,cts,$(SLICE)/7_place.odb,IN_DB=$(SLICE)/7_place.odb))
$(eval $(call slice_stage,9_global_route,global_route,$(SLICE)/8_cts.odb,IN_DB=$(SLICE)/8_cts.odb))
$(eval $(call slice_stage,10_detail_route,detail_route,$(SLICE)/9_global_route.odb,IN_DB=$(SLICE)/9_global_route.odb))
$(eval $(call slice_stage,11_final,final,$(SLICE)/10_detail_route.odb,IN_DB=$(SLICE)/10_detail_route.odb))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-check slice-early slice-picture
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/4_scan_swap.odb
slice-place: $(SLICE)/7_place.odb
slice-cts: $(SLICE)/8_cts.odb
slice-route: $(SLICE)/10_detail_route.odb
slice-final: $(SLICE)/11_final.odb

# CHECKS
slice-check: $(SLICE)/7_place.odb
	$(PYTHON) flow/check_floorplan.py --level slice --def $(SLICE)/7_place.def

slice-early: $(SLICE)/7_place.odb
	signoff run signoff/cgd_slice.toml --early $(SLICE)/7_place.def --out build/signoff_early_slice

slice-picture: $(SLICE)/7_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/7_place.def PICTURE=$(SLICE)/7_place.png openroad -exit -no_splash flow/picture.tcl
