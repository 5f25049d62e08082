# Implementation flow: synthesis to placement

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
FLOW_BUILD := $(BUILD)/flow
export PLATFORM_DIR

# Macros of the kit
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
STAGE_SCRIPTS := flow/load.tcl flow/checks.tcl $(PNR_HOOKS)

# PHY views
.PHONY: phy-views phy-views-built
phy-views:
	$(PYTHON) flow/phy_views.py --out views

# Build the views again beside the committed ones, for sign-off to compare
phy-views-built:
	$(PYTHON) flow/phy_views.py --out $(FLOW_BUILD)/views

# Partition: sources and constraints
PART := wrangell_part
PART_DIR := $(FLOW_BUILD)/$(PART)
PART_SOURCES = $(shell $(PYTHON) flow/design_files.py designs/$(PART).json)
PART_SDC := constraints/$(PART).sdc

# Partition: floorplan
PART_UTILIZATION := 54
PART_CORE_WIDTH := 150
PART_LEAST_HEIGHT := 172
# Outline fixed at RTL freeze (commit ad0f9e0), which the limits hold; later RTL changes only move utilization
PART_CORE_HEIGHT := 242.460
MACRO_HALO := 2

# Partition: power grid
STRAP_PITCH := 5.4
STRAP_OFFSET := 1.0
# Two M6 straps of 0.288 um and their 0.096 um gap, which the pins keep clear of
STRAP_SPAN := 0.672

# Partition: placement and scan
PLACE_DENSITY := 0.75
PART_SCAN_CHAINS := 8
GRID_CHECK_$(PART) := 1

SIGNAL_LAYERS_$(PART) := M2-M6
CLOCK_LAYERS_$(PART) := M4-M6

export MACRO_HALO STRAP_PITCH STRAP_OFFSET PLACE_DENSITY

# Log of a stage: $(1) script, $(2) mode, $(3) corners
stage_log = $(1)$(if $(2),_$(2))$(if $(strip $(3)),_$(subst $(space),_,$(strip $(3)))).log

# Run a stage of the router: $(1) script, $(2) level, $(3) input database, $(4) output folder,
# $(5) mode if not func, $(6) corner if not the slow one
define run_stage
	mkdir -p $(4)/logs
	FLOW_SCRIPTS=$(CURDIR)/flow FLOW_TOP=$(2) FLOW_OUT=$(4) FLOW_IN=$(3) FLOW_MODE=$(5) FLOW_CORNER="$(6)" \
	FLOW_NETLIST=$(4)/synth/netlist.v FLOW_SDC=$(CURDIR)/constraints/$(2).sdc \
	FLOW_MACRO_LEFS="$(MACRO_LEFS) $(EXTRA_LEFS_$(2))" FLOW_MACRO_LIBS="$(MACRO_LIBS) $(EXTRA_LIBS_$(2))" \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS_$(2)) CLOCK_LAYERS=$(CLOCK_LAYERS_$(2)) \
	FLOW_PLAN_TCL=$(4)/plan.tcl FLOW_PINS_TCL=$(4)/pins.tcl FLOW_CHAINS_TCL=$(4)/chains.tcl FLOW_GRID_CHECK=$(GRID_CHECK_$(2)) \
	$(place_and_route) flow/stages/$(1).tcl > $(4)/logs/$(call stage_log,$(1),$(5),$(6)) 2>&1 || (tail -30 $(4)/logs/$(call stage_log,$(1),$(5),$(6)); exit 1)
	$(PYTHON) flow/log_check.py $(4)/logs/$(call stage_log,$(1),$(5),$(6)) --patterns $(PNR_LOG_PATTERNS)
endef

# Endpoints that no mode constrains fail the placed level: $(1) level, $(2) folder
define check_constraints
	$(call run_stage,constraints,$(1),$(2)/5_place.odb,$(2),func)
	$(call run_stage,constraints,$(1),$(2)/5_place.odb,$(2),shift)
	$(PYTHON) flow/unconstrained.py $(2)/reports/unconstrained_func.txt $(2)/reports/unconstrained_shift.txt
	touch $@
endef

.PHONY: FORCE synth-part floorplan-part place-part equiv-part
.DELETE_ON_ERROR:
FORCE:

# Partition synthesis
$(PART_DIR)/synth.stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_SOURCES) $(PART_SDC) tools/synth.tcl designs/$(PART).json --value "$(MACRO_LIBS)"

# Synthesis reads a copy of the RTL, which the equivalence check takes as its reference too
$(PART_DIR)/synth/netlist.v: $(PART_DIR)/synth.stamp
	rm -rf $(PART_DIR)/synth/rtl
	mkdir -p $(PART_DIR)/synth/rtl $(PART_DIR)/logs
	cp --parents $(PART_SOURCES) $(PART_DIR)/synth/rtl
	SYNTH_TOP=$(PART) SYNTH_SOURCES="$(addprefix $(PART_DIR)/synth/rtl/,$(PART_SOURCES))" SYNTH_SDC=$(PART_SDC) SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(PART_DIR)/synth/reports SYNTH_STAGES=$(PART_DIR)/synth/stages \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	$(synthesize) > $(PART_DIR)/logs/synth.log 2>&1 || (tail -30 $(PART_DIR)/logs/synth.log; exit 1)
	$(PYTHON) flow/log_check.py $(PART_DIR)/logs/synth.log --patterns $(SYNTH_LOG_PATTERNS)
	grep -h "FLOW-040" $(PART_DIR)/logs/synth.log

synth-part: $(PART_DIR)/synth/netlist.v

# Partition outline, macro slots and pins
$(PART_DIR)/plan.stamp: $(PART_DIR)/synth/netlist.v FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/synth/netlist.v flow/floorplan.py flow/pins.py \
	  --value "$(PART_UTILIZATION) $(PART_CORE_WIDTH) $(PART_LEAST_HEIGHT) $(PART_CORE_HEIGHT) $(STRAP_PITCH) $(STRAP_OFFSET) $(STRAP_SPAN)"

$(PART_DIR)/plan.tcl: $(PART_DIR)/plan.stamp
	$(PYTHON) flow/floorplan.py --netlist $(PART_DIR)/synth/netlist.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --utilization $(PART_UTILIZATION) --width $(PART_CORE_WIDTH) --least-height $(PART_LEAST_HEIGHT) --height $(PART_CORE_HEIGHT) \
	  --tcl $@ --json $(PART_DIR)/plan.json
	$(PYTHON) flow/pins.py --netlist $(PART_DIR)/synth/netlist.v --top $(PART) --plan $(PART_DIR)/plan.json \
	  --strap-offset $(STRAP_OFFSET) --strap-pitch $(STRAP_PITCH) --strap-span $(STRAP_SPAN) --tcl $(PART_DIR)/pins.tcl

# Partition floorplan
$(PART_DIR)/floorplan.stamp: $(PART_DIR)/plan.tcl FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/synth/netlist.v $(PART_DIR)/plan.tcl $(PART_DIR)/pins.tcl \
	  flow/stages/part_floorplan.tcl $(STAGE_SCRIPTS) $(PART_SDC) --value "$(MACRO_HALO)"

$(PART_DIR)/1_floorplan.odb: $(PART_DIR)/floorplan.stamp
	$(call run_stage,part_floorplan,$(PART),,$(PART_DIR))

# Partition power grid
$(PART_DIR)/pdn.stamp: $(PART_DIR)/1_floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/1_floorplan.def flow/stages/part_pdn.tcl $(STAGE_SCRIPTS) \
	  --value "$(STRAP_PITCH) $(STRAP_OFFSET) $(MACRO_HALO)"

$(PART_DIR)/2_pdn.odb: $(PART_DIR)/pdn.stamp
	$(call run_stage,part_pdn,$(PART),$(PART_DIR)/1_floorplan.odb,$(PART_DIR))

# Partition scan flop swap
$(PART_DIR)/scan.stamp: $(PART_DIR)/2_pdn.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/2_pdn.def flow/stages/scan_swap.tcl $(STAGE_SCRIPTS)

$(PART_DIR)/3_scan.odb: $(PART_DIR)/scan.stamp
	$(call run_stage,scan_swap,$(PART),$(PART_DIR)/2_pdn.odb,$(PART_DIR))

floorplan-part: $(PART_DIR)/3_scan.odb

# Partition global placement
$(PART_DIR)/global_place.stamp: $(PART_DIR)/3_scan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/3_scan.def flow/stages/global_place.tcl $(STAGE_SCRIPTS) $(PART_SDC) \
	  --value "$(PLACE_DENSITY) $(SIGNAL_LAYERS_$(PART)) $(CLOCK_LAYERS_$(PART))"

$(PART_DIR)/4_global_place.odb: $(PART_DIR)/global_place.stamp
	$(call run_stage,global_place,$(PART),$(PART_DIR)/3_scan.odb,$(PART_DIR))

# Partition scan order, stitching, repair and legal placement
$(PART_DIR)/place.stamp: $(PART_DIR)/4_global_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/4_global_place.def flow/scan_stitch.py flow/scan_chain.tcl \
	  flow/stages/place.tcl $(STAGE_SCRIPTS) $(PART_SDC) --value "$(PART_SCAN_CHAINS)"

$(PART_DIR)/5_place.odb: $(PART_DIR)/place.stamp
	$(PYTHON) flow/scan_stitch.py --def $(PART_DIR)/4_global_place.def --chains $(PART_SCAN_CHAINS) --tcl $(PART_DIR)/chains.tcl
	$(call run_stage,place,$(PART),$(PART_DIR)/4_global_place.odb,$(PART_DIR))
	cat $(PART_DIR)/reports/place_wns.txt $(PART_DIR)/reports/place_tns.txt

$(PART_DIR)/reports/constraints.ok: $(PART_DIR)/5_place.odb flow/stages/constraints.tcl flow/unconstrained.py
	$(call check_constraints,$(PART),$(PART_DIR))

place-part: $(PART_DIR)/5_place.odb $(PART_DIR)/reports/constraints.ok

# Spare cells for metal-only ECOs, in groups spread over each level's logic after placement
# 88 and 96 groups of four gates and a flop are about 1% of the synthesized cells (43,778 in a partition, 47,838 at the top).
# Each entry of SPARE_CELLS is kind:master:level, the level at which the cell's inputs are tied.
SPARE_PREFIX := eco_spare_
SPARE_CELLS := inv:INVx2_ASAP7_75t_R:lo nand2:NAND2x1_ASAP7_75t_R:hi nor2:NOR2x1_ASAP7_75t_R:lo buf:BUFx4_ASAP7_75t_R:lo \
  flop:SDFHx1_ASAP7_75t_R:lo
SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
SPARE_GROUPS_$(PART) := 88
SPARE_SETTINGS = $(SPARE_PREFIX) $(SPARE_CELLS) $(SPARE_TIE_HIGH) $(SPARE_TIE_LOW)
export SPARE_PREFIX SPARE_CELLS SPARE_TIE_HIGH SPARE_TIE_LOW SPARE_GROUPS_$(PART)

$(PART_DIR)/spares.stamp: $(PART_DIR)/5_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/5_place.def flow/stages/spares.tcl $(STAGE_SCRIPTS) $(PART_SDC) \
	  --value "$(SPARE_SETTINGS) $(SPARE_GROUPS_$(PART))"

$(PART_DIR)/5_1_spares.odb: $(PART_DIR)/spares.stamp
	$(call run_stage,spares,$(PART),$(PART_DIR)/5_place.odb,$(PART_DIR))
	grep "^spares:" $(PART_DIR)/logs/spares.log

spares-part: $(PART_DIR)/5_1_spares.odb
.PHONY: spares-part

# Partition floorplan and scan targets, held by the project's own check
.PHONY: check-floorplan
check-floorplan: $(PART_DIR)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan-def $(PART_DIR)/3_scan.def --placed-def $(or $(PLACED_DEF),$(PART_DIR)/5_place.def) \
	  --plan $(PART_DIR)/plan.json --lef $(CELL_LEFS) $(MACRO_LEFS) --limits signoff/$(PART).limits.toml \
	  --utilization $(PART_UTILIZATION) --chains $(PART_SCAN_CHAINS) \
	  --signal-layers $(SIGNAL_LAYERS_$(PART)) --clock-layers $(CLOCK_LAYERS_$(PART)) --halo $(MACRO_HALO)

# Partition equivalence of the placed netlist against the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below it.
PART_EQUIV = $(realpath $(PART_DIR))/equiv
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
comma := ,
empty :=
space := $(empty) $(empty)

$(PART_DIR)/equiv/result.json: $(PART_DIR)/5_place.odb $(PART_DIR)/synth/netlist.v flow/drop_ports.py $(EQUIV_JOB_TEMPLATE)
	rm -rf $(PART_DIR)/equiv
	mkdir -p $(PART_DIR)/equiv/ref $(PART_DIR)/equiv/net
	$(call equiv_reference,$(PART),$(PART_EQUIV)/ref/ref.v,$(addprefix $(PART_DIR)/synth/rtl/,$(PART_SOURCES)),,scan_out,$(SS_LIBS) $(MACRO_LIBS)) > $(PART_DIR)/logs/equiv_ref.log 2>&1
	$(PYTHON) flow/drop_ports.py $(PART_DIR)/5_place.v --top $(PART) --port scan_out -o $(PART_EQUIV)/net/net.v
	cp -r $(PART_DIR)/synth/stages $(PART_EQUIV)/stages
	sed -e 's|@REFERENCE@|ref/ref.v|g; s|@NETLIST@|net/net.v|g; s|@TOP@|$(PART)|g; s|@CLOCKS@|clk|; s|@CONTROL_RULE@|on|' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))|" \
	    -e 's|@STAGES@|stages|; s|@REPORT@|result.json|; s|@LOG@|equiv.log|; s|@THREADS@|$(THREADS)|' \
	    $(EQUIV_JOB_TEMPLATE) > $(PART_EQUIV)/job.yaml
	cd $(PART_EQUIV) && $(equivalence) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

equiv-part: $(PART_DIR)/equiv/result.json

# Partition clock tree: settings
CTS_BUFFERS := BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_MAX_SKEW := 40
# SRAM clock pins lead their input registers by this much at the fast corner, behind buffers of their own.
# Routing moves the routed lead by -4 to +20 ps from the placed one, and the slow corner's is 1.6 to 2.0 times the fast
# corner's, so 22 ps puts it near the plan's 50 ps at the slow corner and under 100 ps at worst.
CTS_MEMORY_LEAD := 22
CTS_MEMORY_SCENE := FF
CTS_MEMORY_BUFFER := BUFx12_ASAP7_75t_L
CTS_MEMORY_REACH := 100
CTS_MEMORY_DELAY_CELLS := BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_MEMORY_DELAYS := 6
CTS_MEMORY_TOLERANCE := 8
CTS_FORWARDED_CLOCK := clink_clk
CTS_LINK_PORTS := creq_* crsp_* clink_rst_n
SETUP_MARGIN := 10
HOLD_MARGIN := 5
PORT_BUFFER := BUFx2_ASAP7_75t_R
HOLD_DONT_USE := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*
REPAIR_CORNERS := SS FF

# Partition routing: settings
# Routing took up to 6 ps of hold from the global routes' estimate, so repair there keeps more in hand
ROUTE_HOLD_MARGIN := 12
ROUTE_ADJUSTMENT := 0.25
ROUTE_TIME_LIMIT := 3600
FILL_CELLS := $(foreach tag,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(tag)))
GDS_FILES := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.* fakeregfile.*
PYTHON_EXE ?= python3

export CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MEMORY_LEAD CTS_MEMORY_SCENE CTS_MEMORY_BUFFER CTS_MEMORY_REACH \
  CTS_MEMORY_DELAY_CELLS CTS_MEMORY_DELAYS CTS_MEMORY_TOLERANCE
export CTS_FORWARDED_CLOCK CTS_LINK_PORTS SETUP_MARGIN HOLD_MARGIN HOLD_DONT_USE PORT_BUFFER ROUTE_HOLD_MARGIN ROUTE_ADJUSTMENT
export ROUTE_TIME_LIMIT FILL_CELLS

.PHONY: cts-part global-route-part route-part final-part gds-part

# Partition clock tree, with setup and hold repair at both corners
$(PART_DIR)/cts.stamp: $(PART_DIR)/5_1_spares.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/5_1_spares.def flow/stages/cts.tcl flow/memory_clocks.tcl flow/spare_clocks.tcl flow/report_corners.tcl \
	  $(STAGE_SCRIPTS) $(PART_SDC) --value "$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MAX_SKEW) $(CTS_MEMORY_LEAD) $(CTS_MEMORY_SCENE) \
	  $(CTS_MEMORY_BUFFER) $(CTS_MEMORY_REACH) $(CTS_MEMORY_DELAY_CELLS) $(CTS_MEMORY_DELAYS) $(CTS_MEMORY_TOLERANCE) $(CTS_LINK_PORTS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_DONT_USE) $(PORT_BUFFER) $(REPAIR_CORNERS)"

$(PART_DIR)/6_cts.odb: $(PART_DIR)/cts.stamp
	$(call run_stage,cts,$(PART),$(PART_DIR)/5_1_spares.odb,$(PART_DIR),,$(REPAIR_CORNERS))
	cat $(PART_DIR)/reports/cts_timing.txt

cts-part: $(PART_DIR)/6_cts.odb

# Partition global route, with repair on its wires at both corners
$(PART_DIR)/global_route.stamp: $(PART_DIR)/6_cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/6_cts.def flow/stages/global_route.tcl flow/report_corners.tcl $(STAGE_SCRIPTS) $(PART_SDC) \
	  --value "$(ROUTE_ADJUSTMENT) $(SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(HOLD_DONT_USE) $(REPAIR_CORNERS) $(SIGNAL_LAYERS_$(PART)) $(CLOCK_LAYERS_$(PART))"

$(PART_DIR)/7_global_route.odb: $(PART_DIR)/global_route.stamp
	$(call run_stage,global_route,$(PART),$(PART_DIR)/6_cts.odb,$(PART_DIR),,$(REPAIR_CORNERS))
	cat $(PART_DIR)/reports/grt_timing.txt

global-route-part: $(PART_DIR)/7_global_route.odb

# Partition fill and detailed route
$(PART_DIR)/route.stamp: $(PART_DIR)/7_global_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/7_global_route.def flow/stages/route.tcl $(STAGE_SCRIPTS) $(PART_SDC) \
	  --value "$(FILL_CELLS) $(ROUTE_TIME_LIMIT) $(SIGNAL_LAYERS_$(PART)) $(CLOCK_LAYERS_$(PART))"

$(PART_DIR)/8_route.odb: $(PART_DIR)/route.stamp
	$(call run_stage,route,$(PART),$(PART_DIR)/7_global_route.odb,$(PART_DIR))

# Partition final database, netlist and extracted timing at both corners
$(PART_DIR)/final.stamp: $(PART_DIR)/8_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/8_route.def flow/stages/final.tcl flow/report_corners.tcl $(STAGE_SCRIPTS) $(PART_SDC)

$(PART_DIR)/final.odb: $(PART_DIR)/final.stamp
	$(call run_stage,final,$(PART),$(PART_DIR)/8_route.odb,$(PART_DIR),,$(REPAIR_CORNERS))
	cat $(PART_DIR)/reports/final_timing.txt

route-part final-part: $(PART_DIR)/final.odb

# Partition GDS: the final DEF merged with the cells' layouts
$(PART_DIR)/gds.stamp: $(PART_DIR)/final.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PART_DIR)/final.def flow/gds_merge.py $(GDS_FILES) $(MACRO_LEFS) --value "$(GDS_ALLOW_EMPTY)"

$(PART_DIR)/final.gds: $(PART_DIR)/gds.stamp
	$(PYTHON_EXE) flow/gds_merge.py --def $(PART_DIR)/final.def --top $(PART) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --out $@ > $(PART_DIR)/logs/gds.log 2>&1 || (tail -20 $(PART_DIR)/logs/gds.log; exit 1)
	tail -3 $(PART_DIR)/logs/gds.log

gds-part: $(PART_DIR)/final.gds

# Partition views for the top: abstract and a timing view a corner, each corner in a session of its own, from the
# routed partition. PART_VIEW_STAGE=placed takes the placed one instead, for a quick look at the top's placement.
# The stage is chosen by name, not by which database exists when make starts, because a build from an empty folder
# would otherwise time the whole top against the placed partition.
PART_VIEW_STAGE ?= routed
ifeq ($(PART_VIEW_STAGE),routed)
PART_VIEW_DB := $(PART_DIR)/final.odb
else ifeq ($(PART_VIEW_STAGE),placed)
PART_VIEW_DB := $(PART_DIR)/5_place.odb
else
$(error PART_VIEW_STAGE must be routed or placed, not $(PART_VIEW_STAGE))
endif
PART_VIEW_SOURCE := $(PART_VIEW_STAGE)

$(PART_DIR)/views.stamp: $(PART_VIEW_DB) FORCE
	@$(PYTHON) flow/stamp.py $@ $(basename $(PART_VIEW_DB)).def flow/stages/part_views.tcl $(STAGE_SCRIPTS) $(PART_SDC) \
	  --value "$(PART_VIEW_SOURCE)"

$(PART_DIR)/views/$(PART).lef: export FLOW_VIEW_SOURCE := $(PART_VIEW_SOURCE)
$(PART_DIR)/views/$(PART).lef: $(PART_DIR)/views.stamp
	$(call run_stage,part_views,$(PART),$(PART_VIEW_DB),$(PART_DIR),,SS)
	$(call run_stage,part_views,$(PART),$(PART_VIEW_DB),$(PART_DIR),,TT)
	$(call run_stage,part_views,$(PART),$(PART_VIEW_DB),$(PART_DIR),,FF)

part-views: $(PART_DIR)/views/$(PART).lef

# Top: sources, constraints and settings by stage
TOP := wrangell
TOP_DIR := $(FLOW_BUILD)/$(TOP)
TOP_SOURCES = $(shell $(PYTHON) flow/design_files.py designs/$(TOP).json)
TOP_SDC := constraints/$(TOP).sdc
EXTRA_LEFS_$(TOP) := $(CURDIR)/views/ilkn_phy.lef $(PART_DIR)/views/$(PART).lef
EXTRA_LIBS_$(TOP) := $(CURDIR)/views/ilkn_phy_ss.lib $(TOP_DIR)/views/$(PART)_ss.lib
IDEAL_LIBS_$(TOP) := $(CURDIR)/views/ilkn_phy_ss.lib $(PART_DIR)/views/$(PART)_ss.lib
TOP_CHANNEL := 12
TOP_SPINE := 60
PHY_KEEP_OUT := 5
TOP_BAND := 20
# The abstracts' obstructions reach 23 nm past the partitions' edges, and their edge rails need their spacing
TOP_ROW_GAP := 0.2
TOP_SCAN_CHAINS := 8
GRID_CHECK_$(TOP) := 1
SIGNAL_LAYERS_$(TOP) := M2-M7
CLOCK_LAYERS_$(TOP) := M4-M7

# Top synthesis, with the partitions and the PHY as black boxes
$(TOP_DIR)/synth.stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl designs/$(TOP).json views/ilkn_phy_ss.lib

$(TOP_DIR)/synth/netlist.v: $(TOP_DIR)/synth.stamp
	rm -rf $(TOP_DIR)/synth/rtl
	mkdir -p $(TOP_DIR)/synth/rtl $(TOP_DIR)/logs
	cp --parents $(TOP_SOURCES) $(TOP_DIR)/synth/rtl
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(addprefix $(TOP_DIR)/synth/rtl/,$(TOP_SOURCES))" SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_DIR)/synth/reports SYNTH_STAGES=$(TOP_DIR)/synth/stages \
	SYNTH_MACRO_LIBS="views/ilkn_phy_ss.lib" SYNTH_MACRO_LEFS="views/ilkn_phy.lef" SYNTH_BLACKBOXES="$(PART) ilkn_phy" \
	$(synthesize) > $(TOP_DIR)/logs/synth.log 2>&1 || (tail -30 $(TOP_DIR)/logs/synth.log; exit 1)
	$(PYTHON) flow/log_check.py $(TOP_DIR)/logs/synth.log --patterns $(SYNTH_LOG_PATTERNS)
	grep -h "FLOW-040" $(TOP_DIR)/logs/synth.log

synth-top: $(TOP_DIR)/synth/netlist.v
synth: synth-part synth-top

# Partition timing views for the top's clock tree and later stages: a view written before the partition's tree carries the whole
# clock net at its clock pin, so the top's copy takes the load of the tree's root cell and the plan's latency, folded into its
# arcs as a later view has it. The stages before the tree, with ideal clocks at both levels, read the view as written.
PART_TREE_LIMIT_FF := 50
PART_CLOCK_PLAN := 250
PART_TREE_ROOT := BUFx12f_ASAP7_75t_R
KIT_BUFFERS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
TOP_PART_VIEWS := $(foreach corner,ss tt ff,$(TOP_DIR)/views/$(PART)_$(corner).lib)

$(TOP_DIR)/part_views.stamp: $(PART_DIR)/views/$(PART).lef FORCE
	@$(PYTHON) flow/stamp.py $@ $(foreach corner,ss tt ff,$(PART_DIR)/views/$(PART)_$(corner).lib) flow/top_views.py \
	  --value "$(PART_TREE_LIMIT_FF) $(PART_CLOCK_PLAN) $(PART_TREE_ROOT)"

$(TOP_DIR)/views/$(PART)_ss.lib: $(TOP_DIR)/part_views.stamp
	mkdir -p $(@D)
	$(foreach corner,SS TT FF,$(PYTHON) flow/top_views.py --lib $(PART_DIR)/views/$(PART)_$(call lower,$(corner)).lib \
	  --out $(TOP_DIR)/views/$(PART)_$(call lower,$(corner)).lib --tree-limit $(PART_TREE_LIMIT_FF) --latency $(PART_CLOCK_PLAN) \
	  --root-cell $(PART_TREE_ROOT) --slow-cells $(call KIT_BUFFERS,SS) --corner-cells $(call KIT_BUFFERS,$(corner)) &&) true

$(TOP_DIR)/views/$(PART)_tt.lib $(TOP_DIR)/views/$(PART)_ff.lib: $(TOP_DIR)/views/$(PART)_ss.lib

# Top outline, block places and pins
TOP_VIEWS := views/ilkn_phy.lef views/ilkn_phy_ss.lib $(PART_DIR)/views/$(PART).lef $(PART_DIR)/views/$(PART)_ss.lib
TOP_IDEAL_STAGES := $(foreach stage,1_floorplan 2_pdn 3_scan 4_global_place 5_place,$(TOP_DIR)/$(stage).odb) $(TOP_DIR)/reports/constraints.ok
$(TOP_IDEAL_STAGES): private EXTRA_LIBS_$(TOP) = $(IDEAL_LIBS_$(TOP))

$(TOP_DIR)/plan.stamp: $(TOP_DIR)/synth/netlist.v $(PART_DIR)/views/$(PART).lef FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/synth/netlist.v $(PART_DIR)/plan.json $(PART_DIR)/pins.tcl views/ilkn_phy.lef \
	  flow/top_floorplan.py --value "$(TOP_CHANNEL) $(TOP_SPINE) $(PHY_KEEP_OUT) $(TOP_BAND) $(TOP_ROW_GAP)"

$(TOP_DIR)/plan.tcl: $(TOP_DIR)/plan.stamp
	$(PYTHON) flow/top_floorplan.py --netlist $(TOP_DIR)/synth/netlist.v --part-plan $(PART_DIR)/plan.json \
	  --part-pins $(PART_DIR)/pins.tcl --phy-lef views/ilkn_phy.lef --channel $(TOP_CHANNEL) --spine $(TOP_SPINE) \
	  --keep-out $(PHY_KEEP_OUT) --top-band $(TOP_BAND) --row-gap $(TOP_ROW_GAP) --tcl $@ --pins-tcl $(TOP_DIR)/pins.tcl --json $(TOP_DIR)/plan.json

# Top floorplan, grid and scan swap
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/plan.tcl FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/synth/netlist.v $(TOP_DIR)/plan.tcl $(TOP_DIR)/pins.tcl $(TOP_VIEWS) \
	  flow/stages/top_floorplan.tcl $(STAGE_SCRIPTS) $(TOP_SDC)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call run_stage,top_floorplan,$(TOP),,$(TOP_DIR))

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/power.tcl FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/1_floorplan.def $(TOP_DIR)/power.tcl flow/stages/top_pdn.tcl $(STAGE_SCRIPTS) \
	  --value "$(STRAP_PITCH) $(STRAP_OFFSET) $(TOP_M7_WIDTH) $(TOP_M7_PITCH) $(TOP_M7_OFFSET)"

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call run_stage,top_pdn,$(TOP),$(TOP_DIR)/1_floorplan.odb,$(TOP_DIR))

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/2_pdn.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/2_pdn.def flow/stages/scan_swap.tcl $(STAGE_SCRIPTS)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/scan.stamp
	$(call run_stage,scan_swap,$(TOP),$(TOP_DIR)/2_pdn.odb,$(TOP_DIR))

# Top placement: the register slave's flops make a chain of their own, and no chain ends on a synchronizer's first stage
$(TOP_DIR)/global_place.stamp: $(TOP_DIR)/3_scan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/3_scan.def $(TOP_DIR)/plan.tcl flow/stages/top_global_place.tcl $(STAGE_SCRIPTS) $(TOP_SDC) \
	  --value "$(PLACE_DENSITY) $(SIGNAL_LAYERS_$(TOP)) $(CLOCK_LAYERS_$(TOP))"

$(TOP_DIR)/4_global_place.odb: $(TOP_DIR)/global_place.stamp
	$(call run_stage,top_global_place,$(TOP),$(TOP_DIR)/3_scan.odb,$(TOP_DIR))

$(TOP_DIR)/place.stamp: $(TOP_DIR)/4_global_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/4_global_place.def $(TOP_DIR)/registers_by_clock.txt flow/scan_stitch.py \
	  flow/scan_chain.tcl flow/stages/place.tcl $(STAGE_SCRIPTS) $(TOP_SDC) --value "$(TOP_SCAN_CHAINS)"

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/place.stamp
	$(PYTHON) flow/scan_stitch.py --def $(TOP_DIR)/4_global_place.def --chains $(TOP_SCAN_CHAINS) \
	  --registers $(TOP_DIR)/registers_by_clock.txt --separate axi_clk --not-last '.*_sync\.meta' --tcl $(TOP_DIR)/chains.tcl
	$(call run_stage,place,$(TOP),$(TOP_DIR)/4_global_place.odb,$(TOP_DIR))
	cat $(TOP_DIR)/reports/place_wns.txt $(TOP_DIR)/reports/place_tns.txt

$(TOP_DIR)/reports/constraints.ok: $(TOP_DIR)/5_place.odb flow/stages/constraints.tcl flow/unconstrained.py
	$(call check_constraints,$(TOP),$(TOP_DIR))

place-top: $(TOP_DIR)/5_place.odb $(TOP_DIR)/reports/constraints.ok
place: place-part place-top
.PHONY: synth-top synth place-top place part-views
