# Tool commands

THREADS ?= 8

# Synthesis: gatesyn, by the script beside this file
SYNTH_TOOL := gatesyn
SYNTH_VERSION_CMD := gatesyn --version
synthesize = $(SYNTH_TOOL) tools/synth.tcl

# Reference of the RTL for the equivalence check
# $(1) top, $(2) output, $(3) sources, $(4) black boxes, $(5) outputs that the netlist lacks, $(6) Liberty of the macros
equiv_reference = $(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) $(foreach box,$(4),--blackbox $(box)) $(foreach lib,$(6),--lib $(lib)) \
	$(foreach port,$(5),--remove-port $(port)) --findings $(2).findings -o $(2) $(3)

# Place and route: laypnr, which takes OpenROAD's commands
PNR_TOOL := laypnr
PNR_VERSION_CMD := laypnr --version
place_and_route = $(PNR_TOOL) -exit
PNR_HOOKS := $(abspath tools/hooks/pnr_settings.tcl)
PNR_ECO_HOOKS := $(abspath tools/hooks/pnr_eco.tcl)

# Simulation: poppy
SIM_TOOL := poppy
SIM_VERSION_CMD := poppy --version
simulate = $(SIM_TOOL) sim

# Testbench build: Verilator, in which sign-off runs the bench
BENCH_SIM = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS)

# Equivalence: eqcheck, by a job file made from the template beside this file
EQUIV_TOOL := eqcheck
EQUIV_VERSION_CMD := eqcheck --version
EQUIV_JOB_TEMPLATE := tools/eqcheck_job.yaml.in
equivalence = $(EQUIV_TOOL) --config

export PNR_HOOKS PNR_ECO_HOOKS THREADS

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_VERSION_CMD)
	@$(PNR_VERSION_CMD)
	@$(SIM_VERSION_CMD)
	@$(EQUIV_VERSION_CMD)

# Messages that fail a stage
PNR_LOG_PATTERNS := tools/log_patterns.txt
PARASITICS_LOG_PATTERNS := tools/log_patterns_parasitics.txt
SYNTH_LOG_PATTERNS := tools/log_patterns_synth.txt
