# Hand-off views and the whole sign-off of both levels

VIEWS_DIR := $(BUILD)/views
TOP_VIEW_DB := $(TOP_DIR)/6_final.odb

.PHONY: top-views views signoff

# Top abstract, timing view a corner and parasitics, each corner in a session of its own
$(TOP_DIR)/top_views.stamp: $(TOP_VIEW_DB) FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/6_final.def flow/stages/part_views.tcl $(STAGE_SCRIPTS) $(TOP_SDC) $(TOP_PART_VIEWS)

$(TOP_DIR)/views/$(TOP).lef: export FLOW_VIEW_SOURCE := routed
$(TOP_DIR)/views/$(TOP).lef: $(TOP_DIR)/top_views.stamp
	$(call run_stage,part_views,$(TOP),$(TOP_VIEW_DB),$(TOP_DIR),,SS)
	$(call run_stage,part_views,$(TOP),$(TOP_VIEW_DB),$(TOP_DIR),,TT)
	$(call run_stage,part_views,$(TOP),$(TOP_VIEW_DB),$(TOP_DIR),,FF)

top-views: $(TOP_DIR)/views/$(TOP).lef

# Hand-off parasitics, extracted as sign-off extracts them. The router's own extractor reads about 9% more capacitance
# on the partition, so the open extractor runs here on the DEF, with the kit's one rules file.
VIEW_EXTRACT := openroad -exit -no_init -no_splash
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
PART_VIEW_LEFS := $(KIT_LEFS) $(MACRO_LEFS)
TOP_VIEW_LEFS := $(KIT_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS_$(TOP))

# Extract one level: $(1) level, $(2) DEF, $(3) LEFs
define view_parasitics
	mkdir -p $(@D) $(dir $(2))logs
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_TOP=$(1) VIEW_DEF=$(2) VIEW_LEFS="$(3)" VIEW_SPEF=$@ \
	$(VIEW_EXTRACT) flow/view_parasitics.tcl > $(dir $(2))logs/view_parasitics.log 2>&1 \
	  || (tail -20 $(dir $(2))logs/view_parasitics.log; exit 1)
	grep "^view parasitics: wrote" $(dir $(2))logs/view_parasitics.log
endef

$(PART_DIR)/view_parasitics.stamp: $(PART_DIR)/final.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/final.def flow/view_parasitics.tcl $(PART_VIEW_LEFS)

$(PART_DIR)/views/$(PART)_coupled.spef: $(PART_DIR)/view_parasitics.stamp
	$(call view_parasitics,$(PART),$(PART_DIR)/final.def,$(PART_VIEW_LEFS))

$(TOP_DIR)/view_parasitics.stamp: $(TOP_DIR)/6_final.odb $(PART_DIR)/views/$(PART).lef FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/6_final.def flow/view_parasitics.tcl $(TOP_VIEW_LEFS)

$(TOP_DIR)/views/$(TOP)_coupled.spef: $(TOP_DIR)/view_parasitics.stamp
	$(call view_parasitics,$(TOP),$(TOP_DIR)/6_final.def,$(TOP_VIEW_LEFS))

VIEW_SPEFS := $(PART_DIR)/views/$(PART)_coupled.spef $(TOP_DIR)/views/$(TOP)_coupled.spef

# Reference pins of the budgets, found at each corner in a session of its own as the sign-off finds them, so that the
# hand-off SDC reads without the clock-arrival helper
VIEW_ROLE_SS := slow
VIEW_ROLE_TT := typical
VIEW_ROLE_FF := fast
VIEW_CLOCKS_$(PART) := core_clk
VIEW_CLOCKS_$(TOP) := core_clk axi_clk
view_cell_libs = $(subst _SS_,_$(1)_,$(SS_LIBS)) $(MACRO_LIBS)
VIEW_LIBS_$(PART) = $(call view_cell_libs,$(1))
VIEW_LIBS_$(TOP) = $(call view_cell_libs,$(1)) views/ilkn_phy_$(call lower,$(1)).lib $(PART_DIR)/views/$(PART)_$(call lower,$(1)).lib

# One level at one corner: $(1) level, $(2) DEF, $(3) SPEF, $(4) corner, $(5) LEFs
define view_references
	mkdir -p $(@D) $(dir $(2))logs
	VIEW_TOP=$(1) VIEW_DEF=$(2) VIEW_LEFS="$(5)" VIEW_SPEF=$(3) VIEW_CORNER=$(4) VIEW_ROLE=$(VIEW_ROLE_$(4)) VIEW_SDC=constraints/$(1).sdc \
	VIEW_CLOCKS="$(VIEW_CLOCKS_$(1))" VIEW_LIBS="$(call VIEW_LIBS_$(1),$(4))" VIEW_OUT=$@ \
	$(VIEW_EXTRACT) flow/view_references.tcl > $(dir $(2))logs/view_references_$(4).log 2>&1 \
	  || (tail -20 $(dir $(2))logs/view_references_$(4).log; exit 1)
	grep "^view references:" $(dir $(2))logs/view_references_$(4).log
endef

VIEW_REFERENCES_$(PART) := $(foreach corner,SS TT FF,$(PART_DIR)/views/$(PART)_references_$(corner).txt)
VIEW_REFERENCES_$(TOP) := $(foreach corner,SS TT FF,$(TOP_DIR)/views/$(TOP)_references_$(corner).txt)

$(PART_DIR)/views/$(PART)_references_%.txt: $(PART_DIR)/final.odb $(PART_DIR)/views/$(PART)_coupled.spef \
    constraints/$(PART).sdc flow/view_references.tcl
	$(call view_references,$(PART),$(PART_DIR)/final.def,$(PART_DIR)/views/$(PART)_coupled.spef,$*,$(PART_VIEW_LEFS))

$(TOP_DIR)/views/$(TOP)_references_%.txt: $(TOP_VIEW_DB) $(TOP_DIR)/views/$(TOP)_coupled.spef $(PART_DIR)/views/$(PART).lef \
    constraints/$(TOP).sdc flow/view_references.tcl
	$(call view_references,$(TOP),$(TOP_DIR)/6_final.def,$(TOP_DIR)/views/$(TOP)_coupled.spef,$*,$(TOP_VIEW_LEFS))

.PHONY: view-references
view-references: $(VIEW_REFERENCES_$(PART)) $(VIEW_REFERENCES_$(TOP))
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

# Copy one level's views under the level's name: $(1) level, $(2) GDS, $(3) netlist, $(4) folder of its views
# Every corner gets the same SPEF, because the kit has one RC rules file.
# The level's SDC is written with the reference pins of the budgets typed in. Each mode's SDC sets the mode and the
# built tree, and reads the level's SDC, which tells the modes apart by SIGNOFF_MODE and the corners by SIGNOFF_CORNER.
define collect_level
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $(2) $(VIEWS_DIR)/$(1)/$(1).gds
	cp $(3) $(VIEWS_DIR)/$(1)/$(1).v
	cp $(4)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(4)/$(1)_$(corner).lib) $(VIEWS_DIR)/$(1)/
	$(PYTHON) flow/view_sdc.py --sdc constraints/$(1).sdc --references $(VIEW_REFERENCES_$(1)) --out $(VIEWS_DIR)/$(1)/$(1).sdc
	$(foreach corner,$(VIEW_CORNERS),cp $(4)/$(1)_coupled.spef $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef &&) true
	$(foreach mode,$(VIEW_MODES),printf '%s\n' \
	  "# Generated by make views (flow/release.mk): the $(mode) mode of $(1).sdc, for the routed layout" \
	  "set ::SIGNOFF_MODE $(mode)" "set ::clock_tree_built 1" \
	  'source [file join [file dirname [file normalize [info script]]] $(1).sdc]' > $(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc &&) true
endef

# Collect GDS, LEF, Liberty, netlist, SPEF and SDC of each level, and the PHY's views
views: gds-part part-views gds-top top-views $(VIEW_SPEFS) view-references
	rm -rf $(VIEWS_DIR)
	$(call collect_level,$(PART),$(PART_DIR)/final.gds,$(PART_DIR)/final.v,$(PART_DIR)/views)
	$(call collect_level,$(TOP),$(TOP_DIR)/6_final.gds,$(TOP_DIR)/6_final.v,$(TOP_DIR)/views)
	mkdir -p $(VIEWS_DIR)/ilkn_phy
	cp views/ilkn_phy.lef $(foreach corner,$(VIEW_CORNERS),views/ilkn_phy_$(corner).lib) $(VIEWS_DIR)/ilkn_phy/
	cd $(VIEWS_DIR) && find . -type f ! -name views.sha256 | sort | xargs sha256sum > views.sha256
	@echo "views: written to $(VIEWS_DIR)"; cd $(VIEWS_DIR) && ls -l $(PART) $(TOP) ilkn_phy

# View-based timing of the routed top, from the collected views, against flat timing of both levels from the same
# netlists and SPEFs, at both corners of the sign-off's timing. VIEW_TIMING_VIEWS names another collection, which
# the target then takes as it stands.
VIEW_TIMING_VIEWS ?= $(VIEWS_DIR)
VIEW_TIMING_MODE ?= func
VIEW_TIMING_DIR = $(BUILD)/checks/view_timing
VIEW_TIMING_CORNERS := SS FF
VIEW_TIMING_PATHS := 50
view_timing_libs = $(if $(filter SS,$(1)),$(SS_LIBS),$(subst _SS_,_FF_,$(SS_LIBS)))

# One session a corner: $(1) corner
define view_session
echo "view-timing: $(VIEW_TIMING_MODE) $(1)"; \
VIEW_TOP=$(TOP) VIEW_BLOCK=$(PART) VIEW_BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" VIEW_CORNER=$(1) \
VIEW_PATHS=$(VIEW_TIMING_PATHS) VIEW_THREADS=$(THREADS) \
VIEW_NETLIST=$(VIEW_TIMING_VIEWS)/$(TOP)/$(TOP).v VIEW_SPEF=$(VIEW_TIMING_VIEWS)/$(TOP)/$(TOP)_$(call lower,$(1)).spef \
VIEW_SDC=$(VIEW_TIMING_VIEWS)/$(TOP)/$(TOP)_$(VIEW_TIMING_MODE).sdc VIEW_BLOCK_LIB=$(VIEW_TIMING_VIEWS)/$(PART)/$(PART)_$(call lower,$(1)).lib \
VIEW_CELL_LIBS="$(call view_timing_libs,$(1))" VIEW_CELL_LEFS="$(CELL_LEFS)" \
VIEW_MACRO_LIBS="$(MACRO_LIBS) $(VIEW_TIMING_VIEWS)/ilkn_phy/ilkn_phy_$(call lower,$(1)).lib" \
VIEW_REPORT=$(VIEW_TIMING_DIR)/view_$(VIEW_TIMING_MODE)_$(1).txt \
$(place_and_route) scripts/view_timing.tcl > $(VIEW_TIMING_DIR)/view_$(VIEW_TIMING_MODE)_$(1).log 2>&1 \
  && grep "^view timing: setup" $(VIEW_TIMING_DIR)/view_$(VIEW_TIMING_MODE)_$(1).log \
  || (tail -5 $(VIEW_TIMING_DIR)/view_$(VIEW_TIMING_MODE)_$(1).log; echo "view-timing: the session at $(1) failed");
endef

# The flat run's own verdict is printed and not taken: the comparison judges its reports.
.PHONY: view-timing
view-timing: $(if $(filter $(VIEWS_DIR),$(VIEW_TIMING_VIEWS)),views)
	rm -rf $(VIEW_TIMING_DIR)
	mkdir -p $(VIEW_TIMING_DIR)/parasitics/$(PART) $(VIEW_TIMING_DIR)/parasitics/$(TOP)
	$(foreach level,$(PART) $(TOP),$(foreach corner,$(VIEW_TIMING_CORNERS),\
	  ln -s $(abspath $(VIEW_TIMING_VIEWS))/$(level)/$(level)_$(call lower,$(corner)).spef $(VIEW_TIMING_DIR)/parasitics/$(level)/$(corner).spef &&)) true
	@$(foreach corner,$(VIEW_TIMING_CORNERS),$(call view_session,$(corner)))
	-$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(VIEW_TIMING_DIR)/flat FLAT_MODES=$(VIEW_TIMING_MODE) FLAT_PATHS=$(VIEW_TIMING_PATHS) \
	  FLAT_THREADS=$(THREADS) FLAT_STAGE=routed \
	  FLAT_NETLIST_$(PART)=$(VIEW_TIMING_VIEWS)/$(PART)/$(PART).v FLAT_NETLIST_$(TOP)=$(VIEW_TIMING_VIEWS)/$(TOP)/$(TOP).v \
	  FLAT_PARASITICS_$(PART)=$(VIEW_TIMING_DIR)/parasitics/$(PART) FLAT_PARASITICS_$(TOP)=$(VIEW_TIMING_DIR)/parasitics/$(TOP)
	$(PYTHON) scripts/compare_view_timing.py --dir $(VIEW_TIMING_DIR) --mode $(VIEW_TIMING_MODE) --corners $(VIEW_TIMING_CORNERS) \
	  --instances $(FLAT_BLOCK_INSTANCES) --summary $(VIEW_TIMING_DIR)/summary.txt

# Every level to GDS, the partition's sign-off before the top's, then the project's own checks.
# A failing level does not stop the others, so that one run shows every miss; the target fails if any did.
# A release run passes SIGNOFF_FLAGS=--release. Figures that moved are recorded first, in a run of their own with --record.
SIGNOFF_FLAGS ?=
signoff: gds-part part-views gds-top phy-views-built
	@status=0; \
	signoff run signoff/$(PART).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
