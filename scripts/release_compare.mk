# Layouts of this build against another release's build

REFERENCE_BUILD ?=
RELEASE_COMPARE_FILES := xbar_tile/synth/netlist.v xbar_tile/4_route.def xbar_tile/5_finish.def xbar_tile/5_finish.v \
  xbar_fabric/synth/netlist.v xbar_fabric/4_route.def xbar_fabric/5_finish.def xbar_fabric/5_finish.v
RELEASE_COMPARE_GDS := xbar_tile/xbar_tile.gds xbar_fabric/xbar_fabric.gds

.PHONY: release-compare

# MD5 sums of the netlists and DEF files, and the GDS files record by record
# without their dates. It fails on any difference or missing file.
release-compare:
	@test -n "$(REFERENCE_BUILD)" || { echo "release-compare: NOT RUN, give REFERENCE_BUILD=FOLDER"; exit 1; }
	@failed=0; \
	for file in $(RELEASE_COMPARE_FILES) $(RELEASE_COMPARE_GDS); do \
	  for folder in $(BUILD) $(REFERENCE_BUILD); do \
	    test -f $$folder/$$file || { echo "release-compare: NOT RUN, $$folder/$$file does not exist"; exit 1; }; \
	  done; \
	done; \
	for file in $(RELEASE_COMPARE_FILES); do \
	  this=$$(md5sum < $(BUILD)/$$file | cut -c1-32); other=$$(md5sum < $(REFERENCE_BUILD)/$$file | cut -c1-32); \
	  if [ $$this = $$other ]; then verdict=SAME; else verdict=DIFFERENT; failed=$$((failed + 1)); fi; \
	  printf 'release-compare: %-28s %s %s %s\n' $$file $$this $$other $$verdict; \
	done; \
	for file in $(RELEASE_COMPARE_GDS); do \
	  printf 'release-compare: %-28s %s ' $$file $$(md5sum < $(BUILD)/$$file | cut -c1-32); \
	  python3 scripts/gds_compare.py $(BUILD)/$$file $(REFERENCE_BUILD)/$$file || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "release-compare: FAIL, $$failed files differ"; exit 1; fi; \
	echo "release-compare: PASS, every file equals $(REFERENCE_BUILD)'s"
