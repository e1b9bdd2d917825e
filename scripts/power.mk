# ============================================================================
# power.mk
# Power table of a sign-off run
# ============================================================================

# Sign-off output folder holding power/, activity/, layout/ and report.json
POWER_DIR   ?= build/signoff/ocd_engine
POWER_RUN   ?= $(FLOW_VARIANT)
POWER_NETS  ?= build/power/$(POWER_RUN)_nets.tsv
POWER_TABLE ?= doc/power_table.rst

.PHONY: power-table

power-table:
	python3 scripts/power_table.py --run-dir $(POWER_DIR) --run $(POWER_RUN) \
		--limits signoff/ocd_engine.limits.toml --nets $(POWER_NETS) --out $(POWER_TABLE)
