# Gate-level INGRESS_ENABLE runs with poppy

ENABLE_GATESIM_CONFIG ?= signoff/xbar_fabric.toml
ENABLE_GATESIM_FABRIC ?= $(BUILD)/xbar_fabric/5_finish.v
ENABLE_GATESIM_TILE ?= $(BUILD)/xbar_tile/5_finish.v
ENABLE_GATESIM_BAD_FABRIC ?=
ENABLE_GATESIM_JOBS ?= 4
ENABLE_GATESIM_SEED ?= 1
ENABLE_GATESIM = $(BUILD)/enable_gatesim

# Sign-off's own gate-level check starts every run from three random
# states (+verilator+rand+reset+2 with +verilator+seed+1 to 3) and from all
# ones (+verilator+rand+reset+1, seed 1), over the whole bench. The same
# starts are taken here as two-state starts of the bench top, so that the
# bench's own variables are drawn too, beside one start from unknown flops.
# poppy runs a two-state part at plain pace, so such a run takes 120 to
# 240 s against 3 to 8 s from X. Four runs go side by side on one thread
# each, and the 25 runs take about 15 minutes.
ENABLE_GATESIM_STARTS ?= x seed1 seed2 seed3 ones
ENABLE_GATESIM_PART ?= xbar_fabric_tb

ENABLE_GATESIM_SIM = $(POPPY) sim -nospecify --threads 1 --build-threads 1

# The sign-off configuration's extra bench
ENABLE_GATESIM_BENCH = python3 -c 'import sys, tomllib; \
  benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
  len(benches) == 1 or sys.exit("expected exactly one [[extra_bench]] in " + sys.argv[1]); \
  bench = benches[0]; \
  values = {"top": [bench["top"]], "timescale": [bench.get("timescale", "1ns/1ps")], \
            "files": bench["files"], "runs": bench["plusargs"]}[sys.argv[2]]; \
  values or sys.exit("no " + sys.argv[2] + " in [[extra_bench]]"); \
  print("\n".join(values))' $(ENABLE_GATESIM_CONFIG)

.PHONY: enable-gatesim enable-gatesim-bad

# Run the extra bench on fabric netlist $(2) with the tile netlist, from
# the starts $(3), logs in folder $(1), messages headed $(4). Sets
# passed, failed and judged, where judged counts the runs that the bench
# itself finished.
define enable_gatesim_runs
	for start in $(3); do \
	  case $$start in x|seed[0-9]*|ones) ;; *) echo "$(4): NOT RUN, unknown start $$start"; exit 1 ;; esac; \
	done; \
	for netlist in $(2) $(ENABLE_GATESIM_TILE); do \
	  test -f $$netlist || { echo "$(4): NOT RUN, netlist $$netlist does not exist"; exit 1; }; \
	done; \
	rm -rf $(1); \
	mkdir -p $(1); \
	$(ENABLE_GATESIM_BENCH) runs > $(1)/runs.txt || { echo "$(4): NOT RUN, no runs in $(ENABLE_GATESIM_CONFIG)"; exit 1; }; \
	top=$$($(ENABLE_GATESIM_BENCH) top) && timescale=$$($(ENABLE_GATESIM_BENCH) timescale) \
	  && bench_files=$$($(ENABLE_GATESIM_BENCH) files) || { echo "$(4): NOT RUN, no bench in $(ENABLE_GATESIM_CONFIG)"; exit 1; }; \
	for file in $$bench_files; do \
	  test -f $$file || { echo "$(4): NOT RUN, bench file $$file does not exist"; exit 1; }; \
	done; \
	echo "$(4): fabric $(2), tile $(ENABLE_GATESIM_TILE)"; \
	$(call scan_cells,$(1),$(2) $(ENABLE_GATESIM_TILE),$(4)); \
	printf '%s\n' $(1)/cells.v $(ENABLE_GATESIM_TILE) $(2) $$bench_files > $(1)/files.f; \
	run_one() { \
	  local start=$$1 args=$$2 options; \
	  case $$start in \
	    x) options="--seed $(ENABLE_GATESIM_SEED)" ;; \
	    seed[0-9]*) options="--seed $${start#seed} --two-state=random:$${start#seed} --two-state-module $(ENABLE_GATESIM_PART)" ;; \
	    ones) options="--seed 1 --two-state=1 --two-state-module $(ENABLE_GATESIM_PART)" ;; \
	  esac; \
	  local log=$(1)/$$(echo "$$args" | tr -d '+' | tr ' =' ',-').$$start.log; \
	  local run_start=$$(date +%s.%N) verdict=FAIL; \
	  $(ENABLE_GATESIM_SIM) -f $(1)/files.f --top $$top --timescale $$timescale $$options \
	    $$args +period_ns=$(SIM_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  local code=$$?; \
	  if [ $$code -eq 0 ] && $(SIM_VERDICT) $$log; then verdict=PASS; fi; \
	  if grep -q '^BENCH \(PASS\|FAIL\)$$' $$log; then echo "$$verdict judged" > $$log.verdict; \
	  else echo "$$verdict" > $$log.verdict; fi; \
	  { printf '$(4): %-40s %s in %.1f s\n' "$$args ($$start start)" $$verdict \
	      $$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	    if [ $$verdict = FAIL ]; then grep -m 4 'MISMATCH\|FAIL\|ERROR\|error' $$log || tail -3 $$log; fi | sed 's/^/    /'; \
	  } > $$log.summary; \
	  cat $$log.summary; \
	}; \
	total_start=$$(date +%s.%N); \
	echo "$(4): $$(wc -l < $(1)/runs.txt) runs from each of the starts $(3), $(ENABLE_GATESIM_JOBS) side by side"; \
	for start in $(3); do \
	  while read -r args; do \
	    while [ $$(jobs -pr | wc -l) -ge $(ENABLE_GATESIM_JOBS) ]; do wait -n; done; \
	    run_one $$start "$$args" & \
	  done < $(1)/runs.txt; \
	done; \
	wait; \
	passed=$$(cat $(1)/*.verdict | grep -c '^PASS'); \
	failed=$$(cat $(1)/*.verdict | grep -c '^FAIL'); \
	judged=$$(cat $(1)/*.verdict | grep -c 'judged'); \
	expected=$$(( $$(wc -l < $(1)/runs.txt) * $(words $(3)) )); \
	if [ $$((passed + failed)) -ne $$expected ]; then \
	  echo "$(4): only $$((passed + failed)) of $$expected runs left a verdict"; failed=$$((failed + expected - passed - failed)); fi; \
	printf '$(4): %d runs in %.1f s, %d passed, %d failed\n' $$((passed + failed)) \
	  $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$passed $$failed
endef

enable-gatesim:
	@$(call enable_gatesim_runs,$(ENABLE_GATESIM),$(ENABLE_GATESIM_FABRIC),$(ENABLE_GATESIM_STARTS),enable-gatesim); \
	test $$failed -eq 0 -a $$passed -gt 0

# Run the bench from unknown flops on the netlist of a fabric without
# INGRESS_ENABLE. The target passes only when the bench itself fails every
# run, so that a netlist that does not build counts against it.
enable-gatesim-bad:
	@if [ -z "$(ENABLE_GATESIM_BAD_FABRIC)" ]; then \
	  echo "enable-gatesim-bad: NOT RUN, set ENABLE_GATESIM_BAD_FABRIC to the netlist of a fabric without INGRESS_ENABLE"; \
	  exit 1; \
	fi; \
	$(call enable_gatesim_runs,$(ENABLE_GATESIM)_bad,$(ENABLE_GATESIM_BAD_FABRIC),x,enable-gatesim-bad); \
	if [ $$passed -eq 0 ] && [ $$judged -eq $$failed ] && [ $$failed -gt 0 ]; then \
	  echo "enable-gatesim-bad: PASS, the bench failed all $$failed runs on $(ENABLE_GATESIM_BAD_FABRIC)"; \
	else \
	  echo "enable-gatesim-bad: FAIL, $$passed of $$((passed + failed)) runs passed and $$judged reached the bench's verdict"; exit 1; \
	fi
