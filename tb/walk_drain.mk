# ============================================================================
# walk_drain.mk
# Walk during the queue drain: directed bench and mutants
# ============================================================================

WALK_DRAIN_DIR        := $(SIM_DIR)/walk_drain
WALK_DRAIN_SLOTS      := 2 3
WALK_DRAIN_CASES      := walk_drain_hold walk_drain_closed walk_drain_collect walk_drain_input
WALK_DRAIN_SOURCES    := tb/walk_drain_tb.sv tb/engine_bench.svh tb/walk_drain_check.sv
WALK_DRAIN_MODELS      = $(filter tb/models/%,$(SIM_BENCH))
WALK_DRAIN_FLAGS      := $(subst ocd_tb,walk_drain_tb,$(SIM_VERILATOR_FLAGS))

# Each case runs as fed at full rate, and again with occ_ready held low from
# the 37th occupancy for 80 cycles. The credits then stop the walker at the
# last nodes of the first cube while the window's slots empty, so it reaches
# the draining buffer as early as it can.
WALK_DRAIN_HOLD       := +occ_hold=37 +occ_hold_cycles=80
WALK_DRAIN_RUNS       := $(foreach case,$(WALK_DRAIN_CASES),--plusargs "+cases=$(case)" \
                           --plusargs "+cases=$(case) $(WALK_DRAIN_HOLD)")

.PHONY: walk-drain walk-drain-cases walk-drain-mutants walk-drain-judge-probe

# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

walk-drain-cases:
	python3 model/make_walk_drain_cases.py

# ----------------------------------------------------------------------------
# Bench at LOOKAHEAD 2 and 3
# ----------------------------------------------------------------------------

$(WALK_DRAIN_DIR)/lookahead_%/walk_drain_tb: design.json $(SIM_BENCH) $(SIM_RTL) $(WALK_DRAIN_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator $(WALK_DRAIN_FLAGS) -GLOOKAHEAD=$* --Mdir $(@D) $(SIM_RTL) $(WALK_DRAIN_MODELS) \
	  tb/walk_drain_tb.sv tb/walk_drain_check.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Every occupancy must match the model and the checker must pass in every
# run. Rule 1 must hold the walker back at LOOKAHEAD 3. The other rules, and
# rule 1 at 2, are listed as unreachable in tb/walk_drain.py, and a hit on
# one of them fails the target, so that the listing is revisited.
walk-drain: $(foreach slots,$(WALK_DRAIN_SLOTS),$(WALK_DRAIN_DIR)/lookahead_$(slots)/walk_drain_tb)
	python3 model/make_walk_drain_cases.py --check
	for slots in $(WALK_DRAIN_SLOTS); do \
	  folder=$(WALK_DRAIN_DIR)/lookahead_$$slots; \
	  rm -rf $$folder/logs; \
	  python3 tb/walk_drain.py run $$folder/walk_drain_tb --logs $$folder/logs --result $$folder/result.json \
	    $(WALK_DRAIN_RUNS) || exit 1; \
	done
	python3 tb/walk_drain.py judge --slots $(WALK_DRAIN_SLOTS) \
	  --results $(foreach slots,$(WALK_DRAIN_SLOTS),$(WALK_DRAIN_DIR)/lookahead_$(slots)/result.json)

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant is a sed of rtl/neighbor_atlas.sv in its own copy, which must
# change exactly one line and leave its mark. The copy named none is the
# unmutated one.
WALK_DRAIN_MUTANT_DIR := $(SIM_DIR)/walk_drain_mutants
WALK_DRAIN_MUTANTS    := none rule1_off rule2_off rule3_off rule4_off limit_below old_rule
WALK_DRAIN_EQUIVALENT := rule2_off rule3_off rule4_off

WALK_DRAIN_SED_none  := ""
WALK_DRAIN_MARK_none := assign walk_behind
WALK_DRAIN_LINES_none := 0

# Rule 1 left out
WALK_DRAIN_SED_rule1_off   := "s/~\(walk_behind & \(queue_entry/~(1'b0 \& (queue_entry/"
WALK_DRAIN_MARK_rule1_off  := ~(1'b0 & (queue_entry[0][41:32] <= candidate_limit[14:5]))
WALK_DRAIN_LINES_rule1_off := 1

# Rule 2 left out: the walker moves to the collect register
WALK_DRAIN_SED_rule2_off   := "s/collect_in_walk & ~walk_behind & /collect_in_walk \& ~1'b0 \& /"
WALK_DRAIN_MARK_rule2_off  := collect_in_walk & ~1'b0 &
WALK_DRAIN_LINES_rule2_off := 1

# Rule 3 left out: the walker takes its next node from the input register
WALK_DRAIN_SED_rule3_off   := "s/load_same & ~load_pending & ~walk_behind & /load_same \& ~load_pending \& ~1'b0 \& /"
WALK_DRAIN_MARK_rule3_off  := load_same & ~load_pending & ~1'b0 &
WALK_DRAIN_LINES_rule3_off := 1

# Rule 4 left out: the walk ends on the last written node
WALK_DRAIN_SED_rule4_off   := "s/~load_walk & ~walk_behind &/~load_walk \& ~1'b0 \&/"
WALK_DRAIN_MARK_rule4_off  := ~load_walk & ~1'b0 &
WALK_DRAIN_LINES_rule4_off := 1

# Rule 1 compares the queue's head below the limit word, not at or below it
WALK_DRAIN_SED_limit_below   := "s/queue_entry\[0\]\[41:32\] <= candidate_limit\[14:5\]/queue_entry[0][41:32] < candidate_limit[14:5]/"
WALK_DRAIN_MARK_limit_below  := queue_entry[0][41:32] < candidate_limit[14:5]
WALK_DRAIN_LINES_limit_below := 1

# The walker waits in its idle state until the queue has drained
WALK_DRAIN_SED_old_rule   := "s/if \(walk_unwalked\) begin/if (walk_unwalked \& ~(queue_draining \& (load_buffer == walk_buffer))) begin/"
WALK_DRAIN_MARK_old_rule  := if (walk_unwalked & ~(queue_draining & (load_buffer == walk_buffer))) begin
WALK_DRAIN_LINES_old_rule := 1

walk_drain_mutant = $(basename $*)
walk_drain_slots  = $(subst .,,$(suffix $*))

# The copies are compiled without optimisation and on one thread each,
# since four builds share the machine and the runs are short.
WALK_DRAIN_MUTANT_FLAGS := $(subst --build-jobs $(SIM_JOBS),--build-jobs 1,$(WALK_DRAIN_FLAGS)) \
                           -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(WALK_DRAIN_MUTANT_DIR)/%/rtl.done: design.json $(SIM_RTL) tb/walk_drain.mk
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(SIM_RTL) $(@D)/rtl/
	sed -i -E $(WALK_DRAIN_SED_$(walk_drain_mutant)) $(@D)/rtl/neighbor_atlas.sv
	changed=$$(diff rtl/neighbor_atlas.sv $(@D)/rtl/neighbor_atlas.sv | grep -c '^>'); \
	if [ "$$changed" != $(WALK_DRAIN_LINES_$(walk_drain_mutant)) ] || \
	   ! grep -qF "$(WALK_DRAIN_MARK_$(walk_drain_mutant))" $(@D)/rtl/neighbor_atlas.sv; then \
	  echo "walk-drain-mutants: $(walk_drain_mutant) changed $$changed lines of $(WALK_DRAIN_LINES_$(walk_drain_mutant))," \
	       "or its mark was not found"; \
	  exit 1; \
	fi
	touch $@

$(WALK_DRAIN_MUTANT_DIR)/%/result.json: $(WALK_DRAIN_MUTANT_DIR)/%/rtl.done $(SIM_BENCH) $(WALK_DRAIN_SOURCES) tb/walk_drain.py \
                                        $(addprefix tests/cases/,$(addsuffix .mem,$(WALK_DRAIN_CASES)))
	rm -rf $(@D)/obj $(@D)/logs
	verilator $(WALK_DRAIN_MUTANT_FLAGS) -GLOOKAHEAD=$(walk_drain_slots) --Mdir $(@D)/obj \
	  $(addprefix $(@D)/rtl/,$(notdir $(SIM_RTL))) $(WALK_DRAIN_MODELS) tb/walk_drain_tb.sv tb/walk_drain_check.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	python3 tb/walk_drain.py run $(@D)/obj/walk_drain_tb --logs $(@D)/logs --result $@.partial $(WALK_DRAIN_RUNS)
	mv $@.partial $@

.PRECIOUS: $(WALK_DRAIN_MUTANT_DIR)/%/rtl.done

# The old rule is also run through the nine-cycle check of the throughput
# sweep, on the workload at LOOKAHEAD 2 alone.
$(WALK_DRAIN_MUTANT_DIR)/old_rule.sweep/verdict.txt: design.json $(SIM_BENCH) $(SIM_RTL) tb/idle_cycle_causes.sv \
                                                      tb/walk_drain_check.sv tb/lookahead_sweep.py tb/walk_drain.mk
	rm -rf $(@D)
	mkdir -p $(@D)/sweep_2/rtl
	cp $(SIM_RTL) $(@D)/sweep_2/rtl/
	sed -i -E $(WALK_DRAIN_SED_old_rule) $(@D)/sweep_2/rtl/neighbor_atlas.sv
	grep -qF "$(WALK_DRAIN_MARK_old_rule)" $(@D)/sweep_2/rtl/neighbor_atlas.sv || \
	  { echo "walk-drain-mutants: the old rule's mark was not found"; exit 1; }
	sed -i -E 's/(parameter[[:space:]]+(int[[:space:]]+)?LOOKAHEAD[[:space:]]*=[[:space:]]*)[0-9]+/\12/' $(@D)/sweep_2/rtl/*.sv
	grep -q "LOOKAHEAD *= *2$$" $(@D)/sweep_2/rtl/ocd_engine.sv || { echo "walk-drain-mutants: LOOKAHEAD not set"; exit 1; }
	verilator $(subst --build-jobs $(SIM_JOBS),--build-jobs 1,$(SIM_VERILATOR_FLAGS)) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(@D)/sweep_2 \
	  $(addprefix $(@D)/sweep_2/rtl/,$(notdir $(SIM_RTL))) $(SIM_BENCH) tb/idle_cycle_causes.sv tb/walk_drain_check.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	if python3 tb/lookahead_sweep.py sweep --root $(@D) --slots 2 --bench-slots --jobs 1 > $(@D)/sweep.txt; then \
	  echo PASS; \
	elif grep -q "^FAIL nine_cycles" $(@D)/sweep.txt; then \
	  echo FAIL; \
	else \
	  echo ERROR; \
	fi > $@.partial
	grep "FIGURE\|nine_cycles\|^ *2 " $(@D)/sweep.txt || true
	mv $@.partial $@

WALK_DRAIN_MUTANT_RESULTS := $(foreach mutant,$(WALK_DRAIN_MUTANTS), \
                               $(foreach slots,$(WALK_DRAIN_SLOTS),$(WALK_DRAIN_MUTANT_DIR)/$(mutant).$(slots)/result.json)) \
                             $(WALK_DRAIN_MUTANT_DIR)/old_rule.sweep/verdict.txt

# A sed, build or run error leaves its build without results, which the
# table counts as a failure.
walk-drain-mutants:
	python3 model/make_walk_drain_cases.py --check
	-$(MAKE) --no-print-directory -k -j4 $(WALK_DRAIN_MUTANT_RESULTS)
	python3 tb/walk_drain.py table --root $(WALK_DRAIN_MUTANT_DIR) --slots $(WALK_DRAIN_SLOTS) \
	  --mutants $(WALK_DRAIN_MUTANTS) --equivalent $(WALK_DRAIN_EQUIVALENT) --old-rule old_rule

# ----------------------------------------------------------------------------
# Judge on a bad input
# ----------------------------------------------------------------------------

# The results of LOOKAHEAD 3 with one hit of rule 2 written in, which the
# judge must reject as a hit on a rule listed as unreachable.
walk-drain-judge-probe: walk-drain
	python3 -c "import json, sys; results = json.load(open(sys.argv[1])); \
	  results[0]['rules']['2'] = 1; json.dump(results, open(sys.argv[2], 'w'))" \
	  $(WALK_DRAIN_DIR)/lookahead_3/result.json $(WALK_DRAIN_DIR)/probe.json
	if python3 tb/walk_drain.py judge --slots 3 --results $(WALK_DRAIN_DIR)/probe.json \
	     > $(WALK_DRAIN_DIR)/probe.txt; then \
	  echo "walk-drain-judge-probe: FAIL, the judge passed a hit on rule 2"; exit 1; \
	fi
	grep "^FAIL LOOKAHEAD 3: rule 2 is listed as unreachable" $(WALK_DRAIN_DIR)/probe.txt
	@echo "walk-drain-judge-probe: PASS"
