# POWER AND DROP
# Power at TT and the static drop on VDD and VSS of a routed slice, by the layout
# tool, on the activity of the workload's gate-level run on the same netlist, as a
# second reading beside the sign-off's power and drop checks of the slice.
POWER_SDC := constraints/cgd_slice_func.sdc
POWER_LIMITS := signoff/cgd_slice.limits.toml
POWER_SCOPE ?= cgd_slice_tb/dut
POWER_THREADS ?= 4
MIN_DUMPED_PCT ?= 99
DROP_LIMIT_PCT ?= $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' $(POWER_LIMITS))

# The workload is the run named *workload*, else the bench's first, at the first
# clock's period. The register file's extra power is the limits' macro_mw.
power_run = $(shell $(PYTHON) -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; print(next((run for run in runs if "workload" in run), runs[0]))' $(1))
power_period = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))
power_macro_mw = $(shell $(PYTHON) -c 'import json, sys, tomllib; macro = json.load(open(sys.argv[1]))["macros"][0]; print(tomllib.load(open(sys.argv[2], "rb"))["power"]["macro_mw"][macro])' $(1) $(POWER_LIMITS))

# The sign-off's power settings that this follows are the defaults: the first mode,
# the typical corner and the whole of the workload's run. Any other setting stops it.
# $(call power_settings_check,SIGNOFF_CONFIG)
power_settings_check = $(PYTHON) -c 'import sys, tomllib; \
  top = tomllib.load(open(sys.argv[1], "rb")); names = top.get("include", []); \
  names = [names] if isinstance(names, str) else names; \
  keys = {key for config in [top] + [tomllib.load(open(name, "rb")) for name in names] for key in config.get("power", {})}; \
  other = sorted(keys - {"macro_mw"}); sdc = top["mode"][0]["sdc"]; \
  sys.exit(f"{sys.argv[1]}: [power] sets {other}, which this run does not follow" if other \
    else f"{sys.argv[1]}: the first mode reads {sdc}, not {sys.argv[2]}" if sdc != [sys.argv[2]] else None)' $(1) $(POWER_SDC)

# Every figure must be in the log, and each drop within the limit.
# $(call power_drop_judge,LOG)
power_drop_judge = awk -v limit="$(DROP_LIMIT_PCT)" ' \
  /^POWER total_mw / { total = $$3 } \
  /^DROP / { percent[$$2] = $$6 } \
  END { \
    if (limit == "" || total == "" || !("VDD" in percent) || !("VSS" in percent)) { print "POWER DROP FAILED: a figure or the limit is missing"; exit 1 } \
    over = ""; split("VDD VSS", nets); for (i = 1; i <= 2; i++) if (percent[nets[i]] + 0 > limit + 0) over = over " " nets[i] " " percent[nets[i]] "%"; \
    if (over != "") { print "POWER DROP FAILED: over " limit "% on" over; exit 1 } \
    print "POWER DROP PASSED: total " total " mW, VDD " percent["VDD"] "% and VSS " percent["VSS"] "% within " limit "%" }' $(1)

# $(call power_drop,TARGET,LAYOUT_DIR,DESIGN_JSON,SIGNOFF_CONFIG,SOURCE_DIR,STAGE)
# SOURCE_DIR holds the package and the bench, the project's root or the ECO's copy.
# STAGE is the layout read: 11_final, with wires extracted from the routed layout, or
# an earlier stage, whose netlist is written from its database and whose wires are
# estimated from the placement, with the clock ideal before the tree; that reading
# judges a grid before detailed routing.
define power_drop
.PHONY: $(1)
$(1): private THREADS = $(POWER_THREADS)
$(1): $(2)/$(6).odb
	@test -n "$$(call power_run,$(3))" -a -n "$$(call power_macro_mw,$(3))" \
	  || { echo "no workload in $(3) or no register file power in $(POWER_LIMITS)"; exit 1; }
	@$$(call power_settings_check,$(4))
	mkdir -p $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))
	$$(call cell_models,$(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/cells.v,$$(call level_libs,slice))
	$(if $(filter-out 11_final,$(6)),$$(call place_and_route,slice,$(2)/power_drop_$(6),netlist,slice/stage_netlist,$(POWER_SDC),IN_DB=$(2)/$(6).odb NETLIST_OUT=$(2)/power_drop_$(6)/$(6).v))
	$(PYTHON) flow/equiv/netlist_copy.py $(if $(filter-out 11_final,$(6)),$(2)/power_drop_$(6)/$(6).v,$(2)/11_final.v) $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/netlist.v
	printf '%s\n' $(5)rtl/cgd_pkg.sv $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/netlist.v $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/cells.v $(5)tb/cells/ICGx1_ASAP7_75t_L.sv \
	  $(5)tb/macros/fakeregfile_128x64.sv $(5)tb/cgd_slice_tb.sv > $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/final.f
	rm -f $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/workload.vcd
	$$(call record_activity,$(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/final.f,cgd_slice_tb,$(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/workload.vcd,$$(call power_run,$(3)) +period_ns=$$(call power_period,$(3))) \
	  > $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/workload.log 2>&1 || { grep -h "ERROR\|BENCH" $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/workload.log | head -5; exit 1; }
	@grep -h "^test\|BENCH" $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/workload.log
	$$(call place_and_route,slice,$(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6)),power_drop,slice/power_drop,$(POWER_SDC),IN_DB=$(2)/$(6).odb \
	  $(if $(filter-out 11_final,$(6)),PARASITICS=placement,SPEF=$(2)/power_drop/TT.spef) $(if $(filter 7_place,$(6)),CLOCK=ideal) ACTIVITY=$(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/workload.vcd SCOPE=$(POWER_SCOPE) \
	  MIN_DUMPED_PCT=$(MIN_DUMPED_PCT) MACRO_MW=$$(call power_macro_mw,$(3)))
	@grep -h "^ACTIVITY\|^PARASITICS\|^POWER\|^SOURCES\|^DROP" $(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/power_drop.log
	@$$(call power_drop_judge,$(2)/power_drop$(if $(filter-out 11_final,$(6)),_$(6))/power_drop.log)
endef

$(eval $(call power_drop,slice-power-drop,$(SLICE),designs/cgd_slice.json,signoff/cgd_slice.toml,,11_final))
$(eval $(call power_drop,eco-power-drop,$(ECO),designs/cgd_slice_eco.json,signoff/cgd_slice_eco.toml,$(ECO)/,11_final))
# The same reading of the slice at placement and at global route.
$(eval $(call power_drop,slice-power-drop-place,$(SLICE),designs/cgd_slice.json,signoff/cgd_slice.toml,,7_place))
$(eval $(call power_drop,slice-power-drop-groute,$(SLICE),designs/cgd_slice.json,signoff/cgd_slice.toml,,9_global_route))
