# Switch fabric layout

FABRIC_BUILD := $(BUILD)/xbar_fabric
FABRIC_NETLIST ?= $(FABRIC_BUILD)/synth/netlist.v
FABRIC_SDC ?= constraints/xbar_fabric_func.sdc
TILE_VIEWS ?= $(BUILD)/xbar_tile/views
TILE_LEF ?= $(TILE_VIEWS)/xbar_tile.lef
TILE_CROSSINGS ?= $(BUILD)/xbar_tile/1_floorplan.crossings.txt
TILE_CLOCKS ?= $(TILE_VIEWS)/xbar_tile.clocks.txt
TILE_LIB_SS ?= $(TILE_VIEWS)/xbar_tile_ss.lib

# The tile's newest netlist and parasitics for flat timing
TILE_FLAT_NETLIST ?= $(firstword $(wildcard $(BUILD)/xbar_tile/5_finish.v $(BUILD)/xbar_tile/2_place.v))
TILE_FLAT_SPEF ?= $(firstword $(wildcard $(BUILD)/xbar_tile/5_finish.spef))
FLAT_STAGE ?= 2_place
FABRIC_SOURCES_TOML := signoff/xbar_fabric.sources.toml

# The router command comes from tools/, which names the tool; OpenROAD
# runs the same scripts where no other is set.
PNR ?= $(if $(PNR_RUN),$(PNR_RUN),openroad -threads $(THREADS) -exit)
PICTURE ?= openroad -no_splash -gui

# Flat timing runs in OpenSTA, because the router cannot read a tile's
# parasitics under an instance path whose name holds brackets and a dot.
FLAT_TIMER ?= sta -no_splash -exit
FABRIC_RULES := $(FABRIC_BUILD)/extraction.rules
FABRIC_ENV := FABRIC_BUILD=$(FABRIC_BUILD) FABRIC_NETLIST=$(FABRIC_NETLIST) FABRIC_SDC=$(FABRIC_SDC) \
  FABRIC_EXTRACTION_RULES=$(FABRIC_RULES) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SS="$(TILE_LIB_SS)" TILE_CROSSINGS=$(TILE_CROSSINGS) \
  TILE_CLOCKS=$(TILE_CLOCKS)

FABRIC_COMMON := flow/common/platform.tcl flow/common/rc.tcl flow/common/tracks.tcl \
  flow/settings/xbar_fabric.tcl flow/settings/xbar_tile.tcl flow/fabric/reports.tcl

# content stamp
# The stamp is rewritten only when the md5 sums of its inputs change, so a
# stage reruns on new content and never on a new date alone.
define fabric_stamp
	@mkdir -p $(@D)
	@md5sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fabric: inputs of $(@F) changed"; fi
endef

# Run one stage script and keep its log
define fabric_stage
	@mkdir -p $(FABRIC_BUILD)/logs $(FABRIC_BUILD)/reports
	set -o pipefail; $(FABRIC_ENV) $(PNR) $(1) 2>&1 | tee $(FABRIC_BUILD)/logs/$(2).log
endef

# Draw a layout picture from a DEF
define fabric_picture
	set -o pipefail; QT_QPA_PLATFORM=offscreen TILE_LEF=$(TILE_LEF) PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) \
	  PICTURE_HIDE_SUPPLY=$(3) $(PICTURE) flow/fabric/picture.tcl 2>&1 | tail -n 2
endef

# The tile's views come from the tile flow, which the fabric's targets
# never run: a fabric stage started while the tile was being built would
# run the tile's stages a second time beside it.
$(TILE_VIEWS)/xbar_tile.lef $(TILE_VIEWS)/xbar_tile_ss.lib $(TILE_VIEWS)/xbar_tile.clocks.txt:
	@echo "fabric: $@ is missing, make tile-views first"; exit 1

.PHONY: fabric-floorplan fabric-ir-floorplan fabric-ir-map fabric-place fabric-groute fabric-flat-timing FORCE
FORCE:

# floorplan
fabric-floorplan: $(FABRIC_BUILD)/1_floorplan.odb $(FABRIC_SOURCES_TOML)

$(FABRIC_BUILD)/stamps/1_floorplan.md5: FORCE $(FABRIC_NETLIST) $(TILE_LEF) $(wildcard $(TILE_CROSSINGS)) $(FABRIC_SDC) $(FABRIC_COMMON) \
  flow/fabric/1_floorplan.tcl flow/fabric/tiles.tcl flow/fabric/pins.tcl flow/fabric/power_grid.tcl flow/fabric/bumps.tcl \
  flow/tile/scan_swap.tcl
	$(fabric_stamp)

$(FABRIC_BUILD)/1_floorplan.odb: $(FABRIC_BUILD)/stamps/1_floorplan.md5
	$(call fabric_stage,flow/fabric/1_floorplan.tcl,1_floorplan)
	$(call fabric_picture,$(FABRIC_BUILD)/1_floorplan.def,$(FABRIC_BUILD)/reports/1_floorplan.png,0)

# bump feed points
$(FABRIC_BUILD)/stamps/bumps.md5: FORCE $(FABRIC_BUILD)/1_floorplan.odb scripts/bump_sources.py flow/settings/xbar_fabric.tcl
	$(fabric_stamp)

# The feed points of the drop analysis come with the sign-off sources, and
# are made again when either is missing.
$(FABRIC_SOURCES_TOML) $(FABRIC_BUILD)/bumps_VDD.csv $(FABRIC_BUILD)/bumps_VSS.csv &: $(FABRIC_BUILD)/stamps/bumps.md5
	python3 scripts/bump_sources.py --def $(FABRIC_BUILD)/1_floorplan.def --toml $(FABRIC_SOURCES_TOML) --vsrc $(FABRIC_BUILD)/bumps \
	  --step $$(sed -n 's/^set fabric(bump_point_step) //p' flow/settings/xbar_fabric.tcl) \
	  --volts $$(sed -n 's/^set fabric(supply_volts) //p' flow/settings/xbar_fabric.tcl)

# drop at the floorplan
fabric-ir-floorplan: $(FABRIC_BUILD)/reports/1_ir.txt

$(FABRIC_BUILD)/stamps/1_ir.md5: FORCE $(FABRIC_BUILD)/1_floorplan.odb $(FABRIC_SOURCES_TOML) $(FABRIC_COMMON) flow/fabric/1_ir.tcl
	$(fabric_stamp)

$(FABRIC_BUILD)/reports/1_ir.txt: $(FABRIC_BUILD)/stamps/1_ir.md5
	$(call fabric_stage,flow/fabric/1_ir.tcl,1_ir)

# per-instance drop at 1.25 times the analysed power
# It adds the fabric's drop at each tile to the tile's own from its flow.
TILE_IR_REPORT ?= $(BUILD)/xbar_tile/5_finish.ir.txt
fabric-ir-map: $(FABRIC_BUILD)/reports/1_ir.map.txt

$(FABRIC_BUILD)/reports/1_ir.map.txt: $(FABRIC_BUILD)/reports/1_ir.txt $(TILE_IR_REPORT) scripts/ir_map.py
	python3 scripts/ir_map.py --tiles $(FABRIC_BUILD)/reports/1_floorplan.tiles.txt \
	  --fabric-vdd $(FABRIC_BUILD)/reports/1_ir.VDD.csv --fabric-vss $(FABRIC_BUILD)/reports/1_ir.VSS.csv \
	  --tile-report $(TILE_IR_REPORT) --scale 1.25 --limit-pct 3.0 \
	  --volts $$(sed -n 's/^set fabric(supply_volts) //p' flow/settings/xbar_fabric.tcl) --out $@

# placement
fabric-place: $(FABRIC_BUILD)/2_place.odb

$(FABRIC_BUILD)/stamps/2_place.md5: FORCE $(FABRIC_BUILD)/1_floorplan.odb $(TILE_LIB_SS) $(FABRIC_COMMON) \
  flow/fabric/2_place.tcl flow/fabric/broadcast.tcl flow/fabric/scan_stitch.tcl
	$(fabric_stamp)

$(FABRIC_BUILD)/2_place.odb: $(FABRIC_BUILD)/stamps/2_place.md5
	$(call fabric_stage,flow/fabric/2_place.tcl,2_place)
	$(call fabric_picture,$(FABRIC_BUILD)/2_place.def,$(FABRIC_BUILD)/reports/2_place.png,1)

# trial global route
fabric-groute: $(FABRIC_BUILD)/2_groute.odb

$(FABRIC_BUILD)/stamps/2_groute.md5: FORCE $(FABRIC_BUILD)/2_place.odb $(FABRIC_COMMON) \
  flow/fabric/2_groute.tcl flow/fabric/groute_layers.tcl flow/fabric/congestion_map.tcl
	$(fabric_stamp)

$(FABRIC_BUILD)/2_groute.odb: $(FABRIC_BUILD)/stamps/2_groute.md5
	$(call fabric_stage,flow/fabric/2_groute.tcl,2_groute)

# flat timing across the tile boundary
fabric-flat-timing: $(FABRIC_BUILD)/reports/$(FLAT_STAGE).flat_ss.txt $(FABRIC_BUILD)/reports/$(FLAT_STAGE).flat_ff.txt

# Behind the clock tree the port budgets come from the fabric level's
# timing with the tile's views at the same corner.
FLAT_BUDGET = $(if $(filter 2_place,$(FLAT_STAGE)),,$(FABRIC_BUILD)/reports/$(FLAT_STAGE).views_$(1).txt)

$(FABRIC_BUILD)/stamps/$(FLAT_STAGE).flat.md5: FORCE $(FABRIC_BUILD)/$(FLAT_STAGE).odb $(TILE_FLAT_NETLIST) $(TILE_FLAT_SPEF) \
  $(FABRIC_SDC) flow/common/platform.tcl scripts/timing_common.tcl scripts/flat_timing.tcl \
  $(call FLAT_BUDGET,ss) $(call FLAT_BUDGET,ff)
	$(fabric_stamp)

$(FABRIC_BUILD)/reports/$(FLAT_STAGE).flat_%.txt: $(FABRIC_BUILD)/stamps/$(FLAT_STAGE).flat.md5
	@mkdir -p $(FABRIC_BUILD)/logs
	set -o pipefail; FLAT_CORNER=$* FLAT_OUT=$(FABRIC_BUILD)/reports/$(FLAT_STAGE).flat_$* \
	  FLAT_FABRIC_NETLIST=$(FABRIC_BUILD)/$(FLAT_STAGE).v FLAT_FABRIC_SPEF=$(FABRIC_BUILD)/$(FLAT_STAGE).spef \
	  FLAT_TILE_NETLIST=$(TILE_FLAT_NETLIST) FLAT_TILE_SPEF="$(TILE_FLAT_SPEF)" FLAT_SDC=$(FABRIC_SDC) \
	  FLAT_PROPAGATED=$(if $(filter 2_place,$(FLAT_STAGE)),0,1) FLAT_BUDGET_SUMMARY=$(call FLAT_BUDGET,$*) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(FLAT_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(FABRIC_BUILD)/logs/$(FLAT_STAGE).flat_$*.log

# Run one stage script, keep its log and drop its database on a failure,
# so that make never takes a failed stage as done.
define fabric_checked_stage
	@mkdir -p $(FABRIC_BUILD)/logs $(FABRIC_BUILD)/reports
	set -o pipefail; $(FABRIC_ENV) $(PNR) $(1) 2>&1 | tee $(FABRIC_BUILD)/logs/$(2).log || { rm -f $(FABRIC_BUILD)/$(2).odb; exit 1; }
endef

.PHONY: fabric-cts fabric-route fabric-finish fabric-clock-skew fabric-clock-skew-bad

# clock tree
fabric-cts: $(FABRIC_BUILD)/3_cts.odb

$(FABRIC_BUILD)/stamps/3_cts.md5: FORCE $(FABRIC_BUILD)/2_place.odb $(TILE_LIB_SS) $(TILE_CLOCKS) $(FABRIC_COMMON) flow/fabric/3_cts.tcl \
  flow/fabric/scan_stitch.tcl flow/fabric/hold_classes.tcl $(PNR_HOOKS)
	$(fabric_stamp)

$(FABRIC_BUILD)/3_cts.odb: $(FABRIC_BUILD)/stamps/3_cts.md5
	$(call fabric_checked_stage,flow/fabric/3_cts.tcl,3_cts)

# extraction rules of the fabric
# The kit's rules with each metal's capacitance scaled to sign-off's
$(FABRIC_RULES): $(PLATFORM_DIR)/rcx_patterns.rules flow/fabric/extraction_rules.py flow/settings/xbar_fabric.tcl
	@mkdir -p $(@D)
	python3 flow/fabric/extraction_rules.py --rules $(PLATFORM_DIR)/rcx_patterns.rules --out $@ \
	  --scale $$(sed -n 's/^set fabric(extraction_scale) {\(.*\)}$$/\1/p' flow/settings/xbar_fabric.tcl)

# routing
fabric-route: $(FABRIC_BUILD)/4_route.odb

$(FABRIC_BUILD)/stamps/4_route.md5: FORCE $(FABRIC_BUILD)/3_cts.odb $(FABRIC_RULES) $(FABRIC_COMMON) flow/fabric/4_route.tcl flow/fabric/congestion_map.tcl \
  flow/fabric/groute_layers.tcl flow/fabric/4_route_eco.tcl flow/fabric/4_route_hold.tcl flow/fabric/hold_classes.tcl \
  flow/fabric/route_passes.tcl $(PNR_HOOKS)
	$(fabric_stamp)

# The repair of slow nets and hold misses, then the delay cells at hold
# misses, read the routed layout back in runs of their own
$(FABRIC_BUILD)/4_route.odb: $(FABRIC_BUILD)/stamps/4_route.md5
	$(call fabric_checked_stage,flow/fabric/4_route.tcl,4_route)
	set -o pipefail; $(FABRIC_ENV) $(PNR) flow/fabric/4_route_eco.tcl 2>&1 | tee $(FABRIC_BUILD)/logs/4_route_eco.log \
	  || { rm -f $(FABRIC_BUILD)/4_route.odb; exit 1; }
	set -o pipefail; $(FABRIC_ENV) $(PNR) flow/fabric/4_route_hold.tcl 2>&1 | tee $(FABRIC_BUILD)/logs/4_route_hold.log \
	  || { rm -f $(FABRIC_BUILD)/4_route.odb; exit 1; }

# fill, views, GDS and pictures
# The GDS keeps every cell as an instance and takes the tile's layout from
# the tile's own GDS.
TILE_GDS ?= $(TILE_VIEWS)/xbar_tile.gds
FABRIC_PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FABRIC_PLATFORM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
fabric-finish: $(FABRIC_BUILD)/5_finish.odb $(FABRIC_BUILD)/xbar_fabric.gds $(FABRIC_BUILD)/xbar_fabric.png

$(FABRIC_BUILD)/stamps/5_finish.md5: FORCE $(FABRIC_BUILD)/4_route.odb $(FABRIC_RULES) $(FABRIC_COMMON) flow/fabric/5_finish.tcl
	$(fabric_stamp)

$(FABRIC_BUILD)/5_finish.odb: $(FABRIC_BUILD)/stamps/5_finish.md5
	$(call fabric_checked_stage,flow/fabric/5_finish.tcl,5_finish)

# Merge the GDS of the layout in folder $(1)
define fabric_gds
	python3 flow/fabric/merge_gds.py --def $(1)/5_finish.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(FABRIC_PLATFORM_LEFS) $(TILE_LEF),--lef $(lef)) \
	  $(foreach gds,$(FABRIC_PLATFORM_GDS),--cells $(gds)) --block $(TILE_GDS) \
	  --top xbar_fabric --out $(1)/xbar_fabric.new.gds
	mv $(1)/xbar_fabric.new.gds $(1)/xbar_fabric.gds
endef

$(FABRIC_BUILD)/xbar_fabric.gds: $(FABRIC_BUILD)/5_finish.odb $(TILE_GDS) flow/fabric/merge_gds.py
	$(call fabric_gds,$(FABRIC_BUILD))

$(FABRIC_BUILD)/xbar_fabric.png: $(FABRIC_BUILD)/5_finish.odb flow/fabric/picture.tcl
	$(call fabric_picture,$(FABRIC_BUILD)/5_finish.def,$@,1)
	test -s $@

# clock skew at both levels and both corners, on the finished layouts
SKEW_LIMITS := SKEW_TAP_LIMIT_PS=10 SKEW_LOOP_LIMIT_PS=30
SKEW_INPUTS := SKEW_TILE_NETLIST=$(BUILD)/xbar_tile/5_finish.v SKEW_TILE_SPEF=$(BUILD)/xbar_tile/5_finish.spef \
  SKEW_TILE_SDC=constraints/xbar_tile_func.sdc SKEW_FABRIC_SDC=$(FABRIC_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
fabric-clock-skew: $(FABRIC_BUILD)/5_finish.odb
	@mkdir -p $(FABRIC_BUILD)/logs $(FABRIC_BUILD)/reports
	set -o pipefail; status=0; \
	for level in tile fabric; do for corner in ss ff; do \
	  $(SKEW_LIMITS) $(SKEW_INPUTS) SKEW_LEVEL=$$level SKEW_CORNER=$$corner \
	    SKEW_FABRIC_NETLIST=$(FABRIC_BUILD)/5_finish.v SKEW_FABRIC_SPEF=$(FABRIC_BUILD)/5_finish.spef \
	    SKEW_OUT=$(FABRIC_BUILD)/reports/clock_skew_$${level}_$$corner.txt \
	    $(FLAT_TIMER) scripts/clock_skew.tcl 2>&1 | grep '^clock_skew:' | tee $(FABRIC_BUILD)/logs/clock_skew_$${level}_$$corner.log \
	    || status=1; \
	done; done; exit $$status

# Show the skew check failing on the placed layout, which has no clock tree.
fabric-clock-skew-bad: $(FABRIC_BUILD)/2_place.odb
	@mkdir -p $(FABRIC_BUILD)/logs $(FABRIC_BUILD)/reports
	set -o pipefail; $(SKEW_LIMITS) $(SKEW_INPUTS) SKEW_LEVEL=fabric SKEW_CORNER=ss \
	  SKEW_FABRIC_NETLIST=$(FABRIC_BUILD)/2_place.v SKEW_FABRIC_SPEF=$(FABRIC_BUILD)/2_place.spef \
	  SKEW_OUT=$(FABRIC_BUILD)/reports/clock_skew_placed_ss.txt \
	  $(FLAT_TIMER) scripts/clock_skew.tcl 2>&1 | grep '^clock_skew:' | tee $(FABRIC_BUILD)/logs/clock_skew_placed_ss.log; \
	if [ $$? -eq 0 ]; then echo "fabric-clock-skew-bad: FAIL, the check passed a layout without a clock tree"; exit 1; fi; \
	echo "fabric-clock-skew-bad: PASS, the check failed on the layout without a clock tree"

# per-instance drop at 1.25 times the workload's power, from both levels' sign-off runs
# The activity is the testbench's sustained workload run, as sign-off's power check uses it.
SIGNOFF_BUILD ?= $(BUILD)/signoff
FABRIC_SIGNOFF ?= $(SIGNOFF_BUILD)/xbar_fabric
fabric-ir-map-signoff: $(FABRIC_SIGNOFF)/ir/VDD.voltage.csv $(SIGNOFF_BUILD)/xbar_tile/ir/VDD.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py --tiles $(FABRIC_BUILD)/reports/1_floorplan.tiles.txt \
	  --fabric-vdd $(FABRIC_SIGNOFF)/ir/VDD.voltage.csv --fabric-vss $(FABRIC_SIGNOFF)/ir/VSS.voltage.csv \
	  --tile-vdd $(SIGNOFF_BUILD)/xbar_tile/ir/VDD.voltage.csv --tile-vss $(SIGNOFF_BUILD)/xbar_tile/ir/VSS.voltage.csv \
	  --scale 1.25 --limit-pct 3.0 \
	  --volts $$(sed -n 's/^set fabric(supply_volts) //p' flow/settings/xbar_fabric.tcl) --out $(FABRIC_BUILD)/reports/ir_map_signoff.txt
