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

# $(call prove_equal,DESIGN,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES,LIBERTY,CLOCKS,HELD_INPUTS,REMOVED_OUTPUTS)
# The reference, the job file and the proof, by tools/equiv_run.sh.
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
prove_equal = DESIGN=$(1) WORK=$(2) NETLIST=$(3) STAGES=$(4) RTL_FILES="$(5)" LIBS="$(6)" CLOCKS="$(7)" \
  HOLD="$(8)" REMOVED="$(9)" THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) tools/equiv_run.sh

# $(call cell_models,OUT_FILE,LIBERTY)
cell_models = $(SYNTH) models $(addprefix --lib ,$(2)) -o $(1) > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }

# Gate-level runs: FILE_LIST TOP PLUSARGS...
GATE_SIM := tools/gate_sim.sh

# $(call record_activity,FILE_LIST,TOP,VCD_FILE,PLUSARGS)
# A gate-level run as above that also dumps every signal of the design, for power.
record_activity = $(GATE_SIM) $(1) $(2) -vcd $(3) $(4)

# Commands that CI needs on the path.
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)
