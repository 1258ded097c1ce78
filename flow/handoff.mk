# HAND-OFF
# The views that chip integration takes, for the frozen design and for the ECO:
# each is a copy of its level's own build file or is written from the routed
# database, and all are read back in fresh sessions. build/handoff is never
# committed.
HANDOFF := build/handoff
HANDOFF_DESIGNS := frozen eco
HANDOFF_LEVELS := cgd_slice cgd_top
HANDOFF_CORNERS := $(SLICE_CORNERS)
HANDOFF_STEPS := slice-final slice-views top-final eco-layout eco-views top-eco-final

# LEVELS
# Build folder, sign-off configuration and run, and the make targets that build
# the layout and the slice's views, for each level of each design.
HANDOFF_BUILD_cgd_slice_frozen := $(SLICE)
HANDOFF_BUILD_cgd_top_frozen := $(TOP)
HANDOFF_CONFIG_cgd_slice_frozen := signoff/cgd_slice.toml
HANDOFF_CONFIG_cgd_top_frozen := signoff/cgd_top.toml
HANDOFF_RUN_cgd_slice_frozen := build/signoff_slice
HANDOFF_RUN_cgd_top_frozen := build/signoff_top
HANDOFF_LAYOUT_cgd_slice_frozen := slice-final
HANDOFF_LAYOUT_cgd_top_frozen := top-final
HANDOFF_VIEWS_frozen := slice-views

HANDOFF_BUILD_cgd_slice_eco := $(ECO)
HANDOFF_BUILD_cgd_top_eco := $(TOP_ECO)
HANDOFF_CONFIG_cgd_slice_eco := signoff/cgd_slice_eco.toml
HANDOFF_CONFIG_cgd_top_eco := signoff/cgd_top_eco.toml
HANDOFF_RUN_cgd_slice_eco := build/signoff_slice_eco
HANDOFF_RUN_cgd_top_eco := build/signoff_top_eco
HANDOFF_LAYOUT_cgd_slice_eco := eco-layout
HANDOFF_LAYOUT_cgd_top_eco := top-eco-final
HANDOFF_VIEWS_eco := eco-views

HANDOFF_STAGE_cgd_slice := slice
HANDOFF_STAGE_cgd_top := top
HANDOFF_SDC_cgd_slice := $(SLICE_SDC)
HANDOFF_SDC_cgd_top := $(TOP_SDC)

# The rules below read the sign-off configurations and the settings, so they are
# made only for the hand-off's own goals.
ifneq ($(filter handoff% $(HANDOFF)/%,$(MAKECMDGOALS)),)

# Modes of each configuration, as NAME:SDC words
handoff_comma := ,
HANDOFF_CONFIG_MODES := $(shell $(PYTHON) flow/handoff/config.py modes \
  $(foreach design,$(HANDOFF_DESIGNS),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CONFIG_$(level)_$(design)))))
$(foreach design,$(HANDOFF_DESIGNS),$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_MODES_$(level)_$(design) := \
  $(subst $(handoff_comma), ,$(patsubst $(HANDOFF_CONFIG_$(level)_$(design))=%,%,$(filter $(HANDOFF_CONFIG_$(level)_$(design))=%,$(HANDOFF_CONFIG_MODES)))))))
handoff_mode = $(firstword $(subst :, ,$(1)))
handoff_mode_sdc = $(lastword $(subst :, ,$(1)))

# A level's settings as Tcl gives them: $(call handoff_setting,LEVEL,WORDS)
handoff_setting = $(shell echo 'source flow/platform.tcl; source flow/$(1)/settings.tcl; puts [join [list $(2)]]' | tclsh)
HANDOFF_BAND := $(call handoff_setting,slice,$$band_layer $$band_low_share $$band_high_share $$pin_layer $$band_margin $$band_m6_sets)
HANDOFF_MACROS := $(call handoff_setting,top,$$macro_names) $(call handoff_setting,slice,$$macro_names)
HANDOFF_SLICES := $(call handoff_setting,top,[llength $$slice_instances])

# VIEWS
# Each view is DESIGN|LEVEL|VIEW|FILE|SOURCE|MAKE_TARGET, which the manifest lists.
# $(call handoff_views,DESIGN)
handoff_views = \
  $(1)|cgd_slice|GDS|$(1)/cgd_slice/cgd_slice.gds|$(HANDOFF_BUILD_cgd_slice_$(1))/final.gds|$(HANDOFF_LAYOUT_cgd_slice_$(1)) \
  $(1)|cgd_slice|LEF|$(1)/cgd_slice/cgd_slice.lef|$(HANDOFF_BUILD_cgd_slice_$(1))/cgd_slice.lef|$(HANDOFF_VIEWS_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(1)|cgd_slice|Liberty_$(corner)|$(1)/cgd_slice/cgd_slice_$(corner).lib|$(HANDOFF_BUILD_cgd_slice_$(1))/cgd_slice_$(corner).lib|$(HANDOFF_VIEWS_$(1))) \
  $(1)|cgd_slice|Verilog|$(1)/cgd_slice/cgd_slice.v|$(HANDOFF_BUILD_cgd_slice_$(1))/11_final.v|$(HANDOFF_LAYOUT_cgd_slice_$(1)) \
  $(1)|cgd_top|GDS|$(1)/cgd_top/cgd_top.gds|$(HANDOFF_BUILD_cgd_top_$(1))/final.gds|$(HANDOFF_LAYOUT_cgd_top_$(1)) \
  $(1)|cgd_top|Verilog|$(1)/cgd_top/cgd_top.v|$(HANDOFF_BUILD_cgd_top_$(1))/11_final.v|$(HANDOFF_LAYOUT_cgd_top_$(1)) \
  $(foreach level,$(HANDOFF_LEVELS),\
    $(foreach corner,$(HANDOFF_CORNERS),\
      $(1)|$(level)|SPEF_$(corner)|$(1)/$(level)/$(level)_$(corner).spef|$(HANDOFF_BUILD_$(level)_$(1))/11_final.odb|handoff) \
    $(foreach mode,$(HANDOFF_MODES_$(level)_$(1)),\
      $(1)|$(level)|SDC_$(call handoff_mode,$(mode))|$(1)/$(level)/$(level)_$(call handoff_mode,$(mode)).sdc|$(call handoff_mode_sdc,$(mode))|handoff)) \
  $(1)|both|budgets|$(1)/budgets.csv|$(HANDOFF_CONFIG_cgd_slice_$(1))+$(HANDOFF_CONFIG_cgd_top_$(1))|handoff \
  $(if $(filter eco,$(1)),\
    $(foreach file,$(HANDOFF_ECO_FILES),eco|ECO|$(notdir $(file))|eco/eco/$(notdir $(file))|$(file)|eco-layout) \
    eco|ECO|frozen_check|eco/eco/frozen_check.log|$(ECO)/11_final.def|eco-check)
HANDOFF_ECO_FILES := $(wildcard eco/*)
handoff_field = $(word $(1),$(subst |, ,$(2)))
handoff_files = $(foreach view,$(call handoff_views,$(1)),$(HANDOFF)/$(call handoff_field,4,$(view)))

# COPIES
# The abstract is taken only where the top can route over it: the slice's own
# shapes on the band layer stay outside the band but for its supply pairs, and
# every signal pin is on the pin layer inside it.
ABSTRACT_CHECK = $(PYTHON) flow/handoff/check_abstract.py --macro cgd_slice --band-layer $(word 1,$(HANDOFF_BAND)) \
  --band $(word 2,$(HANDOFF_BAND)) $(word 3,$(HANDOFF_BAND)) --pin-layer $(word 4,$(HANDOFF_BAND)) \
  --band-margin $(word 5,$(HANDOFF_BAND)) --supply-pairs $(word 6,$(HANDOFF_BAND))

# $(call handoff_copies,DESIGN)
define handoff_copies
$(HANDOFF)/$(1)/cgd_slice/cgd_slice.gds: $(HANDOFF_BUILD_cgd_slice_$(1))/final.gds
	install -D -m 644 $$< $$@

$(HANDOFF)/$(1)/cgd_slice/cgd_slice.lef: $(HANDOFF_BUILD_cgd_slice_$(1))/cgd_slice.lef flow/handoff/check_abstract.py
	@mkdir -p $$(@D)
	$(ABSTRACT_CHECK) --lef $$< > $$(@D)/abstract_check.log || { cat $$(@D)/abstract_check.log; exit 1; }
	@cat $$(@D)/abstract_check.log
	cp $$< $$@

$(HANDOFF)/$(1)/cgd_slice/cgd_slice_%.lib: $(HANDOFF_BUILD_cgd_slice_$(1))/cgd_slice_%.lib
	install -D -m 644 $$< $$@

$(HANDOFF)/$(1)/cgd_slice/cgd_slice.v: $(HANDOFF_BUILD_cgd_slice_$(1))/11_final.v
	install -D -m 644 $$< $$@

$(HANDOFF)/$(1)/cgd_top/cgd_top.gds: $(HANDOFF_BUILD_cgd_top_$(1))/final.gds
	install -D -m 644 $$< $$@

$(HANDOFF)/$(1)/cgd_top/cgd_top.v: $(HANDOFF_BUILD_cgd_top_$(1))/11_final.v
	install -D -m 644 $$< $$@
endef

$(HANDOFF)/eco/eco/%: eco/%
	install -D -m 644 $< $@

# WRITTEN VIEWS
# SPEF of every corner from one extraction of the routed database, then the SDC
# of each sign-off mode written on those wires, one session a mode. The top's
# sessions time the slices on the design's own slice views.
# $(call handoff_parasitics,DESIGN,LEVEL)
define handoff_parasitics
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) &: $(HANDOFF_BUILD_$(2)_$(1))/11_final.odb flow/handoff/parasitics.tcl
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	$$(call place_and_route,$(HANDOFF_STAGE_$(2)),$(HANDOFF)/$(1)/$(2),parasitics,handoff/parasitics,$(HANDOFF_SDC_$(2)),IN_DB=$(HANDOFF_BUILD_$(2)_$(1))/11_final.odb CORNERS="$(HANDOFF_CORNERS)")
	@grep -h "^VIA\|^SPEF" $(HANDOFF)/$(1)/$(2)/parasitics.log
endef

# $(call handoff_constraints,DESIGN,LEVEL,MODE,SDC)
define handoff_constraints
$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(2)/$(2)_$(firstword $(HANDOFF_CORNERS)).spef $(4) $(HANDOFF_SDC_$(2)) flow/handoff/constraints.tcl \
  $(if $(filter cgd_top,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD_cgd_slice_$(1))/cgd_slice_$(corner).lib))
	$$(call place_and_route,$(HANDOFF_STAGE_$(2)),$(HANDOFF)/$(1)/$(2),constraints_$(3),handoff/constraints,$(4),IN_DB=$(HANDOFF_BUILD_$(2)_$(1))/11_final.odb CORNERS="$(HANDOFF_CORNERS)" MODE=$(3) SLICE_DIR=$(HANDOFF_BUILD_cgd_slice_$(1)))
endef

# BUDGETS
# From the sign-off configurations and the SDC of each mode as written above.
# $(call handoff_budgets,DESIGN)
define handoff_budgets
$(HANDOFF)/$(1)/budgets.csv: $(filter %.sdc,$(call handoff_files,$(1))) flow/handoff/budgets.py flow/handoff/config.py \
  $(wildcard signoff/*.toml)
	$(PYTHON) flow/handoff/budgets.py --title "Port budgets, $(1) design" --out $(HANDOFF)/$(1) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF_CONFIG_$(level)_$(1)) $(HANDOFF)/$(1)/$(level))
endef

$(foreach design,$(HANDOFF_DESIGNS),\
  $(eval $(call handoff_copies,$(design)))\
  $(eval $(call handoff_budgets,$(design)))\
  $(foreach level,$(HANDOFF_LEVELS),\
    $(eval $(call handoff_parasitics,$(design),$(level)))\
    $(foreach mode,$(HANDOFF_MODES_$(level)_$(design)),\
      $(eval $(call handoff_constraints,$(design),$(level),$(call handoff_mode,$(mode)),$(call handoff_mode_sdc,$(mode)))))))

.PHONY: handoff handoff-views handoff-readback-abstract handoff-readback-gds handoff-readback-top handoff-manifest
handoff-views: $(filter-out %/frozen_check.log,$(foreach design,$(HANDOFF_DESIGNS),$(call handoff_files,$(design))))

# READ-BACKS
# Each reads the views as integration will, in a session of its own, and fails
# on a failed read. The abstract's check and the GDS read-back are also run once
# on a spoiled copy, which they must refuse.
SPOILED := $(HANDOFF)/spoiled
handoff_timed = start=$$(date +%s%N); $(1); end=$$(date +%s%N); \
  echo "$(2) took $$(( (end - start) / 1000000000 )).$$(( (end - start) / 100000000 % 10 )) s"

# $(call handoff_readbacks,DESIGN)
define handoff_readbacks
.PHONY: handoff-readback-abstract-$(1) handoff-readback-gds-$(1) handoff-readback-top-$(1)
handoff-readback-abstract-$(1): $(filter %.lef %.lib,$(call handoff_files,$(1)))
	@mkdir -p $(HANDOFF)/$(1)/readback
	@$$(call handoff_timed,$$(call place_and_route,slice,$(HANDOFF)/$(1)/readback,abstract,handoff/readback_abstract,none,VIEW_DIR=$(HANDOFF)/$(1)/cgd_slice CORNERS="$(HANDOFF_CORNERS)"),READBACK abstract $(1))
	@grep -h "^READBACK" $(HANDOFF)/$(1)/readback/abstract.log

handoff-readback-gds-$(1): $(filter %.gds %.lef,$(call handoff_files,$(1)))
	@mkdir -p $(HANDOFF)/$(1)/readback
	@$$(call handoff_timed,klayout -zz -r flow/handoff/readback_gds.py -rd gds=$(HANDOFF)/$(1)/cgd_slice/cgd_slice.gds -rd top=cgd_slice \
	  -rd size="$$(HANDOFF_SLICE_SIZE_$(1))" -rd empty="$(HANDOFF_MACROS)" > $(HANDOFF)/$(1)/readback/gds_slice.log 2>&1 \
	  || { cat $(HANDOFF)/$(1)/readback/gds_slice.log; exit 1; },READBACK GDS cgd_slice $(1))
	@cat $(HANDOFF)/$(1)/readback/gds_slice.log
	@$$(call handoff_timed,klayout -zz -r flow/handoff/readback_gds.py -rd gds=$(HANDOFF)/$(1)/cgd_top/cgd_top.gds -rd top=cgd_top \
	  -rd size="$$(HANDOFF_TOP_SIZE_$(1))" -rd blocks="cgd_slice:$(HANDOFF_SLICES):$$(subst $$(handoff_space),:,$$(HANDOFF_SLICE_SIZE_$(1)))" \
	  -rd empty="$(HANDOFF_MACROS)" > $(HANDOFF)/$(1)/readback/gds_top.log 2>&1 \
	  || { cat $(HANDOFF)/$(1)/readback/gds_top.log; exit 1; },READBACK GDS cgd_top $(1))
	@cat $(HANDOFF)/$(1)/readback/gds_top.log

# The top's netlist on the slice's timing models, with the top's SPEF of each
# corner and the SDC of each mode as written above.
handoff-readback-top-$(1): $(filter $(HANDOFF)/$(1)/cgd_top/% %.lib,$(call handoff_files,$(1)))
	@mkdir -p $(HANDOFF)/$(1)/readback
$(foreach mode,$(HANDOFF_MODES_cgd_top_$(1)),
	@$$(call handoff_timed,$$(call place_and_route,top,$(HANDOFF)/$(1)/readback,top_$(call handoff_mode,$(mode)),handoff/readback_top,none,VIEW_DIR=$(HANDOFF)/$(1)/cgd_top SLICE_DIR=$(HANDOFF)/$(1)/cgd_slice CORNERS="$(HANDOFF_CORNERS)" MODE=$(call handoff_mode,$(mode))),READBACK top $(1) $(call handoff_mode,$(mode)))
	@grep -h "^READBACK" $(HANDOFF)/$(1)/readback/top_$(call handoff_mode,$(mode)).log)
endef

# Outlines in um: the slice's from its abstract, the top's from its DEF.
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
$(foreach design,$(HANDOFF_DESIGNS),\
  $(eval HANDOFF_SLICE_SIZE_$(design) = $$(shell awk '/^  SIZE/ { print $$$$2, $$$$4; exit }' $(HANDOFF)/$(design)/cgd_slice/cgd_slice.lef))\
  $(eval HANDOFF_TOP_SIZE_$(design) = $$(shell awk '/^UNITS DISTANCE MICRONS/ { units = $$$$4 } /^DIEAREA/ { print $$$$7 / units, $$$$8 / units; exit }' $(HANDOFF_BUILD_cgd_top_$(design))/11_final.def))\
  $(eval $(call handoff_readbacks,$(design))))

handoff-readback-abstract: $(foreach design,$(HANDOFF_DESIGNS),handoff-readback-abstract-$(design))
	@mkdir -p $(SPOILED)
	@awk '/^  PIN / && !done { pin = 1 } pin && /LAYER $(word 4,$(HANDOFF_BAND))/ { sub(/$(word 4,$(HANDOFF_BAND))/, "M5"); pin = 0; done = 1 } \
	  /^  OBS/ { obs = 1 } obs && /LAYER $(word 1,$(HANDOFF_BAND)) / && !band { print; print "        RECT  10.0 60.0 20.0 61.0 ;"; band = 1; next } \
	  { print }' $(HANDOFF)/frozen/cgd_slice/cgd_slice.lef > $(SPOILED)/cgd_slice.lef
	@if $(ABSTRACT_CHECK) --lef $(SPOILED)/cgd_slice.lef > $(SPOILED)/abstract_check.log; then \
	  echo "the abstract check passed a spoiled LEF"; exit 1; fi
	@cat $(SPOILED)/abstract_check.log

handoff-readback-gds: $(foreach design,$(HANDOFF_DESIGNS),handoff-readback-gds-$(design))
	@mkdir -p $(SPOILED)
	@head -c 1000000 $(HANDOFF)/frozen/cgd_slice/cgd_slice.gds > $(SPOILED)/cgd_slice.gds
	@if klayout -zz -r flow/handoff/readback_gds.py -rd gds=$(SPOILED)/cgd_slice.gds -rd top=cgd_slice -rd size="$(HANDOFF_SLICE_SIZE_frozen)" \
	  > $(SPOILED)/gds.log 2>&1; then echo "the GDS read-back passed a cut GDS"; exit 1; fi
	@grep -h "ERROR" $(SPOILED)/gds.log

handoff-readback-top: $(foreach design,$(HANDOFF_DESIGNS),handoff-readback-top-$(design))

# MANIFEST
handoff-manifest:
	@mkdir -p $(HANDOFF)
	@printf '%s\n' $(foreach design,$(HANDOFF_DESIGNS),$(foreach view,$(call handoff_views,$(design)),'$(view)')) > $(HANDOFF)/views.txt
	$(PYTHON) flow/handoff/manifest.py --root $(HANDOFF) --views $(HANDOFF)/views.txt \
	  $(foreach design,$(HANDOFF_DESIGNS),$(foreach level,$(HANDOFF_LEVELS),\
	    --level $(design) $(level) $(HANDOFF_BUILD_$(level)_$(design)) $(HANDOFF_RUN_$(level)_$(design))))

# Every build step that the sign-off runs for these views, then the views, the
# read-backs and the manifest. The ECO's frozen-layout check runs here, so that
# its output goes with the ECO's files.
handoff:
	@for step in $(HANDOFF_STEPS); do \
	  $(call handoff_timed,$(MAKE) --no-print-directory $$step || exit 1,HANDOFF STEP $$step); \
	done
	@mkdir -p $(HANDOFF)/eco/eco
	@$(call handoff_timed,$(MAKE) --no-print-directory eco-check > $(HANDOFF)/eco/eco/frozen_check.log 2>&1 \
	  || { cat $(HANDOFF)/eco/eco/frozen_check.log; exit 1; },HANDOFF STEP eco-check)
	@cat $(HANDOFF)/eco/eco/frozen_check.log
	@for step in handoff-views handoff-readback-abstract handoff-readback-gds handoff-readback-top handoff-manifest; do \
	  $(call handoff_timed,$(MAKE) --no-print-directory $$step || exit 1,HANDOFF STEP $$step); \
	done

endif
