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

.PHONY: timing-cases status-edges cube-rate slice-timing-mutants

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

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant is a perl substitution of one RTL file in its own copy, which
# must change the given number of lines and leave its mark. The copy named
# none is the unmutated one. Each copy runs the status test in both phases
# and the rate cases at LOOKAHEAD 2, and tb/slice_timing_mutants.py names
# the runs that must fail and the message of their failures.
SLICE_TIMING_MUTANT_DIR := $(SIM_DIR)/slice_timing_mutants
SLICE_TIMING_MUTANTS    := none status_late count_late walk_scan
SLICE_TIMING_MUTANT_RUNS := $(foreach phase,0 1,--plusargs "+test=status +axiphase=$(phase)") \
                            $(foreach case,$(CUBE_RATE_CASES),--plusargs "+test=rate +cases=$(case)")

SLICE_TIMING_FILE_none  := neighbor_atlas.sv
SLICE_TIMING_EDIT_none  := ''
SLICE_TIMING_MARK_none  := if (|summary_groups[walk_buffer]) begin
SLICE_TIMING_LINES_none := 0

# STATUS done read through a register set by slice_done
SLICE_TIMING_FILE_status_late  := axil_regs.sv
SLICE_TIMING_EDIT_status_late  := 's/(  logic \[31:0\] activity_count \[4\];\n)/$$1  logic        slice_finished;\n\n  always_ff \@(posedge clk) begin\n    if (core_reset | slice_start) begin\n      slice_finished <= 1\x27b0;\n    end else if (slice_done) begin\n      slice_finished <= 1\x27b1;\n    end\n  end\n/; s/table_init_busy, slice_done, slice_active\}/table_init_busy, slice_finished, slice_active}/'
SLICE_TIMING_MARK_status_late  := table_init_busy, slice_finished, slice_active}
SLICE_TIMING_LINES_status_late := 10

# CYCLE_COUNT counts a copy of slice_active one cycle late
SLICE_TIMING_FILE_count_late  := axil_regs.sv
SLICE_TIMING_EDIT_count_late  := 's/(  logic \[31:0\] activity_count \[4\];\n)/$$1  logic        active_late;\n\n  always_ff \@(posedge clk) active_late <= ~core_reset & slice_active;\n/; s/slice_active & ~bin_active, slice_active, done_valid\}/slice_active & ~bin_active, active_late, done_valid}/'
SLICE_TIMING_MARK_count_late  := slice_active & ~bin_active, active_late, done_valid}
SLICE_TIMING_LINES_count_late := 4

# The walker leaves WALK_IDLE through WALK_SCAN whatever the buffer holds
SLICE_TIMING_FILE_walk_scan  := neighbor_atlas.sv
SLICE_TIMING_EDIT_walk_scan  := 's/if \(\|summary_groups\[walk_buffer\]\) begin/if (1\x27b0 & |summary_groups[walk_buffer]) begin/'
SLICE_TIMING_MARK_walk_scan  := if (1'b0 & |summary_groups[walk_buffer]) begin
SLICE_TIMING_LINES_walk_scan := 1

SLICE_TIMING_MUTANT_FLAGS := $(subst --build-jobs $(SIM_JOBS),--build-jobs 1,$(SLICE_TIMING_FLAGS))

$(SLICE_TIMING_MUTANT_DIR)/%/rtl.done: design.json $(SIM_RTL) tb/slice_timing.mk
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(SIM_RTL) $(@D)/rtl/
	perl -0777 -pi -e $(SLICE_TIMING_EDIT_$*) $(@D)/rtl/$(SLICE_TIMING_FILE_$*)
	changed=$$(diff rtl/$(SLICE_TIMING_FILE_$*) $(@D)/rtl/$(SLICE_TIMING_FILE_$*) | grep -c '^>'); \
	if [ "$$changed" != $(SLICE_TIMING_LINES_$*) ] || \
	   ! grep -qF "$(SLICE_TIMING_MARK_$*)" $(@D)/rtl/$(SLICE_TIMING_FILE_$*); then \
	  echo "slice-timing-mutants: $* changed $$changed lines of $(SLICE_TIMING_LINES_$*), or its mark was not found"; \
	  exit 1; \
	fi
	touch $@

$(SLICE_TIMING_MUTANT_DIR)/%/result.json: $(SLICE_TIMING_MUTANT_DIR)/%/rtl.done $(SIM_BENCH) $(SLICE_TIMING_SOURCES) \
                                          tb/slice_timing_mutants.py $(addprefix tests/cases/,$(addsuffix .mem,status_root $(CUBE_RATE_CASES)))
	rm -rf $(@D)/obj $(@D)/logs
	verilator $(SLICE_TIMING_MUTANT_FLAGS) -GLOOKAHEAD=2 --Mdir $(@D)/obj \
	  $(addprefix $(@D)/rtl/,$(notdir $(SIM_RTL))) $(SLICE_TIMING_MODELS) tb/slice_timing_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	python3 tb/slice_timing_mutants.py run $(@D)/obj/slice_timing_tb --logs $(@D)/logs --result $@.partial \
	  $(SLICE_TIMING_MUTANT_RUNS)
	mv $@.partial $@

.PRECIOUS: $(SLICE_TIMING_MUTANT_DIR)/%/rtl.done

# An edit, build or run error leaves its copy without results, which the
# table counts as a failure.
slice-timing-mutants:
	python3 model/make_timing_cases.py --check > /dev/null
	-$(MAKE) --no-print-directory -k -j4 $(foreach mutant,$(SLICE_TIMING_MUTANTS),$(SLICE_TIMING_MUTANT_DIR)/$(mutant)/result.json)
	python3 tb/slice_timing_mutants.py table --root $(SLICE_TIMING_MUTANT_DIR) --mutants $(SLICE_TIMING_MUTANTS)
