# Synthesis for the fabric ECO with gatesyn

ECO_CHANGE ?=
ECO ?= $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_DESIGN ?= $(ECO)/design.json
ECO_REFERENCE ?= $(ECO)/synth/netlist.v
ECO_PATCH_NETLIST ?= $(ECO)/patch/netlist.v
ECO_PATCH_SOURCE ?= $(ECO_CHANGE)/patch.sv
ECO_PATCH_TOP ?= ingress_enable_patch
ECO_PATCH_LIBS := $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))

# The patched RTL, synthesized by the release's own script as the
# reference for equivalence. The script reads its sources from the
# working folder, so it runs in the patched copy.
$(ECO_REFERENCE): $(ECO_DESIGN) tools/synth.tcl $(TILE_LIB)
	rm -f $@
	mkdir -p $(@D)
	set -o pipefail; cd $(ECO_SRC) && PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) $(CURDIR)/tools/synth.tcl -level xbar_fabric \
	  -out $(abspath $(@D)) -threads $(THREADS) -effort $(SYNTH_EFFORT) -tile_lib "$(abspath $(TILE_LIB))" 2>&1 \
	  | tee $(abspath $(@D))/synth.log

# The patch logic alone, for area, since its paths are short beside the
# registers that it feeds
$(ECO_PATCH_NETLIST): $(wildcard $(ECO_PATCH_SOURCE))
	rm -f $@
	mkdir -p $(@D)
	set -o pipefail; $(GATESYN) --top $(ECO_PATCH_TOP) $(addprefix --lib ,$(ECO_PATCH_LIBS)) --threads $(THREADS) \
	  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --same-polarity -o $@ $< 2>&1 | tee $(@D)/synth.log
