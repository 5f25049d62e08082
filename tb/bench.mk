# Testbench runs

PYTHON ?= python3
BENCH_DESIGN := designs/wrangell.json
BENCH_DIR := $(BUILD)/bench
BENCH_BIN := $(BENCH_DIR)/obj/wrangell_tb
BENCH_TOP := wrangell_tb
BENCH_TB := tb/tb_pkg.sv tb/ilkn_phy_model.sv tb/cipher_model.sv tb/wrangell_tb.sv
BENCH_TIMEOUT := 120
bench_comma := ,

# The PHY model replaces the stub, which declares the same module.
BENCH_PHY_STUB := rtl/top/ilkn_phy.sv
bench_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')
BENCH_RTL := $(filter-out $(BENCH_PHY_STUB),$(call bench_design," ".join(d["files"])))
BENCH_PERIOD := $(call bench_design,d["clocks"][0]["period_ns"])

# simulation models of the macros and the clock-gate cell, which the design's file list leaves out
BENCH_MODELS := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/ICGx1_ASAP7_75t_R.sv

# Runs that fail on the present RTL and stay in as known misses (Wrangell-ILKN Test Plan, section Known misses),
# each a single plusargs word. The design's list leaves them out, because the sign-off runs that list.
BENCH_MISSES := +test=window_flood +test=one_partition_no_drops +test=long_flood +test=short_flood

.PHONY: bench bench-build bench-run bench-misses

bench-build: $(BENCH_BIN)

# build once
$(BENCH_BIN): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_DESIGN) tb/bench.mk tools/tools.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP) into $(BENCH_DIR)"
	$(BENCH_SIM) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_RTL) \
	  $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -n 40; exit 1; }

# Run one plusargs entry and print its name, verdict, time and figures. A run passes only when it exits
# normally, its last line is BENCH PASS, and it prints no BENCH FAIL, error or failed assertion. The
# simulator's own closing report, whose lines begin with "- ", is not counted as the last line.
define bench_run_one
run_one() { \
  local name log begin status millis verdict; \
  name=$$(echo "$$1" | sed -e 's/^+//' -e 's/ +/,/g'); \
  log=$(BENCH_DIR)/$$name.log; \
  begin=$$(date +%s%N); \
  timeout $(BENCH_TIMEOUT) $(BENCH_BIN) $$1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
  status=$$?; \
  millis=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
  verdict=FAIL; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then verdict=PASS; fi; \
  printf '%-18s %-4s %3d.%01d s  %s\n' "$$name" $$verdict $$((millis / 1000)) $$((millis % 1000 / 100)) \
    "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ' -)"; \
  [ $$verdict = PASS ]; \
}
endef

# Every run of the design, together, and then the known misses. A miss prints its verdict but does not change
# the exit status.
bench: $(BENCH_BIN)
	@$(bench_run_one); \
	failed=0; total=0; begin=$$(date +%s%N); \
	while IFS= read -r args; do \
	  total=$$((total + 1)); \
	  run_one "$$args" || failed=$$((failed + 1)); \
	done < <($(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'); \
	millis=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	echo "bench: $$((total - failed)) of $$total runs passed in $$((millis / 1000)).$$((millis % 1000 / 100)) s, logs in $(BENCH_DIR)"; \
	for args in $(BENCH_MISSES); do \
	  printf 'known miss '; \
	  run_one "$$args"; \
	done; \
	[ $$failed -eq 0 ]

# the known misses alone, failing if any of them fails
bench-misses: $(BENCH_BIN)
	@$(bench_run_one); \
	failed=0; \
	for args in $(BENCH_MISSES); do \
	  printf 'known miss '; \
	  run_one "$$args" || failed=$$((failed + 1)); \
	done; \
	echo "bench-misses: $$failed of $(words $(BENCH_MISSES)) known misses failed, logs in $(BENCH_DIR)"; \
	[ $$failed -eq 0 ]

# one run: make bench-run TEST=name [SEED=n]
bench-run: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "bench-run needs TEST=name"; exit 1; }
	@$(bench_run_one); \
	line=$$(run_one "+test=$(TEST)$(if $(SEED), +seed=$(SEED))"); \
	status=$$?; \
	cat "$(BENCH_DIR)/test=$(TEST)$(if $(SEED),$(bench_comma)seed=$(SEED)).log"; \
	echo "$$line"; \
	exit $$status
