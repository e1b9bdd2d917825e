# ============================================================================
# lookahead.mk
# Throughput and bench runs at LOOKAHEAD 2 to 6
# ============================================================================

LOOKAHEAD_SLOTS       := 2 3 4 5 6
LOOKAHEAD_BENCH_SLOTS := 2 3
LOOKAHEAD_ALL_SLOTS   := 4 5 6
LOOKAHEAD_BUILDS       = $(foreach slots,$(1),$(SIM_DIR)/sweep_$(slots)/ocd_tb)

.PHONY: lookahead-sweep lookahead-bench-all

# ----------------------------------------------------------------------------
# One build per LOOKAHEAD
# ----------------------------------------------------------------------------

# The bench may not override the parameter, so each build takes a copy of
# the RTL with another default, as sim-lookahead does. The idle cycle probe
# and the walk drain check are compiled into these builds only. They are
# compiled without optimisation, because their runs take far less time than
# the compile.
$(SIM_DIR)/sweep_%/ocd_tb: design.json $(SIM_BENCH) $(SIM_RTL) tb/idle_cycle_causes.sv tb/walk_drain_check.sv
	rm -rf $(SIM_DIR)/sweep_$*
	mkdir -p $(SIM_DIR)/sweep_$*/rtl
	cp $(SIM_RTL) $(SIM_DIR)/sweep_$*/rtl/
	sed -i -E 's/(parameter[[:space:]]+(int[[:space:]]+)?LOOKAHEAD[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' \
	  $(SIM_DIR)/sweep_$*/rtl/*.sv
	grep -q "LOOKAHEAD *= *$*$$" $(SIM_DIR)/sweep_$*/rtl/ocd_engine.sv || \
	  { echo "lookahead: LOOKAHEAD not set to $* in ocd_engine.sv"; exit 1; }
	verilator $(SIM_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(SIM_DIR)/sweep_$* \
	  $(addprefix $(SIM_DIR)/sweep_$*/rtl/,$(notdir $(SIM_RTL))) $(SIM_BENCH) tb/idle_cycle_causes.sv tb/walk_drain_check.sv \
	  > $(SIM_DIR)/sweep_$*/build.log 2>&1 || { tail -20 $(SIM_DIR)/sweep_$*/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Throughput sweep
# ----------------------------------------------------------------------------

# The workload at every LOOKAHEAD, and every bench run at 2 and 3. At 2 a
# node may take nine cycles, and only the workload's own idle input may add
# to that. Above 2 it takes eight. The latency is 18 cycles throughout.
lookahead-sweep: $(call LOOKAHEAD_BUILDS,$(LOOKAHEAD_SLOTS))
	python3 tb/lookahead_sweep.py sweep --root $(SIM_DIR) --slots $(LOOKAHEAD_SLOTS) \
	  --bench-slots $(LOOKAHEAD_BENCH_SLOTS) --jobs $(SIM_JOBS)

# ----------------------------------------------------------------------------
# Every bench run at the larger sizes
# ----------------------------------------------------------------------------

# Outside make test. The bench checks the output queue against four entries,
# while the queue holds LOOKAHEAD entries above 4, so its small_large run
# fails at 5 and 6 on those checks alone.
lookahead-bench-all: $(call LOOKAHEAD_BUILDS,$(LOOKAHEAD_ALL_SLOTS))
	python3 tb/lookahead_sweep.py bench --root $(SIM_DIR) --slots $(LOOKAHEAD_ALL_SLOTS) --jobs $(SIM_JOBS)
