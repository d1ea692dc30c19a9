# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff

# Both levels extract once, with the kit's single set of RC rules, which
# serves the slow and the fast corner alike. Each corner's SPEF is therefore
# a copy of that one extraction, named for the corner.
HANDOFF_TILE_CORNERS := ss tt ff
HANDOFF_FABRIC_CORNERS := ss ff
HANDOFF_MODES := func shift

HANDOFF_FILES := xbar_tile.gds xbar_tile.lef $(foreach corner,$(HANDOFF_TILE_CORNERS),xbar_tile_$(corner).lib) \
  xbar_tile.v xbar_tile.physical.v $(foreach corner,$(HANDOFF_TILE_CORNERS),xbar_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),xbar_tile_$(mode).sdc) \
  xbar_fabric.gds xbar_fabric.v xbar_fabric.physical.v $(foreach corner,$(HANDOFF_FABRIC_CORNERS),xbar_fabric_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),xbar_fabric_$(mode).sdc)

.PHONY: handoff

# The folder is emptied first and gets its MANIFEST last, so a folder
# without one is an unfinished hand-off.
handoff: tile-views fabric-finish
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs

	@echo "handoff: tile views, GDS and parasitics"
	cp $(TILE_VIEWS)/xbar_tile.gds $(TILE_VIEWS)/xbar_tile.lef $(HANDOFF)/
	$(foreach corner,$(HANDOFF_TILE_CORNERS),cp $(TILE_VIEWS)/xbar_tile_$(corner).lib $(HANDOFF)/xbar_tile_$(corner).lib;)
	$(foreach corner,$(HANDOFF_TILE_CORNERS),cp $(TILE)/5_finish.spef $(HANDOFF)/xbar_tile_$(corner).spef;)

	@echo "handoff: fabric GDS with the tiles, and parasitics"
	cp $(FABRIC_BUILD)/xbar_fabric.gds $(HANDOFF)/
	$(foreach corner,$(HANDOFF_FABRIC_CORNERS),cp $(FABRIC_BUILD)/5_finish.spef $(HANDOFF)/xbar_fabric_$(corner).spef;)

	@echo "handoff: netlists and constraints of each mode"
	set -o pipefail; for mode in $(HANDOFF_MODES); do \
	  $(TILE_ENV) HANDOFF_OUT=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/xbar_tile_$$mode.sdc \
	    HANDOFF_SPEF=$(TILE)/5_finish.spef \
	    $(PNR_RUN) flow/handoff/tile.tcl 2>&1 | tee $(HANDOFF)/logs/tile_$$mode.log | grep '^handoff:' || exit 1; \
	  $(FABRIC_ENV) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_OUT=$(HANDOFF) HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=constraints/xbar_fabric_$$mode.sdc HANDOFF_SPEF=$(FABRIC_BUILD)/5_finish.spef \
	    $(PNR_RUN) flow/handoff/fabric.tcl 2>&1 | tee $(HANDOFF)/logs/fabric_$$mode.log | grep '^handoff:' || exit 1; \
	done

	@echo "handoff: manifest"
	cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF) && md5sum $(HANDOFF_FILES) > MANIFEST.new && mv MANIFEST.new MANIFEST
	cd $(HANDOFF) && ls -l $(HANDOFF_FILES) MANIFEST
