# Top level: power grid, drop analysis, clock tree and routing

# Top power grid: M7 straps down to the M6 straps and pins, M8 and M9 mesh, bump array on M9
TOP_M5_WIDTH := 0.12
TOP_M5_SPACING := 0.072
TOP_M7_WIDTH := 0.288
TOP_M7_PITCH := 10.8
TOP_M7_OFFSET := 2.0
MESH_PITCH := 5.4
MESH_WIDTH := 1.6
MESH_SPACING := 1.0
BUMP_PITCH := 54
BUMP_SIZE := 16
export TOP_M7_WIDTH TOP_M7_PITCH TOP_M7_OFFSET

# Drop analysis at the typical corner: power of the blocks and of the top's own logic (estimates until the workload's power run)
SUPPLY_VOLTS := 0.7
PART_POWER_W := 0.090
PHY_POWER_W := 0.090
TOP_ACTIVITY := 0.2
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(TOP).limits.toml)
export SUPPLY_VOLTS PART_POWER_W PHY_POWER_W TOP_ACTIVITY IR_LIMIT_PCT

TOP_POWER_ARGS = --plan $(TOP_DIR)/plan.json --phy-lef views/ilkn_phy.lef --mesh-pitch $(MESH_PITCH) --mesh-width $(MESH_WIDTH) \
  --mesh-spacing $(MESH_SPACING) --rail-strap-pitch $(STRAP_PITCH) --rail-strap-width $(TOP_M5_WIDTH) --rail-strap-spacing $(TOP_M5_SPACING) \
  --bump-pitch $(BUMP_PITCH) --bump-size $(BUMP_SIZE) --volts $(SUPPLY_VOLTS) --tcl $(TOP_DIR)/power.tcl --vsrc $(TOP_DIR)/bumps

$(TOP_DIR)/power.stamp: $(TOP_DIR)/plan.tcl FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/plan.json views/ilkn_phy.lef flow/top_power.py \
	  --value "$(STRAP_PITCH) $(TOP_M5_WIDTH) $(TOP_M5_SPACING) $(MESH_PITCH) $(MESH_WIDTH) $(MESH_SPACING) $(BUMP_PITCH) $(BUMP_SIZE) $(SUPPLY_VOLTS) $(TOP_M7_WIDTH) $(TOP_M7_PITCH) $(TOP_M7_OFFSET)"

$(TOP_DIR)/power.tcl: $(TOP_DIR)/power.stamp
	$(PYTHON) flow/top_power.py $(TOP_POWER_ARGS)

# Rewrite the bumps in the sign-off configuration
.PHONY: top-power-sources
top-power-sources: $(TOP_DIR)/power.tcl
	$(PYTHON) flow/top_power.py $(TOP_POWER_ARGS) --toml signoff/$(TOP).toml

# Static drop of each rail fed at the bumps, on the clock tree stage, where the clock's power is spread over its buffers;
# a rail over the limit fails
IR_STAGE ?= 6_cts

$(TOP_DIR)/reports/ir.txt: $(TOP_DIR)/$(IR_STAGE).odb $(TOP_DIR)/power.tcl flow/stages/top_ir.tcl
	$(call run_stage,top_ir,$(TOP),$(TOP_DIR)/$(IR_STAGE).odb,$(TOP_DIR),,TT)

ir-top: $(TOP_DIR)/reports/ir.txt
	cat $<
	grep -q "^ir: pass" $<

# Top clock tree: own trunk from the PHY's clock pin to taps at the partitions' clock pins, the tree builder below the top's root
TOP_CTS_CORNERS := SS FF
TOP_TRUNK_BUFFER := BUFx12f_ASAP7_75t_SL
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
TOP_TRUNK_STEP := 110
TOP_TRUNK_LAYERS := M6-M7
TOP_CTS_MAX_SKEW := 30
TOP_BALANCE_ROUNDS := 12
TOP_BALANCE_TOLERANCE := 10
# Setup margin of the repair on placement estimates, which read the long wires between the bottom band and the
# partitions' pins short of the routed wires
TOP_SETUP_MARGIN := 40
TOP_HOLD_MARGIN := 10
# Slew and load margin of the repair on placement estimates, which read the routed partitions' scan outputs 3% short
TOP_SLEW_MARGIN := 15
TOP_SCAN_BUFFER := BUFx4_ASAP7_75t_R
TOP_CLOCK_ROOT_INST := u_phy
TOP_CLOCK_ROOT_PIN := clk_out
TOP_CTS_SETTINGS = $(TOP_CTS_CORNERS) $(TOP_TRUNK_BUFFER) $(TOP_CTS_BUFFERS) $(TOP_TRUNK_STEP) $(TOP_TRUNK_LAYERS) $(TOP_CTS_MAX_SKEW) $(TOP_BALANCE_ROUNDS) \
  $(TOP_BALANCE_TOLERANCE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_SLEW_MARGIN) $(TOP_SCAN_BUFFER) $(TOP_CLOCK_ROOT_INST) $(TOP_CLOCK_ROOT_PIN)
export TOP_CTS_CORNERS TOP_TRUNK_BUFFER TOP_CTS_BUFFERS TOP_TRUNK_STEP TOP_TRUNK_LAYERS TOP_CTS_MAX_SKEW TOP_BALANCE_ROUNDS TOP_BALANCE_TOLERANCE
export TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_SLEW_MARGIN TOP_SCAN_BUFFER TOP_CLOCK_ROOT_INST TOP_CLOCK_ROOT_PIN
export TOP_PART := $(PART)

# Top spare cells on the placed top, with ideal clocks like the stages before the tree
SPARE_GROUPS_$(TOP) := 96
export SPARE_GROUPS_$(TOP)
$(TOP_DIR)/5_1_spares.odb: private EXTRA_LIBS_$(TOP) = $(IDEAL_LIBS_$(TOP))

$(TOP_DIR)/spares.stamp: $(TOP_DIR)/5_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/5_place.def flow/stages/spares.tcl $(STAGE_SCRIPTS) $(TOP_SDC) \
	  --value "$(SPARE_SETTINGS) $(SPARE_GROUPS_$(TOP))"

$(TOP_DIR)/5_1_spares.odb: $(TOP_DIR)/spares.stamp
	$(call run_stage,spares,$(TOP),$(TOP_DIR)/5_place.odb,$(TOP_DIR))
	grep "^spares:" $(TOP_DIR)/logs/spares.log

spares-top: $(TOP_DIR)/5_1_spares.odb
.PHONY: spares-top

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/5_1_spares.odb $(TOP_PART_VIEWS) FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/5_1_spares.def flow/stages/top_cts.tcl flow/spare_clocks.tcl $(STAGE_SCRIPTS) $(TOP_SDC) \
	  $(TOP_PART_VIEWS) --value "$(TOP_CTS_SETTINGS)"

$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/cts.stamp
	$(call run_stage,top_cts,$(TOP),$(TOP_DIR)/5_1_spares.odb,$(TOP_DIR))
	cat $(TOP_DIR)/reports/cts_timing.txt

cts-top: $(TOP_DIR)/6_cts.odb
.PHONY: cts-top

# Top global route, with the congestion at the spine
TOP_GRT_ITERATIONS := 30
export TOP_GRT_ITERATIONS

$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/6_cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/6_cts.def flow/stages/top_congestion.tcl $(STAGE_SCRIPTS) $(TOP_SDC) $(TOP_PART_VIEWS) \
	  --value "$(TOP_GRT_ITERATIONS) $(TOP_CTS_CORNERS)"

$(TOP_DIR)/7_global_route.odb: $(TOP_DIR)/global_route.stamp
	$(call run_stage,top_congestion,$(TOP),$(TOP_DIR)/6_cts.odb,$(TOP_DIR))
	cat $(TOP_DIR)/reports/grt_timing.txt

# Nets by gcell from the route guides, against the gcell's nominal tracks, as a list and a picture
GRT_PITCHES := M2=0.039 M3=0.036 M4=0.048 M5=0.048 M6=0.064 M7=0.064
TOP_BLOCK_SIZES = phy=$(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1x\2/p' views/ilkn_phy.lef) \
  part=$(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1x\2/p' $(PART_DIR)/views/$(PART).lef)

$(TOP_DIR)/reports/congestion.png: $(TOP_DIR)/7_global_route.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --guides $(TOP_DIR)/route.guide --plan $(TOP_DIR)/plan.json --block-sizes "$(TOP_BLOCK_SIZES)" \
	  --pitches "$(GRT_PITCHES)" --png $@ --list $(TOP_DIR)/reports/fullest_gcells.txt

congestion-top: $(TOP_DIR)/7_global_route.odb $(TOP_DIR)/reports/congestion.png
	cat $(TOP_DIR)/reports/spine_cut.txt
.PHONY: congestion-top

# Top detailed route and its layout
TOP_ROUTE_TIME_LIMIT := 3600
export TOP_ROUTE_TIME_LIMIT

$(TOP_DIR)/route.stamp: $(TOP_DIR)/7_global_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/7_global_route.def flow/stages/top_route.tcl $(STAGE_SCRIPTS) $(TOP_SDC) $(TOP_PART_VIEWS) \
	  --value "$(FILL_CELLS) $(TOP_ROUTE_TIME_LIMIT) $(TOP_HOLD_MARGIN) $(TOP_CTS_CORNERS)"

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/route.stamp
	$(call run_stage,top_route,$(TOP),$(TOP_DIR)/7_global_route.odb,$(TOP_DIR))
	cat $(TOP_DIR)/reports/route_timing.txt

# Top slew, setup and hold repair on the routed and extracted layout, for the misses that detailed routing leaves
TOP_ECO_SLEW_MARGIN := 15
TOP_ECO_SETUP_MARGIN := 10
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_BUFFER_PERCENT := 2
export TOP_ECO_SLEW_MARGIN TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_BUFFER_PERCENT

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/6_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/6_route.def flow/stages/top_eco.tcl $(STAGE_SCRIPTS) $(PNR_ECO_HOOKS) flow/report_corners.tcl $(TOP_SDC) \
	  $(TOP_PART_VIEWS) --value "$(FILL_CELLS) $(TOP_ROUTE_TIME_LIMIT) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_BUFFER_PERCENT) $(TOP_CTS_CORNERS)"

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/eco.stamp
	$(call run_stage,top_eco,$(TOP),$(TOP_DIR)/6_route.odb,$(TOP_DIR))
	cat $(TOP_DIR)/reports/eco_before.txt $(TOP_DIR)/reports/eco_timing.txt

# The PHY is a black box without a layout, and the kit ships none for the partitions' memories
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/6_final.odb $(PART_DIR)/final.gds FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_DIR)/6_final.def $(PART_DIR)/final.gds flow/gds_merge.py $(GDS_FILES) $(EXTRA_LEFS_$(TOP)) \
	  --value "$(GDS_ALLOW_EMPTY)"

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.stamp
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP_DIR)/6_final.def --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(EXTRA_LEFS_$(TOP)) --gds $(GDS_FILES) $(PART_DIR)/final.gds \
	  --allow-empty ilkn_phy $(GDS_ALLOW_EMPTY) --blocks $(PART) --out $@ > $(TOP_DIR)/logs/gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/gds.log; exit 1)

route-top: $(TOP_DIR)/6_route.odb
eco-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds
.PHONY: route-top eco-top gds-top
