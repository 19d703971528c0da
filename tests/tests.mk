# Jackfruit-FP verification targets

PYTHON ?= python3
IVERILOG ?= iverilog
VERILATOR ?= verilator
TOP_FILES = $(shell cat rtl/files_top.f)
BENCH_FILES = tb/models/*.v tb/jfp_mem_model.sv tb/jfp_top_tb.sv

.PHONY: model-test xcheck xcheck-selftest bench-slots

# model tests and case files
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# four-state reset check
build/xcheck/xcheck.vvp: rtl/files_top.f $(TOP_FILES) tests/xcheck/jfp_xcheck_tb.sv
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -o $@ -s jfp_xcheck_tb $(TOP_FILES) tb/models/*.v tests/xcheck/jfp_xcheck_tb.sv 2> $(@D)/compile.log || \
		{ cat $(@D)/compile.log; exit 1; }

xcheck: build/xcheck/xcheck.vvp
	@vvp -n $< | tee build/xcheck/run.log
	@tail -n 2 build/xcheck/run.log | grep -qx 'XCHECK PASS' || { echo "xcheck: failed"; exit 1; }

# the check must fail when the resets are left released
xcheck-selftest: build/xcheck/xcheck.vvp
	@vvp -n $< +skip_reset > build/xcheck/selftest.log
	@grep -qx 'XCHECK FAIL' build/xcheck/selftest.log || { echo "xcheck-selftest: the check did not fail"; exit 1; }
	@echo "xcheck-selftest: the check fails with the resets left released, as it must"

# continuous integration
# The sign-off tool judges the bench, its coverage, mutants and early constraints; each run gets its own folder.
SIGNOFF ?= signoff
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early

ci: model-test xcheck xcheck-selftest flat-timing-selftest port-report-selftest ci-function ci-flow ci-early
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run signoff/jfp_top.toml --only $(CI_FUNCTION) --out build/signoff/ci_top
	$(SIGNOFF) run signoff/jfp_tile.toml --only $(CI_FUNCTION) --out build/signoff/ci_tile

ci-flow: check-floorplan-tile

ci-early: ci-flow synth-top
	$(SIGNOFF) run signoff/jfp_tile.toml --early build/flow/results/asap7/jfp_tile/base/3_place.odb
	$(SIGNOFF) run signoff/jfp_top.toml --early build/flow/results/asap7/jfp_top/base/1_2_yosys.v

# bench at the largest ray-context size
# The bench cannot override a parameter, so the tile is copied with another default.
SLOTS ?= 10
SLOTS_DIR = build/slots/$(SLOTS)
SLOTS_RUNS = test=workload test=stalls+seed=3 test=forward

bench-slots:
	@mkdir -p $(SLOTS_DIR)
	sed 's/parameter int RAY_SLOTS = [0-9]*/parameter int RAY_SLOTS = $(SLOTS)/' rtl/tile/jfp_tile.sv > $(SLOTS_DIR)/jfp_tile.sv
	grep -q 'RAY_SLOTS = $(SLOTS)$$' $(SLOTS_DIR)/jfp_tile.sv
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --Mdir $(SLOTS_DIR)/obj --top-module jfp_top_tb -o Vtb \
		$(filter-out rtl/tile/jfp_tile.sv,$(TOP_FILES)) $(SLOTS_DIR)/jfp_tile.sv $(BENCH_FILES) > $(SLOTS_DIR)/build.log 2>&1
	@for run in $(SLOTS_RUNS); do \
		echo "bench-slots: RAY_SLOTS=$(SLOTS) $$run"; \
		$(SLOTS_DIR)/obj/Vtb $$(echo +$$run | sed 's/+seed/ +seed/') > $(SLOTS_DIR)/$$run.log 2>&1; \
		grep FIGURE $(SLOTS_DIR)/$$run.log || true; \
		grep -qx 'BENCH PASS' $(SLOTS_DIR)/$$run.log || { echo "bench-slots: $$run failed"; tail -3 $(SLOTS_DIR)/$$run.log; exit 1; }; \
	done
