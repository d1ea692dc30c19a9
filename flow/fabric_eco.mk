# Functional ECO on the released fabric layout

# ECO_CHANGE names the change's folder (rtl.patch, tb.patch, patch.sv and
# connections.json, as in eco/ingress_enable) and ECO_CONFIG its sign-off
# configuration. Both are unset, since release 1.2's change is part of rtl/
# and no ECO is open on this database.
ECO_CHANGE ?=
ECO_CONFIG ?=
ECO ?= $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_BUILD := $(BUILD)/xbar_fabric_eco
ECO_BASE := $(FABRIC_BUILD)
ECO_REFERENCE ?= $(ECO)/synth/netlist.v
ECO_PATCH_NETLIST ?= $(ECO)/patch/netlist.v
ECO_DESIGN ?= $(ECO)/design.json
ECO_LIBERTY := $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
ECO_ENV := $(subst FABRIC_BUILD=$(FABRIC_BUILD),FABRIC_BUILD=$(ECO_BUILD),$(FABRIC_ENV))

.PHONY: eco-change eco-sources fabric-eco fabric-eco-route fabric-eco-finish

# check that the change's folder holds its files
eco-change:
	@test -n "$(ECO_CHANGE)" || { echo "eco-change: NOT RUN, set ECO_CHANGE to the folder of the change"; exit 1; }
	@for file in rtl.patch tb.patch patch.sv connections.json; do \
	  test -f $(ECO_CHANGE)/$$file || { echo "eco-change: NOT RUN, $(ECO_CHANGE)/$$file does not exist"; exit 1; }; \
	done

# patched copy of the sources
# rtl/ and tb/ stay as the frozen release left them. The change is applied
# to a copy, with the constraints beside it for the synthesis script.
eco-sources: eco-change $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(wildcard rtl/*/*.sv tb/*.sv constraints/*.sdc) \
  $(wildcard $(addprefix $(ECO_CHANGE)/,rtl.patch tb.patch))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_CHANGE))/rtl.patch
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_CHANGE))/tb.patch
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO_SRC)/" + f for f in design["files"]]; \
	  design["bench"]["files"] = ["$(ECO_SRC)/" + f for f in design["bench"]["files"]]; \
	  design["model"] = "$(ECO_SRC)/" + design["model"]; \
	  json.dump(design, open("$@.new", "w"), indent=2)'
	mv $@.new $@

# the difference between the release netlist and the reference
$(ECO)/difference.json: $(FABRIC_NETLIST) $(ECO_REFERENCE) scripts/netlist_diff.py
	python3 scripts/netlist_diff.py --old $(FABRIC_NETLIST) --new $(ECO_REFERENCE) \
	  $(addprefix --liberty ,$(ECO_LIBERTY) $(TILE_LIB_SS)) --out $@

# the patch cells, checked against the difference
$(ECO_BUILD)/patch.tcl: $(ECO_PATCH_NETLIST) $(wildcard $(ECO_CHANGE)/connections.json) $(ECO)/difference.json \
  scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --patch $(ECO_PATCH_NETLIST) --connections $(ECO_CHANGE)/connections.json \
	  --difference $(ECO)/difference.json --out $@

# the change on the routed layout before fill
$(ECO_BUILD)/stamps/4_route.md5: FORCE $(ECO_BASE)/4_route.odb $(ECO_BASE)/4_route.spef $(FABRIC_RULES) $(ECO_BUILD)/patch.tcl \
  $(FABRIC_COMMON) flow/fabric/eco.tcl flow/fabric/route_passes.tcl $(PNR_HOOKS)
	$(fabric_stamp)

$(ECO_BUILD)/4_route.odb: $(ECO_BUILD)/stamps/4_route.md5
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; $(ECO_ENV) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_BUILD)/patch.tcl $(PNR) flow/fabric/eco.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/eco.log || { rm -f $@; exit 1; }
	cp $(ECO_BUILD)/4_route.def $(ECO_BUILD)/4_eco.def

fabric-eco-route: $(ECO_BUILD)/4_route.odb

# fill, extraction, GDS and picture, as the release's own finishing step
$(ECO_BUILD)/stamps/5_finish.md5: FORCE $(ECO_BUILD)/4_route.odb $(FABRIC_RULES) $(FABRIC_COMMON) flow/fabric/5_finish.tcl
	$(fabric_stamp)

$(ECO_BUILD)/5_finish.odb: $(ECO_BUILD)/stamps/5_finish.md5
	set -o pipefail; $(ECO_ENV) $(PNR) flow/fabric/5_finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/5_finish.log \
	  || { rm -f $@; exit 1; }

$(ECO_BUILD)/xbar_fabric.gds: $(ECO_BUILD)/5_finish.odb $(TILE_GDS) flow/fabric/merge_gds.py
	$(call fabric_gds,$(ECO_BUILD))

$(ECO_BUILD)/xbar_fabric.png: $(ECO_BUILD)/5_finish.odb flow/fabric/picture.tcl
	$(call fabric_picture,$(ECO_BUILD)/5_finish.def,$@,1)
	test -s $@

fabric-eco-finish: $(ECO_BUILD)/5_finish.odb $(ECO_BUILD)/xbar_fabric.gds $(ECO_BUILD)/xbar_fabric.png
fabric-eco: eco-change eco-sources fabric-eco-finish

# Show the patch check failing on a connection file that leaves one
# changed register input of the difference out.
.PHONY: eco-patch-bad
eco-patch-bad: eco-change $(ECO_PATCH_NETLIST) $(ECO)/difference.json scripts/eco_patch.py
	mkdir -p $(ECO)/bad
	python3 -c 'import json; \
	  connections = json.load(open("$(ECO_CHANGE)/connections.json")); \
	  connections["replaced_inputs"] = connections["replaced_inputs"][:1]; \
	  json.dump(connections, open("$(ECO)/bad/connections.json", "w"))'
	if python3 scripts/eco_patch.py --patch $(ECO_PATCH_NETLIST) --connections $(ECO)/bad/connections.json \
	  --difference $(ECO)/difference.json --out $(ECO)/bad/patch.tcl; then \
	  echo "eco-patch-bad: FAIL, the check passed a patch that misses part of the difference"; exit 1; fi
	@echo "eco-patch-bad: PASS, the check failed on a patch that misses part of the difference"
