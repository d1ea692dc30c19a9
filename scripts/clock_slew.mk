# Clock-tree slew on both levels' finished layouts

CLOCK_SLEW_CORNERS := ss tt ff
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_TIMER ?= sta -no_splash -threads $(THREADS) -exit
CLOCK_SLEW_SHARED := scripts/clock_slew.tcl flow/common/platform.tcl flow/settings/xbar_tile.tcl \
  flow/settings/xbar_fabric.tcl
CLOCK_SLEW_TILE_LAYOUT := $(TILE)/5_finish.v $(TILE)/5_finish.spef
CLOCK_SLEW_FABRIC_LAYOUT := $(FABRIC_BUILD)/5_finish.v $(FABRIC_BUILD)/5_finish.spef
CLOCK_SLEW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SLEW_TILE_NETLIST=$(TILE)/5_finish.v SLEW_TILE_SPEF=$(TILE)/5_finish.spef \
  SLEW_FABRIC_NETLIST=$(FABRIC_BUILD)/5_finish.v SLEW_FABRIC_SPEF=$(FABRIC_BUILD)/5_finish.spef

CLOCK_SLEW_SUMMARIES := \
  $(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES), \
    $(TILE)/reports/5_finish.clock_slew_$(corner)_$(mode).txt \
    $(FABRIC_BUILD)/reports/5_finish.clock_slew_$(corner)_$(mode).txt))

CLOCK_SLEW_JOBS ?= 4

.PHONY: clock-slew-final clock-slew-summaries

clock-slew-summaries: $(CLOCK_SLEW_SUMMARIES)

# The sessions run side by side, and every one runs even where another
# fails. Every corner of the platform must have been checked, and every
# summary must end in a verdict. A summary that failed stays in place, so
# that the target fails again until the layout changes.
clock-slew-final:
	-$(MAKE) -k -j $(CLOCK_SLEW_JOBS) THREADS=2 clock-slew-summaries
	@platform=$$(echo 'source flow/common/platform.tcl; puts $$corners' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh); \
	if [ $$? -ne 0 ] || [ -z "$$platform" ]; then echo "clock-slew-final: cannot read the platform's corners"; exit 1; fi; \
	for corner in $$platform; do \
	  case " $(CLOCK_SLEW_CORNERS) " in *" $$corner "*) ;; \
	    *) echo "clock-slew-final: FAIL, corner $$corner is not checked"; exit 1;; esac; \
	done; \
	status=0; \
	for summary in $(CLOCK_SLEW_SUMMARIES); do \
	  verdict=$$(sed -n 's/^verdict //p' $$summary); \
	  level=$$(sed -n 's/^level //p' $$summary); \
	  worst=$$(sed -n 's/^worst_ps //p' $$summary | cut -d' ' -f1-2); \
	  pins=$$(sed -n 's/^clock_pins //p' $$summary); \
	  over=$$(sed -n 's/^over_limit //p' $$summary); \
	  echo "clock-slew-final: $${verdict:-NONE} $$level $$(basename $$summary .txt | sed 's/.*clock_slew_//'):" \
	    "$$pins clock pins, worst $$worst, $$over over"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-slew-final: FAIL"; exit 1; fi; \
	echo "clock-slew-final: PASS at corners $(CLOCK_SLEW_CORNERS), modes $(CLOCK_SLEW_MODES)"

# The layouts are read as they stand, so no rule here starts the flow. Each
# corner and mode runs in a session of its own, because the constraints of
# one mode cannot be taken back before the next is read.
define clock_slew_rule
$(2)/reports/5_finish.clock_slew_%_$(3).txt: $(4) constraints/xbar_$(1)_$(3).sdc $(CLOCK_SLEW_SHARED)
	@mkdir -p $$(@D)
	@rm -f $$@
	set -o pipefail; $(CLOCK_SLEW_ENV) SLEW_LEVEL=$(1) SLEW_CORNER=$$* SLEW_MODE=$(3) \
	  SLEW_SDC=constraints/xbar_$(1)_$(3).sdc SLEW_OUT=$$@ \
	  $(CLOCK_SLEW_TIMER) scripts/clock_slew.tcl 2>&1 | tee $$(basename $$@).log | grep -E '^(clock_slew:|Error)'
endef
$(foreach mode,$(CLOCK_SLEW_MODES), \
  $(eval $(call clock_slew_rule,tile,$(TILE),$(mode),$(CLOCK_SLEW_TILE_LAYOUT))) \
  $(eval $(call clock_slew_rule,fabric,$(FABRIC_BUILD),$(mode),$(CLOCK_SLEW_TILE_LAYOUT) $(CLOCK_SLEW_FABRIC_LAYOUT))))
