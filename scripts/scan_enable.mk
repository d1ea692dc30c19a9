# Scan enable timing against the shift clock on both levels

SCAN_ENABLE_TIMER ?= sta -no_splash -threads $(THREADS) -exit
SCAN_ENABLE_TILE_REPORTS ?= $(TILE)/reports
SCAN_ENABLE_FABRIC_REPORTS ?= $(FABRIC_BUILD)/reports
SCAN_ENABLE_PERIOD_PS ?=
SCAN_ENABLE_NAME := 5_finish.scan_enable$(if $(SCAN_ENABLE_PERIOD_PS),_$(SCAN_ENABLE_PERIOD_PS)ps)
SCAN_ENABLE_SHARED := scripts/scan_enable_timing.tcl flow/common/platform.tcl
SCAN_ENABLE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SCAN_ENABLE_PERIOD_PS=$(SCAN_ENABLE_PERIOD_PS) SCAN_ENABLE_OUT=$@

.PHONY: tile-scan-enable-timing fabric-scan-enable-timing

tile-scan-enable-timing: $(SCAN_ENABLE_TILE_REPORTS)/$(SCAN_ENABLE_NAME).txt
fabric-scan-enable-timing: $(SCAN_ENABLE_FABRIC_REPORTS)/$(SCAN_ENABLE_NAME).txt

# The shift constraints hold scan_en at 1, and the functional ones at 0, so
# neither sign-off mode times it. These runs take the case analysis off and
# time it at SS against the shift clock. They read the finished layouts as
# they stand and start neither the flow nor sign-off. A period given in
# SCAN_ENABLE_PERIOD_PS replaces the constraints' own and names the report.
$(SCAN_ENABLE_TILE_REPORTS)/$(SCAN_ENABLE_NAME).txt: $(TILE)/5_finish.v $(TILE)/5_finish.spef $(TILE_SHIFT_SDC) \
  $(SCAN_ENABLE_SHARED)
	@mkdir -p $(@D)
	set -o pipefail; $(SCAN_ENABLE_ENV) SCAN_ENABLE_LEVEL=tile SCAN_ENABLE_NETLIST=$(TILE)/5_finish.v \
	  SCAN_ENABLE_SPEF=$(TILE)/5_finish.spef SCAN_ENABLE_SDC=$(TILE_SHIFT_SDC) \
	  $(SCAN_ENABLE_TIMER) scripts/scan_enable_timing.tcl 2>&1 | tee $(basename $@).log \
	  | grep -E '^(scan_enable:|Error)' || { rm -f $@; exit 1; }

$(SCAN_ENABLE_FABRIC_REPORTS)/$(SCAN_ENABLE_NAME).txt: $(FABRIC_BUILD)/5_finish.v $(FABRIC_BUILD)/5_finish.spef \
  $(TILE_VIEWS)/xbar_tile_ss.lib constraints/xbar_fabric_shift.sdc $(SCAN_ENABLE_SHARED)
	@mkdir -p $(@D)
	set -o pipefail; $(SCAN_ENABLE_ENV) SCAN_ENABLE_LEVEL=fabric SCAN_ENABLE_NETLIST=$(FABRIC_BUILD)/5_finish.v \
	  SCAN_ENABLE_SPEF=$(FABRIC_BUILD)/5_finish.spef SCAN_ENABLE_TILE_LIB=$(TILE_VIEWS)/xbar_tile_ss.lib \
	  SCAN_ENABLE_SDC=constraints/xbar_fabric_shift.sdc \
	  $(SCAN_ENABLE_TIMER) scripts/scan_enable_timing.tcl 2>&1 | tee $(basename $@).log \
	  | grep -E '^(scan_enable:|Error)' || { rm -f $@; exit 1; }
