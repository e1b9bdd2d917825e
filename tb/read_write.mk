# ============================================================================
# read_write.mk
# Reads in write cycles: assertion probe and forwarding coverage over seeds
# ============================================================================

READ_WRITE_PROBE_DIR := $(SIM_DIR)/read_write_probe
READ_WRITE_PROBE_RUN := +test=workload
READ_WRITE_PROBE_PIN := u_prob_check.unknown_data_unused

HAZARD_SEEDS     := 5 1
HAZARD_SEEDS_DIR := $(SIM_DIR)/coverage/seeds
HAZARD_ROW       := hazard_coverage_seed5
HAZARD_PROBE_DIR := $(SIM_DIR)/coverage/listed_probe

.PHONY: read-write-probe hazard-coverage-seeds hazard-coverage-listed hazard-coverage-listed-probe

# ----------------------------------------------------------------------------
# Probe on a broken forwarding rule
# ----------------------------------------------------------------------------

# A copy of the RTL records a probability read of the row under write as a
# read in flight, so its unknown data would be loaded instead of the
# writer's word. The workload must then stop on the check of that port.
read-write-probe:
	rm -rf $(READ_WRITE_PROBE_DIR)
	mkdir -p $(READ_WRITE_PROBE_DIR)/rtl
	cp $(SIM_RTL) $(READ_WRITE_PROBE_DIR)/rtl/
	sed -i -E 's/^([[:space:]]*prob_flight[[:space:]]*<=[[:space:]]*prob_served)[[:space:]]*&[[:space:]]*~prob_copy;/\1;/' \
	  $(READ_WRITE_PROBE_DIR)/rtl/lookahead_window.sv
	grep -Eq "prob_flight +<= prob_served;" $(READ_WRITE_PROBE_DIR)/rtl/lookahead_window.sv || \
	  { echo "read-write-probe: the copy term of prob_flight was not found"; exit 1; }
	verilator $(SIM_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(READ_WRITE_PROBE_DIR) \
	  $(addprefix $(READ_WRITE_PROBE_DIR)/rtl/,$(notdir $(SIM_RTL))) $(SIM_BENCH) > $(READ_WRITE_PROBE_DIR)/build.log 2>&1 || \
	  { tail -20 $(READ_WRITE_PROBE_DIR)/build.log; exit 1; }
	if python3 tb/run_bench.py $(READ_WRITE_PROBE_DIR)/ocd_tb --logs $(READ_WRITE_PROBE_DIR)/logs --plusargs "$(READ_WRITE_PROBE_RUN)"; then \
	  echo "read-write-probe: FAIL, the run passed with the rule broken"; exit 1; \
	fi
	log=$(READ_WRITE_PROBE_DIR)/logs/$$(echo "$(READ_WRITE_PROBE_RUN)" | sed 's/^+//; s/ +/,/g').log; \
	grep -m1 "Assertion failed in .*\.$(READ_WRITE_PROBE_PIN)" $$log || \
	  { echo "read-write-probe: FAIL, the run failed without the read check"; tail -5 $$log; exit 1; }
	@echo "read-write-probe: PASS"

# ----------------------------------------------------------------------------
# Forwarding coverage over two seeds
# ----------------------------------------------------------------------------

# With reads in write cycles the coverage run of seed 5 alone no longer
# reaches two rare bins of read data at distance 2, which other seeds
# reach. The bins are judged on the sum of the runs of HAZARD_SEEDS.
hazard-coverage-seeds: $(SIM_DIR)/coverage/ocd_tb
	rm -rf $(HAZARD_SEEDS_DIR)
	for seed in $(HAZARD_SEEDS); do \
	  python3 tb/run_bench.py $< --logs $(HAZARD_SEEDS_DIR) --plusargs "+test=coverage +seed=$$seed" > /dev/null; \
	done
	python3 tb/hazard_seeds.py $(foreach seed,$(HAZARD_SEEDS),"$(HAZARD_SEEDS_DIR)/test=coverage,seed=$(seed).log")

# The locked target hazard-coverage judges seed 5 alone. Its miss is
# accepted only while signoff/pending lists it, only when the empty bins of
# its log are exactly those that the pending row names, and only when every
# other part of the log is clean.
hazard-coverage-listed: hazard-coverage-seeds
	@if $(MAKE) --no-print-directory hazard-coverage > $(SIM_DIR)/coverage/hazard_coverage.log 2>&1; then \
	  tail -8 $(SIM_DIR)/coverage/hazard_coverage.log; \
	  if grep -q "^$(HAZARD_ROW) " signoff/pending; then \
	    echo "hazard-coverage-listed: FAIL, hazard-coverage passes, so its pending row must go"; exit 1; \
	  fi; \
	else \
	  log="$(SIM_DIR)/coverage/logs/test=coverage,seed=5.log"; \
	  grep -q "^$(HAZARD_ROW) " signoff/pending || \
	    { echo "hazard-coverage-listed: FAIL, hazard-coverage fails and has no pending row"; exit 1; }; \
	  python3 tb/hazard_listed.py $$log --row $(HAZARD_ROW) || \
	    { echo "hazard-coverage-listed: FAIL, hazard-coverage failed otherwise than its pending row allows"; \
	      tail -20 $(SIM_DIR)/coverage/hazard_coverage.log; exit 1; }; \
	  python3 tb/run_bench.py $(SIM_DIR)/coverage/ocd_tb --logs $(SIM_DIR)/coverage/bench > /dev/null || true; \
	  awk '/^MODEL CASE/ { hits[$$3] += $$4 } \
	       END { for (c = 1; c <= 6; c++) { printf "model-check case %d: %d hits in the bench runs\n", c, hits[c]; \
	                                        if (c <= 5 && hits[c] == 0) failed = 1 } \
	             exit failed }' $(SIM_DIR)/coverage/bench/*.log || exit 1; \
	  echo "hazard-coverage-listed: hazard-coverage fails on seed 5 alone, listed in signoff/pending"; \
	fi

# A copy of a seed-5 log gets a third empty bin, rule 1 on a slot at
# distance 1 in lane 0, with its totals raised to match. The real log must
# pass and the copy must fail on that bin.
hazard-coverage-listed-probe: $(SIM_DIR)/coverage/ocd_tb
	rm -rf $(HAZARD_PROBE_DIR)
	python3 tb/run_bench.py $< --logs $(HAZARD_PROBE_DIR) --plusargs "+test=coverage +seed=5" > /dev/null || true
	python3 tb/hazard_listed.py "$(HAZARD_PROBE_DIR)/test=coverage,seed=5.log" --row $(HAZARD_ROW)
	python3 -c "import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  text, rows = re.subn(r'(?m)^( +1 +slot +1 +)[1-9][0-9]*', lambda match: match[1] + '0', text); \
	  text, totals = re.subn(r'(?m)^(Empty reachable bins: |.*forwarding coverage has )(\d+)', \
	                         lambda match: match[1] + str(int(match[2]) + 1), text); \
	  open(sys.argv[2], 'w').write(text); \
	  sys.exit(0 if (rows, totals) == (1, 2) else 'hazard-coverage-listed-probe: the bin or the totals were not found')" \
	  "$(HAZARD_PROBE_DIR)/test=coverage,seed=5.log" $(HAZARD_PROBE_DIR)/third_bin.log
	if python3 tb/hazard_listed.py $(HAZARD_PROBE_DIR)/third_bin.log --row $(HAZARD_ROW) > $(HAZARD_PROBE_DIR)/probe.txt; then \
	  cat $(HAZARD_PROBE_DIR)/probe.txt; echo "hazard-coverage-listed-probe: FAIL, a third empty bin was accepted"; exit 1; \
	fi
	grep "^hazard_listed: FAIL, rule 1 slot distance 1 lane 0 is empty and not listed" $(HAZARD_PROBE_DIR)/probe.txt
	@echo "hazard-coverage-listed-probe: PASS"
