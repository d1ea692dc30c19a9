# Static IR maps per instance

IR_BUILD ?= $(BUILD)/ir
IR_RUNS ?= runs/ir
IR_SCALE ?= 1.25
IR_TILE_BUILD := $(BUILD)/xbar_tile
IR_OUTPUTS := 0 1 2 3 4 5 6 7
IR_TILES := $(foreach output,$(IR_OUTPUTS),tile_$(output))
IR_SETTING = $$(sed -n 's/^set fabric($(1)) //p' flow/settings/xbar_fabric.tcl)

.PHONY: ir-maps

# pin activities of the tile instances from the workload's dump
$(IR_BUILD)/activity/tile/activity.txt: $(SIM_ACTIVITY)/workload.vcd $(IR_TILE_BUILD)/5_finish.odb scripts/ir_activity.py
	@mkdir -p $(@D) $(IR_BUILD)/logs
	set -o pipefail; python3 scripts/ir_activity.py --vcd $< --log $(SIM_ACTIVITY)/workload.log --period-ns $(SIM_PERIOD_NS) \
	  $(foreach output,$(IR_OUTPUTS),--level 'tile_$(output):$(SIM_TOP).dut.g_tile[$(output)].u_tile:$(IR_TILE_BUILD)/5_finish.v') \
	  --out-dir $(@D) 2>&1 | tee $(IR_BUILD)/logs/activity_tile.log

# pin activities of the fabric's own cells, and of the tiles' outputs
$(IR_BUILD)/activity/fabric/activity.txt: $(SIM_ACTIVITY)/workload.vcd $(FABRIC_BUILD)/5_finish.odb $(IR_TILE_BUILD)/5_finish.odb \
  scripts/ir_activity.py
	@mkdir -p $(@D) $(IR_BUILD)/logs
	set -o pipefail; python3 scripts/ir_activity.py --vcd $< --log $(SIM_ACTIVITY)/workload.log --period-ns $(SIM_PERIOD_NS) \
	  --level 'fabric:$(SIM_TOP).dut:$(FABRIC_BUILD)/5_finish.v' --block xbar_tile:$(IR_TILE_BUILD)/5_finish.v \
	  --out-dir $(@D) 2>&1 | tee $(IR_BUILD)/logs/activity_fabric.log

# tile power, drop and feed currents, once for each instance's activity
$(IR_BUILD)/tile/done: $(IR_BUILD)/activity/tile/activity.txt $(IR_TILE_BUILD)/5_finish.odb \
  $(IR_TILE_BUILD)/1_floorplan.crossings.txt flow/ir/tile.tcl flow/settings/xbar_tile.tcl
	@mkdir -p $(IR_BUILD)/logs
	set -o pipefail; TILE_BUILD=$(IR_TILE_BUILD) IR_BUILD=$(IR_BUILD) TILE_FUNC_SDC=$(TILE_FUNC_SDC) IR_TILES="$(IR_TILES)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) flow/ir/tile.tcl 2>&1 | tee $(IR_BUILD)/logs/tile.log | grep '^ir:'
	touch $@

# fabric power and drop, fed at the bumps, with each tile drawing at its feed points
$(IR_BUILD)/fabric/done: $(IR_BUILD)/tile/done $(IR_BUILD)/activity/fabric/activity.txt $(FABRIC_BUILD)/5_finish.odb \
  $(FABRIC_BUILD)/bumps_VDD.csv $(FABRIC_BUILD)/bumps_VSS.csv $(TILE_LEF) $(TILE_VIEWS)/xbar_tile_tt.lib flow/ir/fabric.tcl \
  flow/settings/xbar_tile.tcl
	@mkdir -p $(IR_BUILD)/logs
	set -o pipefail; FABRIC_BUILD=$(FABRIC_BUILD) IR_BUILD=$(IR_BUILD) TILE_LEF=$(TILE_LEF) \
	  TILE_LIB_TT=$(TILE_VIEWS)/xbar_tile_tt.lib FABRIC_SDC=$(FABRIC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) flow/ir/fabric.tcl 2>&1 | tee $(IR_BUILD)/logs/fabric.log | grep '^ir:'
	touch $@

# table and pictures, copied to the run records
ir-maps: $(IR_BUILD)/fabric/done scripts/ir_maps.py
	set -o pipefail; $(PYTHON_EXE) scripts/ir_maps.py --ir-dir $(IR_BUILD) \
	  --tiles $(FABRIC_BUILD)/reports/1_floorplan.tiles.txt --bumps $(FABRIC_BUILD)/reports/1_floorplan.bumps.txt \
	  --bump-pitch $(call IR_SETTING,bump_pitch) --bump-pad $(call IR_SETTING,bump_pad) \
	  --tile-lef $(TILE_LEF) --fabric-def $(FABRIC_BUILD)/5_finish.def \
	  --fabric-limits signoff/xbar_fabric.limits.toml --tile-limits signoff/xbar_tile.limits.toml \
	  --volts $(call IR_SETTING,supply_volts) --scale $(IR_SCALE) --out-dir $(IR_BUILD)/maps 2>&1 | tee $(IR_BUILD)/logs/maps.log
	mkdir -p $(IR_RUNS)
	cp $(IR_BUILD)/maps/*.png $(IR_BUILD)/maps/table.csv $(IR_RUNS)/

# where sign-off's static drop of each fabric rail peaks
# It reads sign-off's own drop analysis and labels the worst points by the
# floorplan's regions. Sign-off's verdict stays its own.
.PHONY: ir-hotspots
ir-hotspots: $(FABRIC_BUILD)/5_finish.def scripts/ir_hotspots.py
	@mkdir -p $(IR_BUILD)
	set -o pipefail; $(PYTHON_EXE) scripts/ir_hotspots.py --signoff-ir $(FABRIC_SIGNOFF)/ir --def $(FABRIC_BUILD)/5_finish.def \
	  --settings flow/settings/xbar_fabric.tcl --volts $(call IR_SETTING,supply_volts) 2>&1 | tee $(IR_BUILD)/hotspots.txt
