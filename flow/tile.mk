# Tile layout flow

TILE := $(BUILD)/xbar_tile
TILE_NETLIST := $(TILE)/synth/netlist.v
TILE_FUNC_SDC := constraints/xbar_tile_func.sdc
TILE_SHIFT_SDC := constraints/xbar_tile_shift.sdc
TILE_SHARED := $(sort $(wildcard flow/common/*.tcl)) flow/settings/xbar_tile.tcl $(PNR_HOOKS)
TILE_ENV := TILE_BUILD=$(TILE) TILE_NETLIST=$(TILE_NETLIST) TILE_FUNC_SDC=$(TILE_FUNC_SDC) \
  TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
OPENROAD ?= openroad
PYTHON_EXE ?= python3
TILE_PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_PLATFORM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# inputs of each stage
TILE_FLOORPLAN_INPUTS := flow/tile/1_floorplan.tcl flow/tile/pins.tcl flow/tile/pin_order.txt flow/tile/power_grid.tcl \
  flow/tile/scan_swap.tcl $(TILE_SHARED) $(TILE_NETLIST)
TILE_PLACE_INPUTS := flow/tile/2_place.tcl flow/tile/scan_stitch.tcl $(TILE_SHARED) \
  $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(TILE)/1_floorplan.odb
TILE_CTS_INPUTS := flow/tile/3_cts.tcl flow/tile/scan_stitch.tcl $(TILE_SHARED) $(TILE_FUNC_SDC) $(TILE)/2_place.odb
TILE_ROUTE_INPUTS := flow/tile/4_route.tcl $(TILE_SHARED) $(TILE_FUNC_SDC) $(TILE)/3_cts.odb
TILE_FINISH_INPUTS := flow/tile/5_finish.tcl flow/tile/merge_gds.py flow/tile/picture.tcl $(TILE_SHARED) \
  $(TILE_FUNC_SDC) $(TILE)/4_route.odb
TILE_VIEWS_INPUTS := flow/tile/6_views.tcl $(TILE_SHARED) $(TILE_FUNC_SDC) $(TILE)/5_finish.odb

.PHONY: tile-floorplan tile-place tile-cts tile-route tile-finish tile-views tile-check-floorplan tile-ci tile-clean
.PHONY: tile-trial-route tile-input-sums

tile-floorplan: $(TILE)/1_floorplan.odb
tile-place: $(TILE)/2_place.odb
tile-cts: $(TILE)/3_cts.odb $(TILE)/3_cts.clocks.txt
tile-route: $(TILE)/4_route.odb
tile-finish: $(TILE)/5_finish.odb $(TILE)/5_finish.clocks.txt $(TILE)/5_finish.ir.txt $(TILE)/xbar_tile.gds $(TILE)/xbar_tile.png
tile-views: $(TILE)/views/xbar_tile.done

# Keep a sum of each stage's inputs and rewrite it only when their content
# changes. A stage then runs again after an edit, and not after a fresh
# checkout, which gives every file a new date while the build folder stays.
define tile_input_sum
$(TILE)/$(1).sum: $(2) tile-input-sums
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "tile: inputs of $(1) changed"; fi
endef
$(eval $(call tile_input_sum,1_floorplan,$(TILE_FLOORPLAN_INPUTS)))
$(eval $(call tile_input_sum,2_place,$(TILE_PLACE_INPUTS)))
$(eval $(call tile_input_sum,3_cts,$(TILE_CTS_INPUTS)))
$(eval $(call tile_input_sum,4_route,$(TILE_ROUTE_INPUTS)))
$(eval $(call tile_input_sum,5_finish,$(TILE_FINISH_INPUTS)))
$(eval $(call tile_input_sum,6_views,$(TILE_VIEWS_INPUTS)))
tile-input-sums:

# clock latency, port register offsets and clock-pin slew at each corner
$(TILE)/%.clocks.txt: $(TILE)/%.odb flow/tile/clock_report.tcl
	set -o pipefail; for corner in ss tt ff; do \
	  $(TILE_ENV) TILE_STAGE=$* TILE_CORNER=$$corner $(PNR_RUN) flow/tile/clock_report.tcl 2>&1 \
	    | tee $(TILE)/logs/$*.clock_$$corner.log | grep '^clock_report:' || exit 1; \
	done > $@.new
	mv $@.new $@
	cat $@

# Run one stage of the router, keep its log, and drop its database on a
# failure, so that make never takes a failed stage as done.
define tile_stage
$(TILE)/$(1).odb: $(TILE)/$(1).sum
	@mkdir -p $(TILE)/logs
	@echo "tile: $(1) with $(THREADS) threads, log $(TILE)/logs/$(1).log"
	set -o pipefail; $(TILE_ENV) $(PNR_RUN) flow/tile/$(1).tcl 2>&1 | tee $(TILE)/logs/$(1).log \
	  || { rm -f $$@; exit 1; }
endef
$(eval $(call tile_stage,1_floorplan))
$(eval $(call tile_stage,2_place))
$(eval $(call tile_stage,3_cts))
$(eval $(call tile_stage,4_route))
$(eval $(call tile_stage,5_finish))

# static IR drop of each instance's workload activity against the tile's share
$(TILE)/5_finish.ir.txt: $(IR_BUILD)/tile/done flow/tile/ir_estimate.tcl signoff/xbar_tile.limits.toml
	set -o pipefail; IR_BUILD=$(IR_BUILD) IR_TILES="$(IR_TILES)" TILE_LIMITS=signoff/xbar_tile.limits.toml \
	  tclsh flow/tile/ir_estimate.tcl 2>&1 | tee $(TILE)/logs/ir_estimate.log | grep '^ir_estimate:' > $@.new
	mv $@.new $@
	cat $@

# GDS with the kit's cell layouts, cells kept as instances
$(TILE)/xbar_tile.gds: $(TILE)/5_finish.odb flow/tile/merge_gds.py
	$(PYTHON_EXE) flow/tile/merge_gds.py --def $(TILE)/5_finish.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TILE_PLATFORM_LEFS),--lef $(lef)) $(foreach gds,$(TILE_PLATFORM_GDS),--cells $(gds)) \
	  --top xbar_tile --out $(TILE)/xbar_tile.new.gds
	mv $(TILE)/xbar_tile.new.gds $@

# layout picture, drawn by OpenROAD's viewer without a display
$(TILE)/xbar_tile.png: $(TILE)/5_finish.odb flow/tile/picture.tcl
	rm -f $@
	TILE_BUILD=$(TILE) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash flow/tile/picture.tcl < /dev/null > $(TILE)/logs/picture.log 2>&1
	test -s $@ || { tail -5 $(TILE)/logs/picture.log; exit 1; }
	@echo "tile: picture $@"

# views of each corner, one session a corner
$(TILE)/views/xbar_tile.done: $(TILE)/6_views.sum $(TILE)/xbar_tile.gds $(TILE)/5_finish.clocks.txt
	@mkdir -p $(TILE)/logs $(TILE)/views
	rm -f $@
	set -o pipefail; for corner in ss tt ff; do \
	  echo "tile: views at $$corner"; \
	  $(TILE_ENV) TILE_CORNER=$$corner $(PNR_RUN) flow/tile/6_views.tcl 2>&1 | tee $(TILE)/logs/6_views_$$corner.log || exit 1; \
	done
	cp $(TILE)/xbar_tile.gds $(TILE)/views/xbar_tile.gds
	cp $(TILE)/5_finish.clocks.txt $(TILE)/views/xbar_tile.clocks.txt
	touch $@

# global route of the placed tile, to judge a placement
tile-trial-route: $(TILE)/2_place.odb
	@mkdir -p $(TILE)/logs
	set -o pipefail; $(TILE_ENV) $(PNR_RUN) flow/tile/trial_route.tcl 2>&1 | tee $(TILE)/logs/trial_route.log

# floorplan and scan targets of the placed tile
tile-check-floorplan: $(TILE)/2_place.odb
	TILE_SETTINGS=flow/settings/xbar_tile.tcl TILE_FLOORPLAN_DEF=$(TILE)/1_floorplan.def \
	  TILE_PLACED_DEF=$(TILE)/2_place.def TILE_CHAINS=$(TILE)/2_place.chains.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# synthesis through global placement, with its checks
tile-ci: $(TILE)/2_place.odb tile-check-floorplan

tile-clean:
	rm -rf $(TILE)/[1-6]_* $(TILE)/views $(TILE)/logs $(TILE)/reports $(TILE)/xbar_tile.gds $(TILE)/xbar_tile.png
