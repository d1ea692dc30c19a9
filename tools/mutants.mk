# Mutants of the ingress enable ECO in poppy

ECO_MUTANTS_DIR ?= $(ECO_CHANGE)/mutants
ECO_MUTANTS_LIST ?= $(ECO_MUTANTS_DIR)/list.txt
ECO_MUTANTS = $(ECO)/mutants
ECO_MUTANTS_CONFIG ?= signoff/xbar_fabric_eco.toml
ECO_MUTANTS_TIMEOUT ?= 300

# The design's twelve bench runs and the register's five, one a line, with
# the spaces between plusargs written as commas as in the list
ECO_MUTANTS_RUNS = python3 -c 'import json, tomllib; \
  runs = json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]; \
  config = tomllib.load(open("$(ECO_MUTANTS_CONFIG)", "rb")); \
  runs += [run for bench in config["extra_bench"] for run in bench["plusargs"]]; \
  print("\n".join(run.replace(" ", ",") for run in runs))'

# Sources of one copy, in the order of the patched design description
ECO_MUTANTS_FILES = python3 -c 'import json, os, sys; \
  design = json.load(open("$(ECO_DESIGN)")); \
  files = [os.path.relpath(f, "$(ECO_SRC)") for f in design["files"] + design["bench"]["files"]]; \
  print("\n".join(os.path.join(sys.argv[1], f) for f in files + ["tb/crosspoint_room_check.sv"]))'

# One run on one copy. It sets outcome to pass, fail (the bench reached its
# verdict and found a fault), timeout or crash.
ECO_MUTANTS_SIMULATE = simulate() { \
  local folder=$$1 run=$$2; \
  log=$$folder/sim/$$(echo "$$run" | tr -d '+' | tr '=' '-').log; \
  timeout $(ECO_MUTANTS_TIMEOUT) $(POPPY) sim -f $$folder/sim/files.f $(POPPY_FLAGS) --seed $(SIM_SEED) \
    $${run//,/ } +period_ns=$(SIM_PERIOD_NS) < /dev/null > $$log 2>&1; \
  code=$$?; \
  if [ $$code -eq 124 ]; then outcome=timeout; \
  elif [ $$code -ne 0 ]; then outcome=crash; \
  elif $(SIM_VERDICT) $$log; then outcome=pass; \
  elif grep -q '^BENCH \(PASS\|FAIL\)$$' $$log; then outcome=fail; \
  else outcome=crash; fi; \
  if [ $$outcome = timeout ] || [ $$outcome = crash ]; then \
    echo "eco-mutants: the simulator stopped ($$outcome, exit $$code) on $$run, log $$log"; \
    tail -5 $$log | sed 's/^/    /'; \
  fi; \
}

# File list of one copy, with the clock gate model first
ECO_MUTANTS_PREPARE = prepare() { \
  mkdir -p $$1/sim; \
  { echo $(abspath $(SIM_CELLS)); $(ECO_MUTANTS_FILES) $$(realpath $$2); } > $$1/sim/files.f; \
}

.PHONY: eco-mutants

# Check the patched design on the named runs, then each mutant on its own
# copy. A survivor of the list must pass every run. The clock gate model is
# made from the recipe, because sim.mk is read after this file.
eco-mutants: eco-sources
	@$(MAKE) --no-print-directory $(SIM_CELLS)
	@rm -rf $(ECO_MUTANTS)
	@mkdir -p $(ECO_MUTANTS)
	@total_start=$$(date +%s.%N); \
	mutants=0; failed=0; killed=0; survived=0; \
	all_runs=$$($(ECO_MUTANTS_RUNS)) || { echo "eco-mutants: FAIL, cannot read the bench runs"; exit 1; }; \
	run_count=$$(echo "$$all_runs" | wc -l); \
	$(ECO_MUTANTS_SIMULATE); \
	$(ECO_MUTANTS_PREPARE); \
	\
	echo "eco-mutants: reading $(ECO_MUTANTS_LIST), $$run_count bench runs"; \
	test -s $(ECO_MUTANTS_LIST) || { echo "eco-mutants: FAIL, no list $(ECO_MUTANTS_LIST)"; exit 1; }; \
	names=""; control_runs=""; line_number=0; \
	while read -r name run description || [ -n "$$name" ]; do \
	  line_number=$$((line_number + 1)); \
	  if [ -z "$$description" ]; then echo "eco-mutants: FAIL, line $$line_number of the list has no description"; exit 1; fi; \
	  case " $$names " in *" $$name "*) echo "eco-mutants: FAIL, $$name is listed twice"; exit 1 ;; esac; \
	  if [ $$name != unpatched ] && [ ! -f $(ECO_MUTANTS_DIR)/$$name.patch ]; then \
	    echo "eco-mutants: FAIL, no patch $(ECO_MUTANTS_DIR)/$$name.patch"; exit 1; fi; \
	  if [ $$run = survives ]; then control_runs="$$control_runs $$all_runs"; \
	  elif echo "$$all_runs" | grep -qxF -- "$$run"; then control_runs="$$control_runs $$run"; \
	  else echo "eco-mutants: FAIL, line $$line_number names $$run, which is no run of the bench"; exit 1; fi; \
	  names="$$names $$name"; \
	done < $(ECO_MUTANTS_LIST); \
	for patch in $(ECO_MUTANTS_DIR)/*.patch; do \
	  echo " $$names " | grep -q " $$(basename $$patch .patch) " \
	    || { echo "eco-mutants: FAIL, $$patch is not in the list"; exit 1; }; \
	done; \
	\
	echo "eco-mutants: control, the patched design on every run that the list names"; \
	prepare $(ECO_MUTANTS)/control $(ECO_SRC); \
	for run in $$(printf '%s\n' $$control_runs | sort -u); do \
	  start=$$(date +%s.%N); \
	  simulate $(ECO_MUTANTS)/control $$run; \
	  printf 'eco-mutants: control %-26s %s in %.2f s\n' "$${run//,/ }" $$outcome $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$outcome != pass ]; then echo "eco-mutants: FAIL, the patched design does not pass $${run//,/ }"; exit 1; fi; \
	done; \
	\
	while read -r name run description || [ -n "$$name" ]; do \
	  mutants=$$((mutants + 1)); \
	  folder=$(ECO_MUTANTS)/$$name; \
	  cp -r $(ECO_SRC) $$folder; \
	  if [ $$name = unpatched ]; then \
	    patch_args="-R -i $(abspath $(ECO_CHANGE))/rtl.patch"; \
	  else \
	    patch_args="-i $(abspath $(ECO_MUTANTS_DIR))/$$name.patch"; \
	  fi; \
	  if ! (cd $$folder && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch $$patch_args > patch.log 2>&1); then \
	    echo "eco-mutants: $$name FAIL, the patch does not apply"; sed 's/^/    /' $$folder/patch.log; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  prepare $$folder $$folder; \
	  start=$$(date +%s.%N); \
	  if [ $$run = survives ]; then \
	    verdict=survived; \
	    for each in $$all_runs; do \
	      simulate $$folder $$each; \
	      echo "eco-mutants: $$name on $${each//,/ }: $$outcome"; \
	      if [ $$outcome = fail ] && [ "$$verdict" = survived ]; then verdict="killed by $${each//,/ }"; fi; \
	      if [ $$outcome = timeout ] || [ $$outcome = crash ]; then verdict=stopped; fi; \
	    done; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$verdict" = survived ]; then \
	      printf 'eco-mutants: %s SURVIVED all %d runs, as listed, in %.2f s\n' $$name $$run_count $$seconds; \
	      survived=$$((survived + 1)); \
	    else \
	      printf 'eco-mutants: %s FAIL, listed as a survivor but %s\n' $$name "$$verdict"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  else \
	    simulate $$folder $$run; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    case $$outcome in \
	      fail) printf 'eco-mutants: %s killed by %s in %.2f s\n' $$name "$${run//,/ }" $$seconds; \
	            grep -m 2 'MISMATCH\|FAIL' $$log | sed 's/^/    /'; \
	            killed=$$((killed + 1)) ;; \
	      pass) printf 'eco-mutants: %s SURVIVED %s in %.2f s, FAIL\n' $$name "$${run//,/ }" $$seconds; \
	            failed=$$((failed + 1)) ;; \
	      *)    echo "eco-mutants: $$name FAIL, no verdict on $${run//,/ }"; \
	            failed=$$((failed + 1)) ;; \
	    esac; \
	  fi; \
	done < $(ECO_MUTANTS_LIST); \
	\
	printf 'eco-mutants: %d mutants, %d killed, %d survived as listed, %d failed, in %.1f s\n' \
	  $$mutants $$killed $$survived $$failed $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	test $$failed -eq 0
