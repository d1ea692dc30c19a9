# Fabric hold slack with the router's extraction against sign-off's

HOLD_REPORTS := $(FABRIC_BUILD)/reports
HOLD_SIGNOFF_SPEF := $(FABRIC_SIGNOFF)/parasitics/FF.spef
HOLD_LIMIT_PS := 60
HOLD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HOLD_CORNER=ff HOLD_TILE_LIB=$(TILE_VIEWS)/xbar_tile_ff.lib \
  HOLD_NETLIST=$(FABRIC_BUILD)/5_finish.v HOLD_SDC=$(FABRIC_SDC) HOLD_LIMIT_PS=$(HOLD_LIMIT_PS)
HOLD_MARGIN = $$(sed -n 's/^set fabric(hold_margin) //p' flow/settings/xbar_fabric.tcl)

.PHONY: fabric-hold-extraction

# The sign-off run's parasitics are read where it left them, so this runs
# after the fabric's sign-off and starts neither the flow nor sign-off.
$(HOLD_REPORTS)/5_finish.hold_router.txt: $(FABRIC_BUILD)/5_finish.spef $(FABRIC_BUILD)/5_finish.v scripts/hold_slacks.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(HOLD_ENV) HOLD_SPEF=$< HOLD_OUT=$@ sta -no_splash -exit scripts/hold_slacks.tcl 2>&1 \
	  | tee $(basename $@).log | grep '^hold_slacks:' || { rm -f $@; exit 1; }

$(HOLD_REPORTS)/5_finish.hold_signoff.txt: $(HOLD_SIGNOFF_SPEF) $(FABRIC_BUILD)/5_finish.v scripts/hold_slacks.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(HOLD_ENV) HOLD_SPEF=$< HOLD_OUT=$@ sta -no_splash -exit scripts/hold_slacks.tcl 2>&1 \
	  | tee $(basename $@).log | grep '^hold_slacks:' || { rm -f $@; exit 1; }

$(HOLD_SIGNOFF_SPEF):
	@echo "fabric-hold-extraction: $@ is missing, run the fabric's sign-off first"; exit 1

fabric-hold-extraction: $(HOLD_REPORTS)/5_finish.hold_router.txt $(HOLD_REPORTS)/5_finish.hold_signoff.txt \
  scripts/hold_extraction.py flow/settings/xbar_fabric.tcl
	python3 scripts/hold_extraction.py --router $(HOLD_REPORTS)/5_finish.hold_router.txt \
	  --signoff $(HOLD_REPORTS)/5_finish.hold_signoff.txt --margin-ps $(HOLD_MARGIN) \
	  --out $(HOLD_REPORTS)/5_finish.hold_extraction.txt
