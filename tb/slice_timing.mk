# ============================================================================
# slice_timing.mk
# Status reads across completion and result rate at cube changes
# ============================================================================

SLICE_TIMING_DIR     := $(SIM_DIR)/slice_timing
SLICE_TIMING_SOURCES := tb/slice_timing_tb.sv tb/engine_bench.svh
SLICE_TIMING_MODELS   = $(filter tb/models/%,$(SIM_BENCH))
SLICE_TIMING_FLAGS   := $(subst ocd_tb,slice_timing_tb,$(SIM_VERILATOR_FLAGS)) \
                        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SLICE_TIMING_BUILDS   = $(foreach slots,$(1),$(SLICE_TIMING_DIR)/lookahead_$(slots)/slice_timing_tb)

STATUS_EDGES_SLOTS   := 2 3 6
CUBE_RATE_SLOTS      := 2 3 4 5 6
CUBE_RATE_CASES      := cube_rate_1 cube_rate_2 cube_rate_3 cube_rate_queue cube_rate_single

.PHONY: timing-cases status-edges cube-rate

timing-cases:
	python3 model/make_timing_cases.py

# ----------------------------------------------------------------------------
# One build per LOOKAHEAD
# ----------------------------------------------------------------------------

# The runs are short, so the builds are not optimised.
$(SLICE_TIMING_DIR)/lookahead_%/slice_timing_tb: design.json $(SIM_BENCH) $(SIM_RTL) $(SLICE_TIMING_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(SLICE_TIMING_FLAGS) -GLOOKAHEAD=$* --Mdir $(@D) $(SIM_RTL) $(SLICE_TIMING_MODELS) \
	  tb/slice_timing_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# STATUS and counts across completion
# ----------------------------------------------------------------------------

# A one-node slice at the root, read back to back from its start to well
# after its completion. Each address is read in eight slices whose root
# node comes one edge later each time, so reads fall on every AXI edge
# around completion with the root node on either parity. A read must see
# busy or done, and none read from the edge on which busy reads low may
# differ in another field or count from the value read long after. Each
# phase runs again with a refused start written during the slice, whose
# STATUS reads must equal those of the plain run.
STATUS_TABLE := /^STATUS LOOKAHEAD/ { shown = 1; print; next } shown && /^  h/ { print; next } { shown = 0 }

status-edges: $(call SLICE_TIMING_BUILDS,$(STATUS_EDGES_SLOTS))
	python3 model/make_timing_cases.py --check > /dev/null
	status=0; \
	for slots in $(STATUS_EDGES_SLOTS); do \
	  folder=$(SLICE_TIMING_DIR)/lookahead_$$slots; \
	  rm -rf $$folder/status; \
	  python3 tb/run_bench.py $$folder/slice_timing_tb --logs $$folder/status --jobs 4 --timeout 120 \
	    $(foreach phase,0 1,--plusargs "+test=status +axiphase=$(phase)" \
	                        --plusargs "+test=status +axiphase=$(phase) +refused_start") || status=1; \
	  for phase in 0 1; do \
	    awk '$(STATUS_TABLE) /^FAIL/ { print }' $$folder/status/test=status,axiphase=$$phase.log; \
	    awk '/^Refused start/ || /^FAIL/ { print }' $$folder/status/test=status,axiphase=$$phase,refused_start.log; \
	    awk '$(STATUS_TABLE)' $$folder/status/test=status,axiphase=$$phase.log > $$folder/status/plain_$$phase.txt; \
	    awk '$(STATUS_TABLE)' $$folder/status/test=status,axiphase=$$phase,refused_start.log \
	      > $$folder/status/refused_$$phase.txt; \
	    if [ ! -s $$folder/status/plain_$$phase.txt ] || \
	       ! cmp -s $$folder/status/plain_$$phase.txt $$folder/status/refused_$$phase.txt; then \
	      echo "FAIL LOOKAHEAD $$slots axiphase $$phase: STATUS reads with a refused start differ or are missing"; \
	      diff $$folder/status/plain_$$phase.txt $$folder/status/refused_$$phase.txt; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	echo "status-edges: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status

# ----------------------------------------------------------------------------
# Result rate at cube changes
# ----------------------------------------------------------------------------

# Single-depth slices of large dense cubes, the queue case of the
# specification's loader section and two one-node cubes between dense ones,
# at full rate. The first nodes wait for the loader, so the window opens at
# the first result after the first cube has closed, 18 cycles (the latency)
# or more after the handshake of the next cube's first node. In it, two
# results one apart may be at most 18 cycles apart at LOOKAHEAD 2, and
# consecutive results at most 8 above 2. Every occupancy is compared with
# the model.
cube-rate: $(call SLICE_TIMING_BUILDS,$(CUBE_RATE_SLOTS))
	python3 model/make_timing_cases.py --check > /dev/null
	status=0; \
	for slots in $(CUBE_RATE_SLOTS); do \
	  folder=$(SLICE_TIMING_DIR)/lookahead_$$slots; \
	  rm -rf $$folder/rate; \
	  python3 tb/run_bench.py $$folder/slice_timing_tb --logs $$folder/rate --jobs $(SIM_JOBS) --timeout 120 \
	    $(foreach case,$(CUBE_RATE_CASES),--plusargs "+test=rate +cases=$(case)") > $$folder/rate.txt || status=1; \
	  grep -h "LOOKAHEAD $$slots: \|cycles apart\|^FAIL" $$folder/rate/*.log; \
	  tail -1 $$folder/rate.txt; \
	done; \
	echo "cube-rate: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status
