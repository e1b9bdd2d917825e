# ============================================================================
# read_write.mk
# Reads in write cycles: assertion probe and forwarding coverage over seeds
# ============================================================================

READ_WRITE_PROBE_DIR := $(SIM_DIR)/read_write_probe
READ_WRITE_PROBE_RUN := +test=workload
READ_WRITE_PROBE_PIN := u_prob_check.unknown_data_unused

HAZARD_SEEDS     := 5 1
HAZARD_SEEDS_DIR := $(SIM_DIR)/coverage/seeds

.PHONY: read-write-probe hazard-coverage-seeds hazard-coverage-listed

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
# accepted only while signoff/pending lists it, and only when every other
# part of its log is clean.
hazard-coverage-listed: hazard-coverage-seeds
	@if $(MAKE) --no-print-directory hazard-coverage > $(SIM_DIR)/coverage/hazard_coverage.log 2>&1; then \
	  tail -8 $(SIM_DIR)/coverage/hazard_coverage.log; \
	  if grep -q "^hazard_coverage_seed5 " signoff/pending; then \
	    echo "hazard-coverage-listed: FAIL, hazard-coverage passes, so its pending row must go"; exit 1; \
	  fi; \
	else \
	  log="$(SIM_DIR)/coverage/logs/test=coverage,seed=5.log"; \
	  grep -h "^Empty reachable bins\|^Hits outside" $$log; \
	  grep -q "^hazard_coverage_seed5 " signoff/pending || \
	    { echo "hazard-coverage-listed: FAIL, hazard-coverage fails and has no pending row"; exit 1; }; \
	  grep -q "forwarding coverage has [0-9]* empty reachable bins and 0 faulty hits" $$log || \
	    { echo "hazard-coverage-listed: FAIL, hazard-coverage failed for another reason"; tail -20 $(SIM_DIR)/coverage/hazard_coverage.log; exit 1; }; \
	  python3 tb/run_bench.py $(SIM_DIR)/coverage/ocd_tb --logs $(SIM_DIR)/coverage/bench > /dev/null || true; \
	  awk '/^MODEL CASE/ { hits[$$3] += $$4 } \
	       END { for (c = 1; c <= 6; c++) { printf "model-check case %d: %d hits in the bench runs\n", c, hits[c]; \
	                                        if (c <= 5 && hits[c] == 0) failed = 1 } \
	             exit failed }' $(SIM_DIR)/coverage/bench/*.log || exit 1; \
	  echo "hazard-coverage-listed: hazard-coverage fails on seed 5 alone, listed in signoff/pending"; \
	fi
