# Own checks on the fabric ECO

ECO_SIGNOFF ?= $(SIGNOFF_BUILD)/$(basename $(notdir $(ECO_CONFIG)))
ECO_SCAN ?= $(BUILD)/scan_eco
ECO_SIM ?= $(BUILD)/sim_eco
ECO_IR_BUILD ?= $(BUILD)/ir_eco
ECO_IR_RUNS ?= runs/ir_eco
ECO_LAYOUT := $(addprefix $(ECO_BUILD)/,4_route.odb 5_finish.odb 5_finish.def 5_finish.v 5_finish.spef)
ECO_FLOORPLAN := bumps_VDD.csv bumps_VSS.csv reports/1_floorplan.tiles.txt reports/1_floorplan.bumps.txt

# The ECO adds its cells to the base's routed layout, so the base's stages
# stand before the ECO's finished one.
ECO_CELL_STAGES ?= $(foreach stage,1_floorplan 2_place 3_cts 4_route,$(ECO_BASE)/$(stage).odb) $(ECO_BUILD)/4_eco.def

# patched sources
ECO_DESIGN_FILES = $(shell python3 -c 'import json, os; path = "$(ECO_DESIGN)"; \
  print(" ".join(json.load(open(path))$(1)) if os.path.exists(path) else "")')
ECO_SIM_RTL = $(call ECO_DESIGN_FILES,["files"])
ECO_SIM_BENCH = $(call ECO_DESIGN_FILES,["bench"]["files"]) $(ECO_SRC)/tb/crosspoint_room_check.sv

# The checks run in a make of their own with FABRIC_BUILD set to the ECO's
# folder. There the fabric flow's rules would build stages 1 to 5 afresh
# from the base's netlist, and the tile's rules would follow any change of
# the tile's inputs, so make must take these files and targets as they
# stand. Make does not pass -o on to a make that a recipe starts, so every
# such recipe must stay clear of the layout's rules.
ECO_KEEP := $(foreach stage,1_floorplan 2_place 2_groute 3_cts 4_route 5_finish,$(ECO_BUILD)/$(stage).odb) \
  $(ECO_BUILD)/xbar_fabric.gds $(ECO_BUILD)/xbar_fabric.png $(addprefix $(ECO_BUILD)/,bumps_VDD.csv bumps_VSS.csv) \
  $(FABRIC_SOURCES_TOML) $(foreach stage,1_floorplan 2_place 3_cts 4_route 5_finish,$(TILE)/$(stage).odb) \
  $(TILE)/5_finish.ir.txt $(TILE)/views/xbar_tile.done tile-finish fabric-finish

ECO_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_KEEP)) FABRIC_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) \
  FABRIC_SIGNOFF=$(ECO_SIGNOFF) SCAN=$(ECO_SCAN) SCAN_FABRIC_NETLIST=$(ECO_BUILD)/5_finish.v \
  SIM=$(ECO_SIM) SIM_RTL="$(ECO_SIM_RTL)" SIM_BENCH="$(ECO_SIM_BENCH)" IR_BUILD=$(ECO_IR_BUILD) IR_RUNS=$(ECO_IR_RUNS) \
  FLAT_STAGE=5_finish CELL_CLASSES_STAGES="$(ECO_CELL_STAGES)"

# the fabric's own checks under their base names
ECO_CHECKS := scan-sim-fabric sim-xcheck fabric-flat-timing fabric-ir-map-signoff fabric-clock-skew vt-share-final ir-maps \
  fabric-cell-classes fabric-timing-compare clock-slew-final fabric-hold-extraction
ECO_CHECK_TARGETS := $(addsuffix -eco,$(ECO_CHECKS))

# Scripts of the layout stages, which no check may start
ECO_STAGE_PATTERN := flow/(fabric|tile)/([0-9]_[a-z_]+|eco|merge_gds|picture|trial_route)\.(tcl|py)|tools/synth\.tcl|scripts/(eco_patch|netlist_diff|bump_sources)\.py

.PHONY: signoff-fabric-eco eco-config own-checks-eco eco-layout-guard eco-floorplan-tables $(ECO_CHECK_TARGETS)

# check that the ECO's configuration is given
eco-config:
	@test -n "$(ECO_CONFIG)" || { echo "eco-config: NOT RUN, set ECO_CONFIG to the ECO's sign-off configuration"; exit 1; }
	@test -f $(ECO_CONFIG) || { echo "eco-config: NOT RUN, $(ECO_CONFIG) does not exist"; exit 1; }

# sign-off of the ECO's layout
signoff-fabric-eco: eco-config fabric-eco
	signoff run $(ECO_CONFIG)

# Every check runs in a make of its own, even where an earlier one failed,
# and the target fails at the end.
own-checks-eco: eco-config
	@failed=""; \
	for check in $(ECO_CHECK_TARGETS); do \
	  echo "own-checks-eco: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco: failed:$$failed"; exit 1; fi; \
	echo "own-checks-eco: every check passed on $(ECO_BUILD)"

# check that the layout exists and that no check would rebuild it
eco-layout-guard:
	@for file in $(ECO_LAYOUT); do \
	  test -f $$file || { echo "eco-layout-guard: NOT RUN, $$file does not exist, make fabric-eco first"; exit 1; }; \
	done
	@+mkdir -p $(ECO_BUILD)/logs; \
	log=$(ECO_BUILD)/logs/checks_dry_run.log; \
	$(ECO_MAKE) -n -k $(ECO_CHECKS) > $$log.$$$$ 2>&1; \
	mv $$log.$$$$ $$log; \
	if grep -Eq '$(ECO_STAGE_PATTERN)' $$log; then \
	  grep -Eo '$(ECO_STAGE_PATTERN)' $$log | sort | uniq -c; \
	  echo "eco-layout-guard: FAIL, the checks would run layout stages, see $$log"; exit 1; \
	fi; \
	if ! grep -q 'scripts/clock_skew.tcl' $$log; then \
	  tail -5 $$log; echo "eco-layout-guard: FAIL, the dry run of the checks did not get through, see $$log"; exit 1; \
	fi; \
	echo "eco-layout-guard: no layout stage would run, dry run in $$log"

# The ECO keeps the base's floorplan. Its tile and bump tables and the bump
# feed points are copied in beside the layout, where the IR steps read them.
eco-floorplan-tables:
	@for file in $(ECO_FLOORPLAN); do \
	  test -f $(ECO_BASE)/$$file || { echo "eco-floorplan-tables: NOT RUN, $(ECO_BASE)/$$file does not exist"; exit 1; }; \
	  cmp -s $(ECO_BASE)/$$file $(ECO_BUILD)/$$file && continue; \
	  mkdir -p $$(dirname $(ECO_BUILD)/$$file); \
	  cp -p $(ECO_BASE)/$$file $(ECO_BUILD)/$$file || exit 1; \
	  echo "eco-floorplan-tables: copied $$file from $(ECO_BASE)"; \
	done

# One check on the ECO
# With FABRIC_BUILD on the ECO's folder, the fabric flow and the ECO both
# name its stage files, and make warns of the second recipe. Those
# warnings are dropped.
$(ECO_CHECK_TARGETS): %-eco: eco-layout-guard
	@echo "$@: make $* with FABRIC_BUILD=$(ECO_BUILD)"
	@+$(ECO_MAKE) $* 2> >(grep -v "warning: \(overriding\|ignoring old\) recipe for target '$(ECO_BUILD)/" >&2)

sim-xcheck-eco ir-maps-eco: $(ECO_DESIGN)
fabric-ir-map-signoff-eco ir-maps-eco: eco-floorplan-tables

# The kept database looks old to make, so the IR steps of the checks' make
# also follow the netlists and parasitics that were written beside it.
ifeq ($(FABRIC_BUILD),$(ECO_BUILD))
$(IR_BUILD)/activity/fabric/activity.txt $(IR_BUILD)/fabric/done: $(addprefix $(ECO_BUILD)/,5_finish.v 5_finish.def 5_finish.spef)
$(IR_BUILD)/activity/tile/activity.txt $(IR_BUILD)/tile/done: $(TILE)/5_finish.v $(TILE)/5_finish.spef
endif
