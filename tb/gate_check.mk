# ============================================================================
# gate_check.mk
# Macro clock gate check seen to fail
# ============================================================================

GATE_PROBE_DIR  := $(SIM_DIR)/gate_check_probe
GATE_PROBE_RUN  := +test=axil
GATE_PROBE_PIN  := u_prob_state_ram.u_read_gate_check.access_meets_open_gate

.PHONY: gate-check-probe

# ----------------------------------------------------------------------------
# Probe on a broken gate enable
# ----------------------------------------------------------------------------

# A copy of the RTL loses the table_busy term of prob_read_gate, so the
# probability reads of AXI table accesses meet a closed gate. The target
# passes only if the table run then stops on the gate check of that pin.
# The copy is compiled without optimisation, because its one short run
# takes far less time than the compile.
gate-check-probe:
	rm -rf $(GATE_PROBE_DIR)
	mkdir -p $(GATE_PROBE_DIR)/rtl
	cp $(SIM_RTL) $(GATE_PROBE_DIR)/rtl/
	sed -i -E 's/^([[:space:]]*assign prob_read_gate[[:space:]]*=[[:space:]]*prob_pending)[[:space:]]*\|[[:space:]]*table_busy;/\1;/' \
	  $(GATE_PROBE_DIR)/rtl/lookahead_window.sv
	grep -Eq "assign prob_read_gate *= *prob_pending;" $(GATE_PROBE_DIR)/rtl/lookahead_window.sv || \
	  { echo "gate-check-probe: the table_busy term of prob_read_gate was not found"; exit 1; }
	verilator $(SIM_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(GATE_PROBE_DIR) \
	  $(addprefix $(GATE_PROBE_DIR)/rtl/,$(notdir $(SIM_RTL))) $(SIM_BENCH) > $(GATE_PROBE_DIR)/build.log 2>&1 || \
	  { tail -20 $(GATE_PROBE_DIR)/build.log; exit 1; }
	if python3 tb/run_bench.py $(GATE_PROBE_DIR)/ocd_tb --logs $(GATE_PROBE_DIR)/logs --plusargs "$(GATE_PROBE_RUN)"; then \
	  echo "gate-check-probe: FAIL, the run passed with a gate enable broken"; exit 1; \
	fi
	log=$(GATE_PROBE_DIR)/logs/$$(echo "$(GATE_PROBE_RUN)" | sed 's/^+//; s/ +/,/g').log; \
	grep -m1 "Assertion failed in .*\.$(GATE_PROBE_PIN)" $$log || \
	  { echo "gate-check-probe: FAIL, the run failed without the gate check"; tail -5 $$log; exit 1; }
	@echo "gate-check-probe: PASS"
