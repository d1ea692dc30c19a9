# Project checks

.PHONY: ci
ci:
	scripts/ci.sh

# Sign-off of every level, each with the project's own checks
.PHONY: signoff signoff-tile signoff-fabric own-checks vt-share-final

# Each phase runs in a make of its own, so that the names of files that an
# earlier phase builds (the tile's views and netlists) are found when the
# next one reads its makefiles. A failed phase does not stop the later
# ones, a failed check does not stop the other checks of its phase, and the
# target fails at the end.
signoff:
	@failed=""; \
	for phase in tile-views signoff-tile fabric-finish signoff-fabric own-checks handoff; do \
	  echo "signoff: phase $$phase"; \
	  $(MAKE) -k $$phase || failed="$$failed $$phase"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every phase passed"

signoff-tile: tile-views
	signoff run signoff/xbar_tile.toml

signoff-fabric: fabric-finish
	signoff run signoff/xbar_fabric.toml

own-checks: tile-check-floorplan scan-sim-tile scan-sim-fabric sim-xcheck fabric-flat-timing-final fabric-ir-map-signoff \
  fabric-clock-skew vt-share-final ir-maps fabric-cell-classes fabric-timing-compare clock-slew-final \
  fabric-hold-extraction enable-gatesim tile-scan-enable-timing fabric-scan-enable-timing

# flat timing of the routed fabric with the routed tiles
.PHONY: fabric-flat-timing-final
fabric-flat-timing-final: fabric-finish tile-finish
	$(MAKE) FLAT_STAGE=5_finish fabric-flat-timing

vt-share-final: tile-finish fabric-finish
	tclsh scripts/vt_share.tcl $(BUILD)/xbar_tile/5_finish.v
	tclsh scripts/vt_share.tcl $(FABRIC_BUILD)/5_finish.v
