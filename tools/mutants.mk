# Hand-made mutants of INGRESS_ENABLE in poppy

ENABLE_MUTANTS_DIR ?= tests/cases/enable_mutants
ENABLE_MUTANTS_LIST ?= $(ENABLE_MUTANTS_DIR)/list.txt
ENABLE_MUTANTS = $(BUILD)/enable_mutants
ENABLE_MUTANTS_CONFIG ?= signoff/xbar_fabric.toml
ENABLE_MUTANTS_TIMEOUT ?= 300

# The design's twelve bench runs and the register's five, one a line, with
# the spaces between plusargs written as commas as in the list
ENABLE_MUTANTS_RUNS = python3 -c 'import json, tomllib; \
  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  config = tomllib.load(open("$(ENABLE_MUTANTS_CONFIG)", "rb")); \
  runs += [run for bench in config.get("extra_bench", []) for run in bench["plusargs"]]; \
  print("\n".join(run.replace(" ", ",") for run in runs))'

# Sources of one copy: the RTL under folder $1 in the order of the design
# description, and the bench of the work tree
ENABLE_MUTANTS_FILES = python3 -c 'import json, os, sys; \
  design = json.load(open("design.json")); \
  bench = design["bench"]["files"] + ["tb/crosspoint_room_check.sv"]; \
  print("\n".join([os.path.join(sys.argv[1], f) for f in design["files"]] + [os.path.abspath(f) for f in bench]))'

# One run on one copy. It sets outcome to pass, fail (the bench reached its
# verdict and found a fault), timeout or crash.
ENABLE_MUTANTS_SIMULATE = simulate() { \
  local folder=$$1 run=$$2; \
  log=$$folder/sim/$$(echo "$$run" | tr -d '+' | tr '=' '-').log; \
  timeout $(ENABLE_MUTANTS_TIMEOUT) $(POPPY) sim -f $$folder/sim/files.f $(POPPY_FLAGS) --seed $(SIM_SEED) \
    $${run//,/ } +period_ns=$(SIM_PERIOD_NS) < /dev/null > $$log 2>&1; \
  code=$$?; \
  if [ $$code -eq 124 ]; then outcome=timeout; \
  elif [ $$code -ne 0 ]; then outcome=crash; \
  elif $(SIM_VERDICT) $$log; then outcome=pass; \
  elif grep -q '^BENCH \(PASS\|FAIL\)$$' $$log; then outcome=fail; \
  else outcome=crash; fi; \
  if [ $$outcome = timeout ] || [ $$outcome = crash ]; then \
    echo "enable-mutants: the simulator stopped ($$outcome, exit $$code) on $$run, log $$log"; \
    tail -5 $$log | sed 's/^/    /'; \
  fi; \
}

# File list of one copy, with the clock gate model first
ENABLE_MUTANTS_PREPARE = prepare() { \
  mkdir -p $$1/sim; \
  { echo $(abspath $(SIM_CELLS)); $(ENABLE_MUTANTS_FILES) $$(realpath $$2); } > $$1/sim/files.f; \
}

.PHONY: enable-mutants

# Check rtl/ on the named runs, then each mutant on its own copy of rtl/.
# A survivor of the list must pass every run. The clock gate model is made
# from the recipe, because sim.mk is read after this file.
enable-mutants:
	@$(MAKE) --no-print-directory $(SIM_CELLS)
	@rm -rf $(ENABLE_MUTANTS)
	@mkdir -p $(ENABLE_MUTANTS)
	@total_start=$$(date +%s.%N); \
	mutants=0; failed=0; killed=0; survived=0; \
	all_runs=$$($(ENABLE_MUTANTS_RUNS)) || { echo "enable-mutants: FAIL, cannot read the bench runs"; exit 1; }; \
	run_count=$$(echo "$$all_runs" | wc -l); \
	$(ENABLE_MUTANTS_SIMULATE); \
	$(ENABLE_MUTANTS_PREPARE); \
	\
	echo "enable-mutants: reading $(ENABLE_MUTANTS_LIST), $$run_count bench runs"; \
	test -s $(ENABLE_MUTANTS_LIST) || { echo "enable-mutants: FAIL, no list $(ENABLE_MUTANTS_LIST)"; exit 1; }; \
	names=""; control_runs=""; line_number=0; \
	while read -r name run description || [ -n "$$name" ]; do \
	  line_number=$$((line_number + 1)); \
	  if [ -z "$$description" ]; then echo "enable-mutants: FAIL, line $$line_number of the list has no description"; exit 1; fi; \
	  case " $$names " in *" $$name "*) echo "enable-mutants: FAIL, $$name is listed twice"; exit 1 ;; esac; \
	  if [ ! -f $(ENABLE_MUTANTS_DIR)/$$name.patch ]; then \
	    echo "enable-mutants: FAIL, no patch $(ENABLE_MUTANTS_DIR)/$$name.patch"; exit 1; fi; \
	  if [ $$run = survives ]; then control_runs="$$control_runs $$all_runs"; \
	  elif echo "$$all_runs" | grep -qxF -- "$$run"; then control_runs="$$control_runs $$run"; \
	  else echo "enable-mutants: FAIL, line $$line_number names $$run, which is no run of the bench"; exit 1; fi; \
	  names="$$names $$name"; \
	done < $(ENABLE_MUTANTS_LIST); \
	for patch in $(ENABLE_MUTANTS_DIR)/*.patch; do \
	  echo " $$names " | grep -q " $$(basename $$patch .patch) " \
	    || { echo "enable-mutants: FAIL, $$patch is not in the list"; exit 1; }; \
	done; \
	\
	echo "enable-mutants: control, rtl/ on every run that the list names"; \
	prepare $(ENABLE_MUTANTS)/control $(CURDIR); \
	for run in $$(printf '%s\n' $$control_runs | sort -u); do \
	  start=$$(date +%s.%N); \
	  simulate $(ENABLE_MUTANTS)/control $$run; \
	  printf 'enable-mutants: control %-26s %s in %.2f s\n' "$${run//,/ }" $$outcome $$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$outcome != pass ]; then echo "enable-mutants: FAIL, rtl/ does not pass $${run//,/ }"; exit 1; fi; \
	done; \
	\
	while read -r name run description || [ -n "$$name" ]; do \
	  mutants=$$((mutants + 1)); \
	  folder=$(ENABLE_MUTANTS)/$$name; \
	  mkdir -p $$folder; \
	  cp -r rtl $$folder/; \
	  if ! (cd $$folder && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch \
	      -i $(abspath $(ENABLE_MUTANTS_DIR))/$$name.patch > patch.log 2>&1); then \
	    echo "enable-mutants: $$name FAIL, the patch does not apply to rtl/"; sed 's/^/    /' $$folder/patch.log; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  prepare $$folder $$folder; \
	  start=$$(date +%s.%N); \
	  if [ $$run = survives ]; then \
	    verdict=survived; \
	    for each in $$all_runs; do \
	      simulate $$folder $$each; \
	      echo "enable-mutants: $$name on $${each//,/ }: $$outcome"; \
	      if [ $$outcome = fail ] && [ "$$verdict" = survived ]; then verdict="killed by $${each//,/ }"; fi; \
	      if [ $$outcome = timeout ] || [ $$outcome = crash ]; then verdict=stopped; fi; \
	    done; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$verdict" = survived ]; then \
	      printf 'enable-mutants: %s SURVIVED all %d runs, as listed, in %.2f s\n' $$name $$run_count $$seconds; \
	      survived=$$((survived + 1)); \
	    else \
	      printf 'enable-mutants: %s FAIL, listed as a survivor but %s\n' $$name "$$verdict"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  else \
	    simulate $$folder $$run; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    case $$outcome in \
	      fail) printf 'enable-mutants: %s killed by %s in %.2f s\n' $$name "$${run//,/ }" $$seconds; \
	            grep -m 2 'MISMATCH\|FAIL' $$log | sed 's/^/    /'; \
	            killed=$$((killed + 1)) ;; \
	      pass) printf 'enable-mutants: %s SURVIVED %s in %.2f s, FAIL\n' $$name "$${run//,/ }" $$seconds; \
	            failed=$$((failed + 1)) ;; \
	      *)    echo "enable-mutants: $$name FAIL, no verdict on $${run//,/ }"; \
	            failed=$$((failed + 1)) ;; \
	    esac; \
	  fi; \
	done < $(ENABLE_MUTANTS_LIST); \
	\
	printf 'enable-mutants: %d mutants, %d killed, %d survived as listed, %d failed, in %.1f s\n' \
	  $$mutants $$killed $$survived $$failed $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	test $$failed -eq 0
