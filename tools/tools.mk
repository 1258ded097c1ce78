# Command lines of the synthesis, layout, simulation and equivalence tools. The
# Makefile calls these and names no tool itself.

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions, which also enter each stage's signature.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# $(call synthesize,DESIGN,OUT_DIR,RTL_FILES,SDC)
synthesize = DESIGN=$(1) OUT_DIR=$(2) THREADS=$(THREADS) RTL_FILES="$(3)" SDC=$(4) \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# $(call place_and_route,LEVEL,OUT_DIR,STAGE,SCRIPT,SDC,ENVIRONMENT)
place_and_route = LEVEL=$(1) OUT_DIR=$(2) SDC=$(5) $(6) \
  $(PNR) -threads $(THREADS) -exit -no_splash -log $(2)/$(3).log flow/$(4).tcl > /dev/null 2>&1 \
  || { grep -h "ERROR\|^Error" $(2)/$(3).log | tail -5; exit 1; }

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# $(call prove,JOB_FILE)
prove = $(EQUIV) --config $(1)
