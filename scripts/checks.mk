# Project checks of the targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv
NETLIST_SIM := $(CURDIR)/tools/hooks/check_sim_netlist.sh
RTL_SIM := $(CURDIR)/tools/hooks/check_sim_rtl.sh
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Limits of the specification
UTILIZATION_TARGET := 54
UTILIZATION_TOLERANCE := 1
SLVT_LIMIT := 32
HOLD_LIMIT := 10
INSERTION_LIMIT := 600
SKEW_LIMIT := 100
# SRAM clock pins are built about 50 ps ahead of the registers that launch into them
MEMORY_LEAD_LIMIT := 100

# Databases that the checks read; override them to check another stage.
# Vt and hold-buffer shares are judged on the final layouts, and utilization on the floorplan of the scan netlist.
# Scan is shifted on the netlists that make views hands off.
CHECK_DEF_$(PART) ?= $(PART_DIR)/final.def
CHECK_DEF_$(TOP) ?= $(TOP_DIR)/6_final.def
CHECK_NETLIST_$(PART) ?= $(PART_DIR)/final.v
CHECK_NETLIST_$(TOP) ?= $(TOP_DIR)/6_final.v
CLOCK_DB_$(PART) ?= $(PART_DIR)/final.odb
CLOCK_DB_$(TOP) ?= $(TOP_DIR)/6_final.odb
CLOCK_PARASITICS ?= extracted
CLOCK_CORNERS := SS FF
CLOCK_ROOT_$(PART) := clk
CLOCK_ROOT_$(TOP) := u_phy/clk_out

# Hold buffers: by the repair step's names, or, with HOLD_BEFORE_<level> set to the DEF before hold repair, by difference
HOLD_BEFORE_$(PART) ?=
HOLD_BEFORE_$(TOP) ?=
hold_method = $(if $(HOLD_BEFORE_$(1)),--hold-before $(HOLD_BEFORE_$(1)))

.PHONY: check-targets check-clocks check-scan check-xprop flat-timing checks

# Utilization, SLVT share and hold buffer share of each level
check-targets:
	@status=0; \
	$(PYTHON) scripts/check_targets.py --level $(PART) --def $(CHECK_DEF_$(PART)) \
	  --floorplan-def $(PART_DIR)/3_scan.def --utilization $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE) \
	  --slvt-limit $(SLVT_LIMIT) --hold-limit $(HOLD_LIMIT) $(call hold_method,$(PART)) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) || status=1; \
	$(PYTHON) scripts/check_targets.py --level $(TOP) --def $(CHECK_DEF_$(TOP)) \
	  --slvt-limit $(SLVT_LIMIT) --hold-limit $(HOLD_LIMIT) $(call hold_method,$(TOP)) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS_$(TOP)) || status=1; \
	exit $$status

# Clock arrivals of one level at one corner: $(1) level, $(2) corner; a failed run leaves no report, which fails the check
define clock_report
mkdir -p $(CHECKS_DIR)/clocks; \
FLOW_SCRIPTS=$(CURDIR)/flow FLOW_TOP=$(1) FLOW_IN=$(CLOCK_DB_$(1)) FLOW_SDC=$(CURDIR)/constraints/$(1).sdc FLOW_CORNER=$(2) \
FLOW_MACRO_LEFS="$(MACRO_LEFS) $(EXTRA_LEFS_$(1))" FLOW_MACRO_LIBS="$(MACRO_LIBS) $(EXTRA_LIBS_$(1))" \
CHECK_CLOCK_ROOT=$(CLOCK_ROOT_$(1)) CHECK_CLOCK_NAME=core_clk CHECK_CLOCK_BLOCKS=$(PART) CHECK_CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
CHECK_CLOCK_REPORT=$(CHECKS_DIR)/clocks/$(1)_$(2).txt \
$(place_and_route) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clocks/$(1)_$(2).log 2>&1 \
  && grep "^clock tree:" $(CHECKS_DIR)/clocks/$(1)_$(2).log \
  || (tail -20 $(CHECKS_DIR)/clocks/$(1)_$(2).log; echo "check-clocks: the clock tree script failed on $(CLOCK_DB_$(1)) at $(2)");
endef

# Insertion from the PHY's clock pin and skew across both levels, at each corner, on the routed and extracted databases
check-clocks:
	rm -f $(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clocks/$(PART)_$(corner).txt $(CHECKS_DIR)/clocks/$(TOP)_$(corner).txt)
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_report,$(PART),$(corner)) $(call clock_report,$(TOP),$(corner)))
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(PYTHON) scripts/check_clocks.py --part $(CHECKS_DIR)/clocks/$(PART)_$(corner).txt \
	  --top $(CHECKS_DIR)/clocks/$(TOP)_$(corner).txt --insertion $(INSERTION_LIMIT) --skew $(SKEW_LIMIT) \
	  --memory-lead $(MEMORY_LEAD_LIMIT) || status=1;) \
	exit $$status

# Shift through every chain: the partition's own 8, then the top's 8 and each copy's 8 from the top's ports
check-scan:
	@status=0; \
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST_$(PART)) --chains $(PART_DIR)/chains.tcl --count $(PART_SCAN_CHAINS) --top $(PART) \
	  --clock clk --cells $(CELL_MODELS) --models $(MACRO_MODELS) --simulator $(NETLIST_SIM) \
	  --out $(CHECKS_DIR)/scan/$(PART) || status=1; \
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST_$(TOP)) --chains $(TOP_DIR)/chains.tcl --count $(TOP_SCAN_CHAINS) --top $(TOP) \
	  --clock phy_refclk axi_aclk --cells $(CELL_MODELS) \
	  --block $(CHECK_NETLIST_$(PART)) --block-chains $(PART_DIR)/chains.tcl --block-count $(PART_SCAN_CHAINS) \
	  --block-instances $(FLAT_BLOCK_INSTANCES) \
	  --models $(MACRO_MODELS) tb/tb_pkg.sv tb/ilkn_phy_model.sv --simulator $(NETLIST_SIM) \
	  --out $(CHECKS_DIR)/scan/$(TOP) || status=1; \
	exit $$status

# Control outputs of the RTL top after reset, in four states
check-xprop:
	$(PYTHON) scripts/check_xprop.py --design designs/$(TOP).json --models $(MACRO_MODELS) rtl/macros/ICGx1_ASAP7_75t_R.sv \
	  --replace rtl/top/ilkn_phy.sv "tb/tb_pkg.sv tb/ilkn_phy_model.sv" \
	  --clock phy_refclk 1.0 --clock axi_aclk 2.0 --reset core_rst_n axi_aresetn \
	  --simulator $(RTL_SIM) --out $(CHECKS_DIR)/xprop/$(TOP)

# Flat timing of the top through every copy of the partition, from sign-off's extracted layouts.
# FLAT_STAGE=placed times the placed netlists instead, with placement estimates and ideal clocks, and is no sign-off.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_STAGE ?= routed
FLAT_MODES := func shift
FLAT_CORNERS := slow:SS fast:FF
FLAT_BLOCK_INSTANCES := u_part0 u_part1 u_part2 u_part3
FLAT_PATHS := 10
FLAT_THREADS ?= 2
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
FLAT_OUT_$(PART) ?= $(BUILD)/signoff/$(PART)
FLAT_OUT_$(TOP) ?= $(BUILD)/signoff/$(TOP)
ifeq ($(FLAT_STAGE),placed)
FLAT_NETLIST_$(PART) ?= $(PART_DIR)/5_place.v
FLAT_NETLIST_$(TOP) ?= $(TOP_DIR)/5_place.v
FLAT_DB_$(PART) ?= $(PART_DIR)/5_place.odb
FLAT_DB_$(TOP) ?= $(TOP_DIR)/5_place.odb
FLAT_PARASITICS_$(PART) ?= $(FLAT_DIR)/estimate/$(PART)
FLAT_PARASITICS_$(TOP) ?= $(FLAT_DIR)/estimate/$(TOP)
else
FLAT_NETLIST_$(PART) ?= $(FLAT_OUT_$(PART))/layout/final.v
FLAT_NETLIST_$(TOP) ?= $(FLAT_OUT_$(TOP))/layout/final.v
FLAT_PARASITICS_$(PART) ?= $(FLAT_OUT_$(PART))/parasitics
FLAT_PARASITICS_$(TOP) ?= $(FLAT_OUT_$(TOP))/parasitics
endif
flat_libs = $(if $(filter SS,$(1)),$(SS_LIBS),$(FF_LIBS))

# Estimate one placed level's parasitics: $(1) level, $(2) corner
define flat_estimate
FLAT_DB=$(FLAT_DB_$(1)) FLAT_CELL_LIBS="$(call flat_libs,$(2))" FLAT_THREADS=$(FLAT_THREADS) \
FLAT_SPEF=$(FLAT_PARASITICS_$(1))/$(2).spef $(place_and_route) scripts/estimate_parasitics.tcl \
  > $(FLAT_DIR)/estimate_$(1)_$(2).log 2>&1 \
  || echo "flat-timing: no estimate of $(1) at $(2), see $(FLAT_DIR)/estimate_$(1)_$(2).log";
endef

# One session a mode and corner: $(1) mode, $(2) role, $(3) corner
define flat_session
echo "flat-timing: $(1) $(3)"; \
FLAT_TOP=$(TOP) FLAT_BLOCK=$(PART) FLAT_BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" \
FLAT_MODE=$(1) FLAT_ROLE=$(2) FLAT_CORNER=$(3) FLAT_ESTIMATE=$(if $(filter placed,$(FLAT_STAGE)),1,0) \
FLAT_PATHS=$(FLAT_PATHS) FLAT_THREADS=$(FLAT_THREADS) \
FLAT_NETLISTS="$(FLAT_NETLIST_$(PART)) $(FLAT_NETLIST_$(TOP))" \
FLAT_CELL_LIBS="$(call flat_libs,$(3))" FLAT_CELL_LEFS="$(CELL_LEFS)" \
FLAT_MACRO_LIBS="$(MACRO_LIBS) $(CURDIR)/views/ilkn_phy_$(if $(filter SS,$(3)),ss,ff).lib" \
FLAT_SPEF_TOP=$(FLAT_PARASITICS_$(TOP))/$(3).spef FLAT_SPEF_BLOCK=$(FLAT_PARASITICS_$(PART))/$(3).spef \
FLAT_SDC=$(TOP_SDC) FLAT_BLOCK_SDC=$(PART_SDC) FLAT_REPORT=$(FLAT_DIR)/$(1)_$(3).txt \
$(place_and_route) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(3).log 2>&1 \
  && grep "^flat timing: setup" $(FLAT_DIR)/$(1)_$(3).log \
  || (tail -5 $(FLAT_DIR)/$(1)_$(3).log; echo "flat-timing: the session for $(1) $(3) failed");
endef

# Setup and hold of every mode and corner, linked flat with each level's parasitics
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	@$(if $(filter placed,$(FLAT_STAGE)),$(foreach level,$(PART) $(TOP),$(foreach corner,SS FF,$(call flat_estimate,$(level),$(corner)))))
	@$(foreach mode,$(FLAT_MODES),$(foreach entry,$(FLAT_CORNERS),$(call flat_session,$(mode),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))
	$(PYTHON) scripts/check_flat_timing.py --dir $(FLAT_DIR) --stage $(FLAT_STAGE) --modes $(FLAT_MODES) \
	  --corners $(foreach entry,$(FLAT_CORNERS),$(word 2,$(subst :, ,$(entry)))) --instances $(FLAT_BLOCK_INSTANCES) \
	  --patterns $(PNR_LOG_PATTERNS) $(PARASITICS_LOG_PATTERNS) --paths $(FLAT_PATHS) --summary $(FLAT_DIR)/summary.txt

checks: check-targets check-clocks check-scan check-xprop flat-timing
