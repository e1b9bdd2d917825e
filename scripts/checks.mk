# ============================================================================
# checks.mk
# Project checks of targets that sign-off does not measure
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECK_RESULTS    ?= $(FLOW_RESULTS)
CHECK_ODB        ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF       ?= $(CHECK_RESULTS)/6_final.spef
CHECK_FLOORPLAN  ?= $(CHECK_RESULTS)/2_floorplan.odb
CHECK_DIR        ?= build/sta/checks

# Run and commit that the arrival table names
CHECK_RUN        ?= $(FLOW_VARIANT)
CHECK_COMMIT     ?= $(shell git describe --always --dirty --abbrev=7)

# Eight single-port macros with clk, sixteen register files with rclk and wclk
CHECK_MACROS      = fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
MACRO_CLOCK_PINS ?= 40
MODE_SDC_func     = constraints/ocd_engine.func.sdc
MODE_SDC_shift    = constraints/ocd_engine.shift.sdc

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

INSERTION_LIMIT_PS  = 350
SKEW_LIMIT_PS       = 80
HOLD_LIMIT_PCT      = 10
SLVT_LIMIT_PCT      = 25
UTILIZATION_PCT     = 53
UTILIZATION_TOL_PCT = 1

# Output driver to pin (um). The hand-off models leave out the wire behind
# the driver, which read back about 2.3 ps late for each kohm under the
# top's 5 fF (occ_valid, 457 ohm, +1.09 ps at SS in run signoff_5), so the
# read-back's 1 ps allows about 430 ohm. 5 um of M2, the most resistive
# routing layer at 46 ohm/um, is 230 ohm, about half of that.
PORT_DRIVER_LIMIT_UM = 5

OPENROAD_CHECK = openroad -no_init -no_splash -threads 4 -exit
CLOCK_CHECKS   = python3 scripts/clock_checks.py

.PHONY: checks check-clock-insertion check-clock-skew clock-arrival-table \
	check-clock-slew check-hold-buffers check-slvt check-utilization macro-slacks \
	check-port-drivers gate-slacks

checks: check-clock-insertion check-clock-skew clock-arrival-table \
	check-clock-slew check-hold-buffers check-slvt check-utilization scan-crossing-hold \
	check-port-drivers

# ----------------------------------------------------------------------------
# Clock timing, one run for each mode and corner
# ----------------------------------------------------------------------------

# A CTS database without routing gets parasitics estimated from placement:
# make checks CHECK_ODB=.../4_cts.odb CHECK_SPEF=
CLOCK_RUN_DIR = $(CHECK_DIR)/clock/$(basename $(notdir $(CHECK_ODB)))

$(CLOCK_RUN_DIR)/%.tsv: $(CHECK_ODB) $(CHECK_SPEF) $(MODE_SDC_func) $(MODE_SDC_shift) \
		scripts/timing_setup.tcl scripts/clock_sinks.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF='$(CHECK_SPEF)' \
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	CHECK_SDC='$(MODE_SDC_$(word 1,$(subst _, ,$*)))' CHECK_MACROS='$(CHECK_MACROS)' \
	CHECK_CLOCK_PORT=clk CHECK_OUT=$@.partial \
	$(OPENROAD_CHECK) scripts/clock_sinks.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

check-clock-insertion: $(CLOCK_RUN_DIR)/func_SS.tsv $(CLOCK_RUN_DIR)/func_FF.tsv
	$(CLOCK_CHECKS) insertion --limit $(INSERTION_LIMIT_PS) \
		--report $(CHECK_DIR)/clock_insertion.rpt $^

check-clock-skew: $(CLOCK_RUN_DIR)/func_SS.tsv $(CLOCK_RUN_DIR)/func_FF.tsv
	$(CLOCK_CHECKS) skew --limit $(SKEW_LIMIT_PS) \
		--report $(CHECK_DIR)/clock_skew.rpt $^

clock-arrival-table: $(CLOCK_RUN_DIR)/func_SS.tsv $(CLOCK_RUN_DIR)/func_FF.tsv
	@test -n "$(CHECK_COMMIT)" || { echo "FAIL arrival: no commit to name" >&2; exit 1; }
	$(CLOCK_CHECKS) arrival --macro-pins $(MACRO_CLOCK_PINS) --database $(CHECK_ODB) \
		--run $(CHECK_RUN) --commit $(CHECK_COMMIT) \
		--csv $(CHECK_DIR)/clock_arrival.csv --rst $(CHECK_DIR)/clock_arrival.rst $^

check-clock-slew: $(foreach mode,func shift,$(foreach corner,SS TT FF,$(CLOCK_RUN_DIR)/$(mode)_$(corner).tsv))
	$(CLOCK_CHECKS) slew --report $(CHECK_DIR)/clock_slew.rpt $^

# Macro clock arrivals against the macros' path slacks, setup at SS and hold
# at FF in mode func. A report for the implementation document, no limit.
macro-slacks: $(CHECK_DIR)/macro_slacks_SS.tsv $(CHECK_DIR)/macro_slacks_FF.tsv

$(CHECK_DIR)/macro_slacks_%.tsv: $(CHECK_ODB) $(CHECK_SPEF) $(MODE_SDC_func) \
		scripts/timing_setup.tcl scripts/macro_slacks.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF='$(CHECK_SPEF)' CHECK_CORNER=$* CHECK_SDC='$(MODE_SDC_func)' \
	CHECK_MACROS='$(CHECK_MACROS)' CHECK_OUT=$@.partial \
	$(OPENROAD_CHECK) scripts/macro_slacks.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.partial $@

# Setup and hold of every clock gate's enable, with its clock and gated pin
# arrivals, at SS and FF in mode func. A report, for the run records: the 40
# macro gates and the divider.
CLOCK_GATES ?= 41

gate-slacks: $(CHECK_DIR)/gate_slacks_SS.tsv $(CHECK_DIR)/gate_slacks_FF.tsv

$(CHECK_DIR)/gate_slacks_%.tsv: $(CHECK_ODB) $(CHECK_SPEF) $(MODE_SDC_func) \
		scripts/timing_setup.tcl scripts/gate_slacks.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF='$(CHECK_SPEF)' CHECK_CORNER=$* CHECK_SDC='$(MODE_SDC_func)' \
	CHECK_MACROS='$(CHECK_MACROS)' CHECK_GATES=$(CLOCK_GATES) CHECK_OUT=$@.partial \
	$(OPENROAD_CHECK) scripts/gate_slacks.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.partial $@

# Output arrivals and budget slacks at SS and FF in mode func, for the
# hand-off notes. A report, no limit.
port-timing: $(CHECK_DIR)/port_timing_SS.tsv $(CHECK_DIR)/port_timing_FF.tsv

$(CHECK_DIR)/port_timing_%.tsv: $(CHECK_ODB) $(CHECK_SPEF) $(MODE_SDC_func) \
		scripts/timing_setup.tcl scripts/port_timing.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF='$(CHECK_SPEF)' CHECK_CORNER=$* CHECK_SDC='$(MODE_SDC_func)' \
	CHECK_MACROS='$(CHECK_MACROS)' CHECK_OUT=$@.partial \
	$(OPENROAD_CHECK) scripts/port_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.partial $@

.PHONY: port-timing

# Shift hold at FF where a chain crosses from the core tree into the AXI
# branch. Under SCAN_CROSSING_LIMIT_PS a lockup latch is needed there.
SCAN_CROSSING_LIMIT_PS ?= 10
SCAN_ORDER ?= $(CHECK_RESULTS)/scan_chains_order.tsv

.PHONY: scan-crossing-hold

scan-crossing-hold: $(CHECK_ODB) $(CHECK_SPEF) $(SCAN_ORDER) scripts/timing_setup.tcl scripts/scan_crossings.tcl
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF='$(CHECK_SPEF)' CHECK_CORNER=FF CHECK_SDC='$(MODE_SDC_func)' \
	CHECK_MACROS='$(CHECK_MACROS)' CHECK_STEP=pairs CHECK_ORDER=$(SCAN_ORDER) \
	CHECK_OUT=$(CHECK_DIR)/scan_crossings.tsv \
	$(OPENROAD_CHECK) scripts/scan_crossings.tcl > $(CHECK_DIR)/scan_crossings.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/scan_crossings.log; exit 1; }
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF='$(CHECK_SPEF)' CHECK_CORNER=FF CHECK_SDC='$(MODE_SDC_shift)' \
	CHECK_MACROS='$(CHECK_MACROS)' CHECK_STEP=hold CHECK_HOPS=$(CHECK_DIR)/scan_crossings.tsv \
	CHECK_LIMIT_PS=$(SCAN_CROSSING_LIMIT_PS) CHECK_OUT=$(CHECK_DIR)/scan_crossing_hold.tsv \
	$(OPENROAD_CHECK) scripts/scan_crossings.tcl > $(CHECK_DIR)/scan_crossing_hold.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/scan_crossing_hold.log; exit 1; }
	grep "^scan" $(CHECK_DIR)/scan_crossing_hold.log

# ----------------------------------------------------------------------------
# Cells and floorplan
# ----------------------------------------------------------------------------

check-hold-buffers: $(CHECK_ODB)
	CHECK_ODB=$< CHECK_LIMIT_PCT=$(HOLD_LIMIT_PCT) CHECK_REPORT=$(CHECK_DIR)/hold_buffers.rpt \
	$(OPENROAD_CHECK) scripts/hold_buffers.tcl

check-slvt: $(CHECK_ODB)
	CHECK_ODB=$< CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) CHECK_REPORT=$(CHECK_DIR)/slvt_share.rpt \
	$(OPENROAD_CHECK) scripts/slvt_share.tcl

check-port-drivers: $(CHECK_ODB)
	CHECK_ODB=$< CHECK_LIMIT_UM=$(PORT_DRIVER_LIMIT_UM) CHECK_REPORT=$(CHECK_DIR)/port_drivers.rpt \
	$(OPENROAD_CHECK) scripts/port_drivers.tcl

# A miss is accepted only while signoff/pending has the row utilization,
# and that row must go once the check passes.
check-utilization: $(CHECK_FLOORPLAN)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	CHECK_ODB=$< CHECK_TARGET_PCT=$(UTILIZATION_PCT) CHECK_TOLERANCE_PCT=$(UTILIZATION_TOL_PCT) \
	CHECK_REPORT=$(CHECK_DIR)/utilization.rpt $(OPENROAD_CHECK) scripts/utilization.tcl \
	  > $(CHECK_DIR)/utilization.log 2>&1 || status=$$?; \
	grep "^core_utilization_pct" $(CHECK_DIR)/utilization.log; \
	listed=0; grep -q "^utilization " signoff/pending && listed=1; \
	if [ $$status -eq 0 ] && grep -q "^core_utilization_pct .* PASS$$" $(CHECK_DIR)/utilization.log; then \
	  if [ $$listed -eq 1 ]; then echo "check-utilization: the check passes, so its pending row must go"; exit 1; fi; \
	elif grep -q "^core_utilization_pct .* FAIL$$" $(CHECK_DIR)/utilization.log && [ $$listed -eq 1 ]; then \
	  echo "check-utilization: listed miss (signoff/pending utilization)"; \
	else \
	  tail -20 $(CHECK_DIR)/utilization.log; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The latest of 6_final, 5_route, 4_cts and 3_place, unless SCAN_ODB names one
SCAN_ODB ?=

.PHONY: scan-flush

scan-flush:
	python3 scripts/scan_flush.py --results $(FLOW_RESULTS) --work build/scan \
		$(if $(SCAN_ODB),--database $(SCAN_ODB))

# Worst setup at SS and hold at FF into the lane macros' pins and clock gate
# enables and into the window's decision registers, mode func. A report for
# the run records, no limit.
window-paths: $(CHECK_DIR)/window_paths_SS.tsv $(CHECK_DIR)/window_paths_FF.tsv

$(CHECK_DIR)/window_paths_%.tsv: $(CHECK_ODB) $(CHECK_SPEF) $(MODE_SDC_func) \
		scripts/timing_setup.tcl scripts/window_paths.tcl
	@mkdir -p $(dir $@)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF='$(CHECK_SPEF)' CHECK_CORNER=$* CHECK_SDC='$(MODE_SDC_func)' \
	CHECK_MACROS='$(CHECK_MACROS)' CHECK_OUT=$@.partial \
	$(OPENROAD_CHECK) scripts/window_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.partial $@
.PHONY: window-paths
