# Top drop with spread tile loads

# inputs and settings
# The final top, the tile's abstract and the tile's sign-off power may be read from another tree's build.
IR_SPREAD_DIR ?= build/ir_spread
IR_SPREAD_ODB ?= $(BUILD)/results/asap7/jfp_top/base/6_final.odb
IR_SPREAD_TILE_LEF ?= $(BUILD)/jfp_tile/abstract/jfp_tile.lef
IR_SPREAD_TILE_REPORT ?= build/signoff/jfp_tile/report.json
IR_SPREAD_CONFIG ?= signoff/jfp_top.toml
# Every instance draws its row of the top's sign-off power table. The tool's default activity is taken only when
# IR_SPREAD_ACTIVITY=default is given, so that a missing table stops the check.
IR_SPREAD_POWER ?= build/signoff/jfp_top/power/instances.tsv
IR_SPREAD_ACTIVITY ?= workload
# sign-off total that ir-spread-power compares the loads with
IR_SPREAD_POWER_REPORT ?= build/signoff/jfp_top/report.json
# the tile's own sign-off pair, for the self-test's comparison of the loads with a real sign-off total
IR_SPREAD_TILE_ODB ?= $(BUILD)/results/asap7/jfp_tile/base/6_final.odb
IR_SPREAD_TILE_POWER ?= build/signoff/jfp_tile/power/instances.tsv
IR_SPREAD_TILE_CONFIG ?= signoff/jfp_tile.toml
# stand-ins along each side of a tile, chosen in the run record "Top static drop with the tiles' current spread"
IR_SPREAD_PARTS ?= 8
IR_SPREAD_THREADS ?= 2
PYTHON ?= python3

# Sign-off takes the power at the typical corner.
ir_spread_liberty = $(call handoff_views,jfp_top,TC_NLDM_LIB_FILES)

# $(1) output folder, $(2) options that replace the inputs above
ir_spread = $(PYTHON) scripts/power/ir_spread.py --odb $(IR_SPREAD_ODB) --tile-lef $(IR_SPREAD_TILE_LEF) \
	--tile-report $(IR_SPREAD_TILE_REPORT) --config $(IR_SPREAD_CONFIG) --parts $(IR_SPREAD_PARTS) \
	--activity $(IR_SPREAD_ACTIVITY) --power $(IR_SPREAD_POWER) \
	--threads $(IR_SPREAD_THREADS) --liberty "$$($(ir_spread_liberty))" --out $(1) $(2)

.PHONY: ir-spread ir-spread-power ir-spread-selftest
ir-spread:
	@$(call ir_spread,$(IR_SPREAD_DIR))

# Set the loads alone and compare their total with sign-off's figures.power_mw.
ir-spread-power:
	@$(call ir_spread,$(IR_SPREAD_DIR)/power,--power-only $(IR_SPREAD_POWER_REPORT))

# self-test
# The tile's loads must add up to its own sign-off total, the untouched inputs must be read to a figure on both rails
# at either activity, and each spoiled copy must be refused for its own reason. The copies are made from the inputs
# above. Without the top's sign-off table the untouched case reads a synthetic one, the default activity's power
# of every instance in sign-off's columns.
IR_SELFTEST := $(IR_SPREAD_DIR)/selftest
IR_SELFTEST_TABLE := $(IR_SELFTEST)/table.tsv
IR_SELFTEST_CASES := missing_layout missing_limit missing_power unparsed_power stale_abstract tile_power_x10 \
	missing_table missing_row unknown_instance unparsed_total tile_row_power

# $(1) output folder, $(2) options
ir_selftest_run = $(call ir_spread,$(1),--activity workload --power $(IR_SELFTEST_TABLE) $(2))

# $(1) copy, $(2) Python statement on the copy's figures
ir_spoil_report = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	$(2); json.dump(report, open(sys.argv[2], "w"))' $(IR_SPREAD_TILE_REPORT) $(1)

# $(1) copy, $(2) awk program on the table's fields
ir_spoil_table = awk -F '\t' -v OFS='\t' '$(2)' $(IR_SELFTEST_TABLE) > $(1)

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
ir_reason_unparsed_power = figures.power_mw is .61 mW., which is not a number

# The abstract loses its first VDD shape, as one of another build of the tile would differ.
ir_spoil_stale_abstract = awk '/^ *PIN VDD *$$/ { inside = 1 } inside && /^ *RECT / && !done { done = 1; next } { print }' \
	$(IR_SPREAD_TILE_LEF) > $(IR_SELFTEST)/stale.lef
ir_options_stale_abstract = --tile-lef $(IR_SELFTEST)/stale.lef
ir_reason_stale_abstract = VDD shapes differ from those of the layout

ir_spoil_tile_power_x10 = $(call ir_spoil_report,$(IR_SELFTEST)/tile_power_x10.json,figures["power_mw"] *= 10)
ir_options_tile_power_x10 = --tile-report $(IR_SELFTEST)/tile_power_x10.json
ir_reason_tile_power_x10 = VDD [0-9.]*% .* at [^ ]*_part_[0-9]*_[0-9]* .*: FAIL$$

ir_spoil_missing_table = true
ir_options_missing_table = --power $(IR_SELFTEST)/absent.tsv
ir_reason_missing_table = absent.tsv is missing

# The first row of a cell with a signal pin is left out.
ir_spoil_missing_row = $(call ir_spoil_table,$(IR_SELFTEST)/missing_row.tsv,\
	NR > 1 && !done && $$2 !~ /^(TAPCELL|FILLER|DECAP)/ { done = 1; next } { print })
ir_options_missing_row = --power $(IR_SELFTEST)/missing_row.tsv
ir_reason_missing_row = has a signal pin and no row in the power table

ir_spoil_unknown_instance = $(call ir_spoil_table,$(IR_SELFTEST)/unknown_instance.tsv,\
	{ print } END { print "u_absent/_00000_\tINVx1_ASAP7_75t_R\t0\t0\t0\t1e-9" })
ir_options_unknown_instance = --power $(IR_SELFTEST)/unknown_instance.tsv
ir_reason_unknown_instance = row of u_absent/_00000_ names no instance of the layout

ir_spoil_unparsed_total = $(call ir_spoil_table,$(IR_SELFTEST)/unparsed_total.tsv,NR == 2 { $$6 = "1.2 uW" } { print })
ir_options_unparsed_total = --power $(IR_SELFTEST)/unparsed_total.tsv
ir_reason_unparsed_total = total_w of .* is .1.2 uW., which is not a number

# The row of u_tile_ne carries the tile's own 60.89 mW as internal power.
ir_spoil_tile_row_power = $(call ir_spoil_table,$(IR_SELFTEST)/tile_row_power.tsv,\
	$$1 == "u_tile_ne" { $$3 = 0.06089; $$6 += 0.06089 } { print })
ir_options_tile_row_power = --power $(IR_SELFTEST)/tile_row_power.tsv
ir_reason_tile_row_power = the row of u_tile_ne holds 60.89 mW besides the switching of its nets

# $(1) case
define ir_reject
	@echo "ir-spread-selftest: $(1)"
	@$(ir_spoil_$(1)) || { echo "ir-spread-selftest: the $(1) copy could not be made"; exit 1; }
	@if $(call ir_selftest_run,$(IR_SELFTEST)/$(1),$(ir_options_$(1))) > $(IR_SELFTEST)/$(1).log 2>&1; then \
		echo "ir-spread-selftest: $(1) was accepted"; exit 1; fi
	@grep -q -- '$(ir_reason_$(1))' $(IR_SELFTEST)/$(1).log || \
		{ echo "ir-spread-selftest: $(1) failed for another reason"; grep '^ir-spread:' $(IR_SELFTEST)/$(1).log | tail -3; exit 1; }
	@echo "ir-spread-selftest: $(1) refused: $$(grep -m1 -- '$(ir_reason_$(1))' $(IR_SELFTEST)/$(1).log)"

endef

# $(1) case, $(2) log
define ir_figures
	@if grep -q 'cannot run' $(2) || [ $$(grep -c -E '^ir-spread: (VDD|VSS) .*: (PASS|FAIL)$$' $(2)) -ne 2 ]; then \
		echo "ir-spread-selftest: $(1) was not read to a figure on both rails"; grep '^ir-spread:' $(2) | tail -3; exit 1; fi
	@grep -E '^ir-spread: (VDD|VSS) ' $(2) | sed 's/^ir-spread: /ir-spread-selftest: $(1): /'
endef

ir-spread-selftest:
	@rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)
	@echo "ir-spread-selftest: tile_power_sum, the tile's loads against its own sign-off total"
	@$(call ir_spread,$(IR_SELFTEST)/tile_power_sum,--odb $(IR_SPREAD_TILE_ODB) --config $(IR_SPREAD_TILE_CONFIG) \
		--activity workload --power $(IR_SPREAD_TILE_POWER) --power-only $(IR_SPREAD_TILE_REPORT)) \
		> $(IR_SELFTEST)/tile_power_sum.log 2>&1 || \
		{ echo "ir-spread-selftest: the tile's loads do not give its sign-off total"; tail -3 $(IR_SELFTEST)/tile_power_sum.log; exit 1; }
	@grep '^ir-spread: loads' $(IR_SELFTEST)/tile_power_sum.log | sed 's/^ir-spread: /ir-spread-selftest: tile_power_sum: /'
	@echo "ir-spread-selftest: untouched inputs at the default activity"
	@$(call ir_spread,$(IR_SELFTEST)/default,--activity default) > $(IR_SELFTEST)/default.log 2>&1 || true
	$(call ir_figures,default,$(IR_SELFTEST)/default.log)
	@if [ -f $(IR_SPREAD_POWER) ]; then cp $(IR_SPREAD_POWER) $(IR_SELFTEST_TABLE); \
		echo "ir-spread-selftest: untouched inputs with the sign-off table $(IR_SPREAD_POWER)"; \
	else cp $(IR_SELFTEST)/default/default_power.tsv $(IR_SELFTEST_TABLE); \
		echo "ir-spread-selftest: untouched inputs with a synthetic table, since $(IR_SPREAD_POWER) does not exist:" \
			"the default activity's power of every instance of the layout"; fi
	@$(call ir_selftest_run,$(IR_SELFTEST)/table) > $(IR_SELFTEST)/table.log 2>&1 || true
	$(call ir_figures,table,$(IR_SELFTEST)/table.log)
	$(foreach case,$(IR_SELFTEST_CASES),$(call ir_reject,$(case)))
	@echo "ir-spread-selftest: every spoiled input was refused"
