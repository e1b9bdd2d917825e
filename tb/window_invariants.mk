# ============================================================================
# window_invariants.mk
# Window invariants in every bench run, and their probe
# ============================================================================

WINDOW_INVARIANTS_DIR  := $(SIM_DIR)/window_invariants
WINDOW_INVARIANTS_RUNS  = $(shell python3 -c 'import json, sys; sys.path.insert(0, "tb"); from run_bench import run_name; \
                            print(" ".join(run_name(plusargs) for plusargs in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: window-invariants window-invariants-probe

# ----------------------------------------------------------------------------
# Bench runs of design.json
# ----------------------------------------------------------------------------

$(WINDOW_INVARIANTS_DIR)/ocd_tb: design.json $(SIM_BENCH) $(SIM_RTL) tb/window_invariants.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(SIM_VERILATOR_FLAGS) --Mdir $(@D) $(SIM_RTL) $(SIM_BENCH) tb/window_invariants.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The bench judges each run, and each log is read again here, so that a
# missing log or an empty run list fails as well.
window-invariants: $(WINDOW_INVARIANTS_DIR)/ocd_tb
	rm -rf $(WINDOW_INVARIANTS_DIR)/logs
	status=0; \
	python3 tb/run_bench.py $< --logs $(WINDOW_INVARIANTS_DIR)/logs --jobs $(SIM_JOBS) || status=1; \
	runs=0; \
	for name in $(WINDOW_INVARIANTS_RUNS); do \
	  runs=$$((runs + 1)); \
	  log=$(WINDOW_INVARIANTS_DIR)/logs/$$name.log; \
	  if [ ! -f $$log ]; then \
	    echo "window-invariants: FAIL $$name, no log"; status=1; \
	  elif grep -q "Assertion failed" $$log || [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ]; then \
	    grep -m1 "Assertion failed\|^FAIL" $$log; \
	    echo "window-invariants: FAIL $$name"; status=1; \
	  fi; \
	done; \
	if [ $$runs = 0 ]; then echo "window-invariants: FAIL, design.json lists no bench runs"; status=1; fi; \
	echo "window-invariants: $$( [ $$status = 0 ] && echo PASS || echo FAIL ), $$runs bench runs"; \
	exit $$status

# ----------------------------------------------------------------------------
# Probe
# ----------------------------------------------------------------------------

# A copy of the RTL in which lane 6 stages its word only in the cycle that
# selects its probability. The bench alone passes this copy, because the
# word is then taken from the slot copy, which every write has already
# patched. The workload must stop first on the check of lane 6.
WINDOW_INVARIANTS_PROBE_DIR   := $(SIM_DIR)/window_invariants_probe
WINDOW_INVARIANTS_PROBE_EDIT  := 's/(assign stage_take +=) \(writing \| ~staged_full\) & source_ready;/$$1 (writing | ~staged_full) & source_ready & ((i != 6) | (next_lane == 3\x27d6));/'
WINDOW_INVARIANTS_PROBE_MARK  := source_ready & ((i != 6) | (next_lane == 3'd6));
WINDOW_INVARIANTS_PROBE_LINES := 1
WINDOW_INVARIANTS_PROBE_RUN   := +test=workload
WINDOW_INVARIANTS_PROBE_CHECK := window_invariants_probe.lane_checks[6].no_stage_in_select_cycle

window-invariants-probe:
	rm -rf $(WINDOW_INVARIANTS_PROBE_DIR)
	mkdir -p $(WINDOW_INVARIANTS_PROBE_DIR)/rtl
	cp $(SIM_RTL) $(WINDOW_INVARIANTS_PROBE_DIR)/rtl/
	perl -0777 -pi -e $(WINDOW_INVARIANTS_PROBE_EDIT) $(WINDOW_INVARIANTS_PROBE_DIR)/rtl/lookahead_window.sv
	changed=$$(diff rtl/lookahead_window.sv $(WINDOW_INVARIANTS_PROBE_DIR)/rtl/lookahead_window.sv | grep -c '^>'); \
	if [ "$$changed" != $(WINDOW_INVARIANTS_PROBE_LINES) ] || \
	   ! grep -qF "$(WINDOW_INVARIANTS_PROBE_MARK)" $(WINDOW_INVARIANTS_PROBE_DIR)/rtl/lookahead_window.sv; then \
	  echo "window-invariants-probe: FAIL, the edit changed $$changed lines of $(WINDOW_INVARIANTS_PROBE_LINES)," \
	       "or its mark was not found"; \
	  exit 1; \
	fi
	verilator $(SIM_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --Mdir $(WINDOW_INVARIANTS_PROBE_DIR) $(addprefix $(WINDOW_INVARIANTS_PROBE_DIR)/rtl/,$(notdir $(SIM_RTL))) \
	  $(SIM_BENCH) tb/window_invariants.sv > $(WINDOW_INVARIANTS_PROBE_DIR)/build.log 2>&1 || \
	  { tail -20 $(WINDOW_INVARIANTS_PROBE_DIR)/build.log; exit 1; }
	if python3 tb/run_bench.py $(WINDOW_INVARIANTS_PROBE_DIR)/ocd_tb --logs $(WINDOW_INVARIANTS_PROBE_DIR)/logs \
	     --plusargs "$(WINDOW_INVARIANTS_PROBE_RUN)"; then \
	  echo "window-invariants-probe: FAIL, the run passed with lane 6 staging in its select cycle"; exit 1; \
	fi
	log=$(WINDOW_INVARIANTS_PROBE_DIR)/logs/$$(echo "$(WINDOW_INVARIANTS_PROBE_RUN)" | sed 's/^+//; s/ +/,/g').log; \
	first=$$(grep -m1 -E "Assertion failed in|^FAIL cycle|^time-out after" $$log); \
	echo "$$first"; \
	case "$$first" in \
	  *"Assertion failed in "*".$(WINDOW_INVARIANTS_PROBE_CHECK):"*) ;; \
	  *) echo "window-invariants-probe: FAIL, the run did not fail first on $(WINDOW_INVARIANTS_PROBE_CHECK)"; \
	     tail -5 $$log; exit 1 ;; \
	esac
	@echo "window-invariants-probe: PASS"
