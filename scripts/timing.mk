# Fabric timing with the tile's views against flat timing

TIMING_STAGE ?= 5_finish
TIMING_CORNERS := ss ff
TIMING_TIMER ?= sta -no_splash -threads $(THREADS) -exit
TIMING_REPORTS := $(FABRIC_BUILD)/reports
TIMING_TILE_NETLIST ?= $(BUILD)/xbar_tile/5_finish.v
TIMING_TILE_SPEF ?= $(BUILD)/xbar_tile/5_finish.spef
TIMING_FABRIC := $(FABRIC_BUILD)/$(TIMING_STAGE).v $(FABRIC_BUILD)/$(TIMING_STAGE).spef
TIMING_INPUTS := $(TIMING_FABRIC) $(FABRIC_SDC) flow/common/platform.tcl scripts/timing_common.tcl scripts/views_timing.tcl
TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_CORNER=$* TIMING_SDC=$(FABRIC_SDC) \
  TIMING_FABRIC_NETLIST=$(FABRIC_BUILD)/$(TIMING_STAGE).v TIMING_FABRIC_SPEF=$(FABRIC_BUILD)/$(TIMING_STAGE).spef \
  TIMING_PROPAGATED=$(if $(filter 2_place,$(TIMING_STAGE)),0,1)

VIEWS_SUMMARIES := $(foreach corner,$(TIMING_CORNERS),$(TIMING_REPORTS)/$(TIMING_STAGE).views_$(corner).txt)
NETLIST_SUMMARIES := $(foreach corner,$(TIMING_CORNERS),$(TIMING_REPORTS)/$(TIMING_STAGE).netlist_$(corner).txt)
FLAT_SCRIPT_SUMMARIES := $(foreach corner,$(TIMING_CORNERS),$(TIMING_REPORTS)/$(TIMING_STAGE).flat_$(corner).txt)

.PHONY: fabric-views-timing fabric-netlist-timing fabric-timing-compare

fabric-views-timing: $(VIEWS_SUMMARIES)
fabric-netlist-timing: $(NETLIST_SUMMARIES)

# The layouts are read as they stand, since the fabric's netlist and
# parasitics have no rule of their own, so no target here starts the flow.
# Each corner runs in a session of its own.
$(TIMING_REPORTS)/$(TIMING_STAGE).views_%.txt: $(TIMING_INPUTS) $(TILE_VIEWS)/xbar_tile_%.lib
	@mkdir -p $(@D)
	set -o pipefail; $(TIMING_ENV) TIMING_TILES=views TIMING_TILE_LIB=$(TILE_VIEWS)/xbar_tile_$*.lib \
	  TIMING_OUT=$(basename $@) $(TIMING_TIMER) scripts/views_timing.tcl 2>&1 | tee $(basename $@).log \
	  || { rm -f $@; exit 1; }

# The same groups with each tile copy linked from its routed netlist, the
# port budgets counted from the views run's pin as the flat timing does
$(TIMING_REPORTS)/$(TIMING_STAGE).netlist_%.txt: $(TIMING_INPUTS) $(TIMING_TILE_NETLIST) $(TIMING_TILE_SPEF) \
  $(TIMING_REPORTS)/$(TIMING_STAGE).views_%.txt
	@mkdir -p $(@D)
	set -o pipefail; $(TIMING_ENV) TIMING_TILES=netlist TIMING_TILE_NETLIST=$(TIMING_TILE_NETLIST) \
	  TIMING_TILE_SPEF=$(TIMING_TILE_SPEF) TIMING_BUDGET_SUMMARY=$(TIMING_REPORTS)/$(TIMING_STAGE).views_$*.txt \
	  TIMING_OUT=$(basename $@) $(TIMING_TIMER) scripts/views_timing.tcl 2>&1 \
	  | tee $(basename $@).log || { rm -f $@; exit 1; }

# Where the flat timing script has run on the same layout, the netlist runs
# must give its figures again. A missing or older summary of it is left out.
# The summaries are looked for when the rule runs, not when make reads this
# file, because the flat timing can write them earlier in the same make run.
fabric-timing-compare: $(VIEWS_SUMMARIES) $(NETLIST_SUMMARIES) scripts/compare_timing.py
	@scripts=""; \
	for summary in $(FLAT_SCRIPT_SUMMARIES); do \
	  if [ ! -f $$summary ]; then echo "fabric-timing-compare: $$summary does not exist, left out"; \
	  elif [ $$summary -nt $(FABRIC_BUILD)/$(TIMING_STAGE).spef ]; then scripts="$$scripts --flat-script $$summary"; \
	  else echo "fabric-timing-compare: $$summary is older than the layout, left out"; fi; \
	done; \
	python3 scripts/compare_timing.py $(addprefix --views ,$(VIEWS_SUMMARIES)) $(addprefix --flat ,$(NETLIST_SUMMARIES)) \
	  $$scripts --out $(TIMING_REPORTS)/$(TIMING_STAGE).views_vs_flat.txt
