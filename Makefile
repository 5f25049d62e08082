# Wrangell-ILKN build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all lint bench model clean help
all: lint bench

help:
	@echo "make lint       lint every RTL file"
	@echo "make bench      run every testbench run on the RTL"
	@echo "make bench-misses  run the known misses of the testbench alone"
	@echo "make model      run the protocol models (outside CI)"
	@echo "make synth      synthesize both levels"
	@echo "make place      both levels through global placement"
	@echo "make signoff    every level to GDS, then the sign-off runs and own checks"
	@echo "make views      hand-off views of both levels and the PHY"

include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/release.mk
-include scripts/checks.mk
-include scripts/pictures.mk
-include formal/model.mk
-include tb/bench.mk

# Lint each level's RTL with the macros' models; warnings are printed, errors fail
LINT_MODELS := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/ICGx1_ASAP7_75t_R.sv
lint:
	@for level in wrangell_part wrangell; do \
	  echo "lint: $$level"; \
	  verilator --lint-only -Wall -Wno-fatal --top-module $$level $(LINT_MODELS) \
	    $$(python3 flow/design_files.py designs/$$level.json) > $(BUILD)/lint_$$level.log 2>&1 || exit 1; \
	  echo "lint: $$level: $$(grep -c '^%Warning' $(BUILD)/lint_$$level.log) warnings, no errors (log in $(BUILD)/lint_$$level.log)"; \
	done

clean:
	rm -rf $(BUILD)/*
