# Simulation of the fabric testbench

VERILATOR ?= verilator
POPPY ?= poppy
SIM := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 1.25
SIM_SEED ?= 1
SIM_TOP := xbar_fabric_tb
SIM_XCHECK_ARGS ?= +test=reset +cycles=400

# sources and runs as the design description lists them
SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') tb/crosspoint_room_check.sv
SIM_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
SIM_MODEL_FILES = tb/xbar_model.sv $(SIM_MODEL_WRAPPER) tb/xbar_fabric_tb.sv

# The kit has Verilog only for its RVT cells, so the clock gate's model is
# taken from the RVT file at run time and renamed to the LVT cell.
SIM_CELL_SOURCE := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CELLS := $(SIM)/cells/clock_gate_cell.v

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module $(SIM_TOP)
POPPY_FLAGS := --top $(SIM_TOP) --timescale 1ns/1ps --build-threads $(SIM_THREADS)

# Judge one log: the last line before the simulator's own report is
# BENCH PASS, and nothing failed on the way.
SIM_VERDICT = awk '/^- (Verilator|S i m|.*: Verilog )/ {next} /^%(Error|Fatal)|BENCH FAIL/ {bad = 1} NF {last = $$0} \
  END {exit !(last == "BENCH PASS" && !bad)}'

.PHONY: sim sim-poppy sim-xcheck sim-model sim-activity

$(SIM_CELLS): $(SIM_CELL_SOURCE)
	mkdir -p $(@D)
	awk '/^primitive altos_latch /,/^endprimitive/ {print} /^endprimitive/ && found++ == 0 {exit}' $< > $@
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $@
	grep -q 'module ICGx1_ASAP7_75t_L' $@

$(SIM)/verilator/V$(SIM_TOP): $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH)
	@echo "sim: building the bench in Verilator"
	mkdir -p $(SIM)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM)/verilator $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $(SIM)/verilator/build.log 2>&1 \
	  || { tail -30 $(SIM)/verilator/build.log; exit 1; }

# every run of the design description, with the clock of sign-off
sim: $(SIM)/verilator/V$(SIM_TOP)
	@mkdir -p $(SIM)/runs
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM)/runs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(SIM_VERDICT) $(SIM)/runs/$$name.log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'sim: %-28s %s in %5.2f s\n' "$$args" $$verdict $$seconds; \
	  if [ $$verdict = FAIL ]; then grep -m 8 'MISMATCH\|FAIL\|ERROR\|%Error' $(SIM)/runs/$$name.log | sed 's/^/    /'; fi; \
	done < <($(SIM_RUNS)); \
	printf 'sim: all runs in %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	test $$failed -eq 0

# every run again in the four-state simulator
sim-poppy: $(SIM_CELLS)
	@mkdir -p $(SIM)/poppy
	@printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH)) > $(SIM)/poppy/files.f
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(SIM)/poppy/files.f $(POPPY_FLAGS) --seed $(SIM_SEED) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM)/poppy/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && $(SIM_VERDICT) $(SIM)/poppy/$$name.log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'sim-poppy: %-28s %s in %5.2f s\n' "$$args" $$verdict $$seconds; \
	  if [ $$verdict = FAIL ]; then grep -m 8 'MISMATCH\|FAIL\|ERROR\|error' $(SIM)/poppy/$$name.log | sed 's/^/    /'; fi; \
	done < <($(SIM_RUNS)); \
	test $$failed -eq 0

# short four-state run from unknown flops: no control output unknown after reset
sim-xcheck: $(SIM_CELLS)
	@mkdir -p $(SIM)/xcheck
	@printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH)) > $(SIM)/xcheck/files.f
	@echo "sim-xcheck: $(SIM_XCHECK_ARGS)"
	@$(POPPY) sim -f $(SIM)/xcheck/files.f $(POPPY_FLAGS) --seed $(SIM_SEED) $(SIM_XCHECK_ARGS) +period_ns=$(SIM_PERIOD_NS) > $(SIM)/xcheck/run.log 2>&1; \
	code=$$?; \
	grep 'unknown' $(SIM)/xcheck/run.log | head -8; \
	if [ $$code -eq 0 ] && ! grep -q 'unknown' $(SIM)/xcheck/run.log && $(SIM_VERDICT) $(SIM)/xcheck/run.log; then \
	  echo "sim-xcheck: PASS, $$(grep -m 1 'output checks' $(SIM)/xcheck/run.log)"; \
	else \
	  tail -5 $(SIM)/xcheck/run.log; echo "sim-xcheck: FAIL"; exit 1; \
	fi

# the bench against the reference model in the fabric's place
# The model's wrapper builds the model at crosspoint depth 3, while the
# bench and the RTL use 4, so that every run but two failed. The wrapper is
# copied with the bench's depth; the copy stops if the line has changed.
SIM_MODEL_DEPTH = $(shell sed -n 's/^ *localparam int CROSSPOINT_DEPTH = \([0-9][0-9]*\);.*/\1/p' tb/xbar_fabric_tb.sv)
SIM_MODEL_WRAPPER := $(SIM)/model/xbar_fabric_model.sv

$(SIM_MODEL_WRAPPER): tb/xbar_fabric_model.sv tb/xbar_fabric_tb.sv
	@mkdir -p $(@D)
	@test -n "$(SIM_MODEL_DEPTH)" || { echo "sim-model: no crosspoint depth in tb/xbar_fabric_tb.sv"; exit 1; }
	@test $$(grep -c 'initial model = new([0-9]*);' $<) -eq 1 || { echo "sim-model: the wrapper's model line has changed"; exit 1; }
	sed 's/initial model = new([0-9]*);/initial model = new($(SIM_MODEL_DEPTH));/' $< > $@
	@echo "sim-model: wrapper builds the model at the bench's crosspoint depth $(SIM_MODEL_DEPTH)"

sim-model: $(SIM_MODEL_WRAPPER)
	@mkdir -p $(SIM)/model
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM)/model/verilator $(SIM_MODEL_FILES) > $(SIM)/model/build.log 2>&1 \
	  || { tail -30 $(SIM)/model/build.log; exit 1; }
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	  $(SIM)/model/verilator/V$(SIM_TOP) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM)/model/$$name.log 2>&1; \
	  if $(SIM_VERDICT) $(SIM)/model/$$name.log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'sim-model: %-28s %s\n' "$$args" $$verdict; \
	done < <($(SIM_RUNS)); \
	test $$failed -eq 0

# workload activity over the bench's measurement window
# A bound module starts the dump when the bench opens its window. The dump
# is cut where the window closes, because Verilator ignores $dumpoff.
SIM_ACTIVITY ?= $(SIM)/activity
SIM_ACTIVITY_RUN ?= +test=workload
SIM_ACTIVITY_WINDOW := flow/ir/activity_window.sv

$(SIM_ACTIVITY)/verilator/V$(SIM_TOP): $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) $(SIM_ACTIVITY_WINDOW)
	@echo "sim-activity: building the bench with VCD tracing"
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --trace-vcd -Mdir $(@D) $^ > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(SIM_ACTIVITY)/workload.vcd: $(SIM_ACTIVITY)/verilator/V$(SIM_TOP)
	$< $(SIM_ACTIVITY_RUN) +period_ns=$(SIM_PERIOD_NS) +activity=$@.full > $(SIM_ACTIVITY)/workload.log 2>&1
	$(SIM_VERDICT) $(SIM_ACTIVITY)/workload.log || { tail -8 $(SIM_ACTIVITY)/workload.log; exit 1; }
	end=$$(sed -n 's/^activity: window closes at \([0-9]*\) ps$$/\1/p' $(SIM_ACTIVITY)/workload.log); test -n "$$end"; \
	awk -v end=$$end '/^#/ && substr($$0, 2) + 0 > end {exit} {print}' $@.full > $@.new
	mv $@.new $@
	rm $@.full
	@grep '^activity:\|^FIGURE workload' $(SIM_ACTIVITY)/workload.log

sim-activity: $(SIM_ACTIVITY)/workload.vcd
