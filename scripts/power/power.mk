# Top drop with spread tile loads

# inputs and settings
# The final top, the tile's abstract and the tile's sign-off power may be read from another tree's build.
IR_SPREAD_DIR ?= build/ir_spread
IR_SPREAD_ODB ?= $(BUILD)/results/asap7/jfp_top/base/6_final.odb
IR_SPREAD_TILE_LEF ?= $(BUILD)/jfp_tile/abstract/jfp_tile.lef
IR_SPREAD_TILE_REPORT ?= build/signoff/jfp_tile/report.json
IR_SPREAD_CONFIG ?= signoff/jfp_top.toml
# stand-ins along each side of a tile, chosen in the run record "Top static drop with the tiles' current spread"
IR_SPREAD_PARTS ?= 8
IR_SPREAD_THREADS ?= 2
PYTHON ?= python3

# Sign-off takes the power at the typical corner.
ir_spread_liberty = $(call handoff_views,jfp_top,TC_NLDM_LIB_FILES)

# $(1) output folder, $(2) options that replace the inputs above
ir_spread = $(PYTHON) scripts/power/ir_spread.py --odb $(IR_SPREAD_ODB) --tile-lef $(IR_SPREAD_TILE_LEF) \
	--tile-report $(IR_SPREAD_TILE_REPORT) --config $(IR_SPREAD_CONFIG) --parts $(IR_SPREAD_PARTS) \
	--threads $(IR_SPREAD_THREADS) --liberty "$$($(ir_spread_liberty))" --out $(1) $(2)

.PHONY: ir-spread ir-spread-selftest
ir-spread:
	@$(call ir_spread,$(IR_SPREAD_DIR))

# self-test
# The untouched inputs must be read to a figure on both rails, and each spoiled copy must be refused for its own
# reason. The copies are made from the inputs above.
IR_SELFTEST := $(IR_SPREAD_DIR)/selftest
IR_SELFTEST_CASES := missing_layout missing_limit missing_power unparsed_power stale_abstract tile_power_x10

# $(1) copy, $(2) Python statement on the copy's figures
ir_spoil_report = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	$(2); json.dump(report, open(sys.argv[2], "w"))' $(IR_SPREAD_TILE_REPORT) $(1)

ir_spoil_missing_layout = true
ir_options_missing_layout = --odb $(IR_SELFTEST)/absent.odb
ir_reason_missing_layout = absent.odb is missing

ir_spoil_missing_limit = grep -v '^include' $(IR_SPREAD_CONFIG) > $(IR_SELFTEST)/no_limits.toml
ir_options_missing_limit = --config $(IR_SELFTEST)/no_limits.toml
ir_reason_missing_limit = has no limits.ir_drop_pct

ir_spoil_missing_power = $(call ir_spoil_report,$(IR_SELFTEST)/missing_power.json,del figures["power_mw"])
ir_options_missing_power = --tile-report $(IR_SELFTEST)/missing_power.json
ir_reason_missing_power = has no figures.power_mw

ir_spoil_unparsed_power = $(call ir_spoil_report,$(IR_SELFTEST)/unparsed_power.json,figures["power_mw"] = "61 mW")
ir_options_unparsed_power = --tile-report $(IR_SELFTEST)/unparsed_power.json
ir_reason_unparsed_power = which is not a number

# The abstract loses its first VDD shape, as one of another build of the tile would differ.
ir_spoil_stale_abstract = awk '/^ *PIN VDD *$$/ { inside = 1 } inside && /^ *RECT / && !done { done = 1; next } { print }' \
	$(IR_SPREAD_TILE_LEF) > $(IR_SELFTEST)/stale.lef
ir_options_stale_abstract = --tile-lef $(IR_SELFTEST)/stale.lef
ir_reason_stale_abstract = VDD shapes differ from those of the layout

ir_spoil_tile_power_x10 = $(call ir_spoil_report,$(IR_SELFTEST)/tile_power_x10.json,figures["power_mw"] *= 10)
ir_options_tile_power_x10 = --tile-report $(IR_SELFTEST)/tile_power_x10.json
ir_reason_tile_power_x10 = VDD [0-9.]*% .* at [^ ]*_part_[0-9]*_[0-9]* .*: FAIL$$

# $(1) case
define ir_reject
	@echo "ir-spread-selftest: $(1)"
	@$(ir_spoil_$(1)) || { echo "ir-spread-selftest: the $(1) copy could not be made"; exit 1; }
	@if $(call ir_spread,$(IR_SELFTEST)/$(1),$(ir_options_$(1))) > $(IR_SELFTEST)/$(1).log 2>&1; then \
		echo "ir-spread-selftest: $(1) was accepted"; exit 1; fi
	@grep -q -- '$(ir_reason_$(1))' $(IR_SELFTEST)/$(1).log || \
		{ echo "ir-spread-selftest: $(1) failed for another reason"; grep '^ir-spread:' $(IR_SELFTEST)/$(1).log | tail -3; exit 1; }
	@echo "ir-spread-selftest: $(1) refused: $$(grep -m1 -- '$(ir_reason_$(1))' $(IR_SELFTEST)/$(1).log)"

endef

ir-spread-selftest:
	@rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)
	@echo "ir-spread-selftest: untouched inputs"
	@$(call ir_spread,$(IR_SELFTEST)/good) > $(IR_SELFTEST)/good.log 2>&1; \
	if grep -q 'cannot run' $(IR_SELFTEST)/good.log || \
		[ $$(grep -c -E '^ir-spread: (VDD|VSS) .*: (PASS|FAIL)$$' $(IR_SELFTEST)/good.log) -ne 2 ]; then \
		echo "ir-spread-selftest: the untouched inputs were not read to a figure on both rails"; \
		grep '^ir-spread:' $(IR_SELFTEST)/good.log | tail -3; exit 1; fi; \
	grep -E '^ir-spread: (VDD|VSS|PASS|FAIL)' $(IR_SELFTEST)/good.log | sed 's/^/ir-spread-selftest: untouched: /'
	$(foreach case,$(IR_SELFTEST_CASES),$(call ir_reject,$(case)))
	@echo "ir-spread-selftest: every spoiled input was refused"
