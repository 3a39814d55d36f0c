# ============================================================================
# tools.mk : tools of the flow and their options
# ============================================================================

# ---------------------------------------------------------------- synthesis

SYNTH          := gatesyn
SYNTH_THREADS  := 4
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)

# run the synthesis script for the level named in the environment
synth_run       = $(SYNTH) $(SYNTH_SCRIPT)

# reference of the RTL for the equivalence check
# $(1) top, $(2) output, $(3) outputs the netlist lacks, $(4) black boxes
synth_reference = $(SYNTH) ref --top $(1) --ignore-assertions --threads $(SYNTH_THREADS) \
                    $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
                    $(foreach port,$(3),--remove-port $(port)) \
                    $(foreach box,$(4),--blackbox $(box)) \
                    --findings $(2).findings -o $(2)

# ---------------------------------------------------------------- layout

PNR            := laypnr
PNR_THREADS    := 8
PNR_VERSION    := $(shell $(PNR) --version 2>/dev/null)

# run one stage script: $(1) script, $(2) log
pnr_run         = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# ---------------------------------------------------------------- equivalence

EQUIV          := eqcheck
EQUIV_THREADS  := 8
EQUIV_WALL_S   := 1800
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_JOB      := tools/eqcheck_job.py

# prove a netlist against the reference, with a job written beside it
equiv_run       = python3 $(EQUIV_JOB) --eqcheck $(EQUIV) \
                    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)

# ---------------------------------------------------------------- simulation

# the four-state simulator, for the netlists' simulations
SIM            := poppy
SIM_THREADS    := 2
SIM_SEED       := 1
SIM_VERSION    := $(shell $(SIM) --version 2>/dev/null)

# Compile and run a netlist testbench in four states from X, without the
# cells' timing: $(1) top module, $(2) file list; netlists, cell models and
# plusargs follow.
sim_netlist     = $(SIM) sim -f $(2) --top $(1) --seed $(SIM_SEED) -nospecify --timescale 1ns/1ps \
                    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# exit status of a run that reported an error
SIM_ERROR_STATUS := 1

# ---------------------------------------------------------------- activity

# Compile and run the RTL testbench in four states, with value dumps that
# hold unpacked arrays too: $(1) top modules, $(2) file list; kit cell
# models and plusargs follow.
sim_activity    = $(SIM) sim -f $(2) $(foreach top,$(1),--top $(top)) --seed $(SIM_SEED) \
                    --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                    +vcd_arrays
