# Gate-level runs of the ECO bench with poppy

ECO_GATESIM_CONFIG ?= signoff/xbar_fabric_eco.toml
ECO_GATESIM_FABRIC ?= $(BUILD)/xbar_fabric_eco/5_finish.v
ECO_GATESIM_TILE ?= $(BUILD)/xbar_tile/5_finish.v
ECO_GATESIM_RELEASE_FABRIC ?= $(BUILD)/xbar_fabric/5_finish.v
ECO_GATESIM_DUT ?= xbar_fabric
ECO_GATESIM_THREADS ?= 4
ECO_GATESIM_SEED ?= 1
ECO_GATESIM = $(ECO)/gatesim

# Every run starts once from unknown flops and once from a random
# two-state start. A random start takes 80 to 120 s a run against 3 s
# from X, because poppy runs the two-state part at plain pace. Set
# ECO_GATESIM_STARTS=x to leave it out.
ECO_GATESIM_STARTS ?= x random
ECO_GATESIM_RANDOM = --two-state=random:$(ECO_GATESIM_SEED) --two-state-module $(ECO_GATESIM_DUT) --two-state-untimed

ECO_GATESIM_SIM = $(POPPY) sim -nospecify --threads $(ECO_GATESIM_THREADS) \
  --build-threads $(ECO_GATESIM_THREADS) --seed $(ECO_GATESIM_SEED)

# The sign-off configuration's extra bench, with its build/ paths moved
# into $(BUILD)
ECO_GATESIM_BENCH = python3 -c 'import sys, tomllib; \
  benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
  len(benches) == 1 or sys.exit("expected exactly one [[extra_bench]] in " + sys.argv[1]); \
  bench = benches[0]; \
  move = lambda path: sys.argv[3] + path[5:] if path.startswith("build/") else path; \
  values = {"top": [bench["top"]], "timescale": [bench.get("timescale", "1ns/1ps")], \
            "files": [move(path) for path in bench["files"]], "runs": bench["plusargs"]}[sys.argv[2]]; \
  values or sys.exit("no " + sys.argv[2] + " in [[extra_bench]]"); \
  print("\n".join(values))' $(ECO_GATESIM_CONFIG)

.PHONY: eco-gatesim eco-gatesim-bad

# Run the extra bench on fabric netlist $(2) with the tile netlist, from
# the starts $(3), logs in folder $(1), messages headed $(4). Sets
# passed, failed and judged, where judged counts the runs that the bench
# itself finished.
define eco_gatesim_runs
	for netlist in $(2) $(ECO_GATESIM_TILE); do \
	  test -f $$netlist || { echo "$(4): NOT RUN, netlist $$netlist does not exist"; exit 1; }; \
	done; \
	mkdir -p $(1); \
	$(ECO_GATESIM_BENCH) runs $(BUILD) > $(1)/runs.txt || { echo "$(4): NOT RUN, no runs in $(ECO_GATESIM_CONFIG)"; exit 1; }; \
	top=$$($(ECO_GATESIM_BENCH) top $(BUILD)) && timescale=$$($(ECO_GATESIM_BENCH) timescale $(BUILD)) \
	  && bench_files=$$($(ECO_GATESIM_BENCH) files $(BUILD)) || { echo "$(4): NOT RUN, no bench in $(ECO_GATESIM_CONFIG)"; exit 1; }; \
	for file in $$bench_files; do \
	  test -f $$file || { echo "$(4): NOT RUN, bench file $$file does not exist"; exit 1; }; \
	done; \
	echo "$(4): fabric $(2), tile $(ECO_GATESIM_TILE)"; \
	$(call scan_cells,$(1),$(2) $(ECO_GATESIM_TILE),$(4)); \
	printf '%s\n' $(1)/cells.v $(ECO_GATESIM_TILE) $(2) $$bench_files > $(1)/files.f; \
	passed=0; failed=0; judged=0; total_start=$$(date +%s.%N); \
	for start in $(3); do \
	  case $$start in \
	    x) start_options= ;; \
	    random) start_options="$(ECO_GATESIM_RANDOM)" ;; \
	    *) echo "$(4): unknown start $$start"; exit 1 ;; \
	  esac; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',-'); \
	    log=$(1)/$$name.$$start.log; \
	    run_start=$$(date +%s.%N); \
	    $(ECO_GATESIM_SIM) -f $(1)/files.f --top $$top --timescale $$timescale $$start_options \
	      $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	    if [ $$code -eq 0 ] && $(SIM_VERDICT) $$log; then verdict=PASS; passed=$$((passed + 1)); \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    if grep -q '^BENCH \(PASS\|FAIL\)$$' $$log; then judged=$$((judged + 1)); fi; \
	    printf '$(4): %-40s %s in %.1f s\n' "$$args ($$start start)" $$verdict $$seconds; \
	    if [ $$verdict = FAIL ]; then grep -m 4 'MISMATCH\|FAIL\|ERROR\|error' $$log || tail -3 $$log; fi | sed 's/^/    /'; \
	  done < $(1)/runs.txt; \
	done; \
	printf '$(4): %d runs in %.1f s, %d passed, %d failed\n' $$((passed + failed)) \
	  $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$passed $$failed
endef

eco-gatesim: $(ECO_DESIGN)
	@$(call eco_gatesim_runs,$(ECO_GATESIM),$(ECO_GATESIM_FABRIC),$(ECO_GATESIM_STARTS),eco-gatesim); \
	test $$failed -eq 0 -a $$passed -gt 0

# Run the bench on release 1.1's fabric, which has no INGRESS_ENABLE. The
# target passes only when the bench itself fails every run, so that a
# netlist that does not build counts against it.
eco-gatesim-bad: $(ECO_DESIGN)
	@$(call eco_gatesim_runs,$(ECO_GATESIM)_bad,$(ECO_GATESIM_RELEASE_FABRIC),x,eco-gatesim-bad); \
	if [ $$passed -eq 0 ] && [ $$judged -eq $$failed ] && [ $$failed -gt 0 ]; then \
	  echo "eco-gatesim-bad: PASS, the bench failed all $$failed runs on release 1.1's fabric"; \
	else \
	  echo "eco-gatesim-bad: FAIL, $$passed of $$((passed + failed)) runs passed and $$judged reached the bench's verdict"; exit 1; \
	fi
