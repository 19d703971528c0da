# Jackfruit-FP verification targets

PYTHON ?= python3
IVERILOG ?= iverilog
VERILATOR ?= verilator
TOP_FILES = $(shell cat rtl/files_top.f)
BENCH_FILES = tb/models/*.v tb/jfp_mem_model.sv tb/jfp_top_tb.sv

.PHONY: model-test xcheck xcheck-selftest bench-slots early-ray early-ray-selftest reset-gate bench-selftest vt-check-selftest view-tables-selftest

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

# rays offered to SE before its fill ends, by a driver that takes over SE's ray_in port
# The sign-off bench may not reach inside the design, so this bench wraps it and runs on its own. Verilator inlines
# the bench's tasks into one process of some 250,000 lines, which takes over 20 minutes to optimise, so the build
# is not optimised.
EARLY_DIR = build/early_ray
EARLY_BENCH = tests/early_ray/jfp_early_ray_tb.sv
EARLY_JOBS ?= 2

$(EARLY_DIR)/obj/Vtb: rtl/files_top.f $(TOP_FILES) $(wildcard $(BENCH_FILES)) $(EARLY_BENCH)
	@mkdir -p $(EARLY_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(EARLY_JOBS) --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
		--Mdir $(EARLY_DIR)/obj --top-module jfp_early_ray_tb -o Vtb $(TOP_FILES) $(BENCH_FILES) $(EARLY_BENCH) \
		> $(EARLY_DIR)/build.log 2>&1 || { tail -20 $(EARLY_DIR)/build.log; exit 1; }

early-ray: $(EARLY_DIR)/obj/Vtb
	@$< +test=early_ray > $(EARLY_DIR)/run.log 2>&1; grep -v '^- ' $(EARLY_DIR)/run.log
	@grep -qx 'BENCH PASS' $(EARLY_DIR)/run.log && ! grep -q 'BENCH FAIL' $(EARLY_DIR)/run.log || \
		{ echo "early-ray: failed"; exit 1; }

# the ready check must fail when it starts in the cycle after cfg_start
early-ray-selftest: $(EARLY_DIR)/obj/Vtb
	@$< +test=early_ray +check_from=1 > $(EARLY_DIR)/selftest.log 2>&1 || true
	@grep -q 'BENCH FAIL early rays: ray_in_ready is 1 in cycle 1 after cfg_start' $(EARLY_DIR)/selftest.log || \
		{ echo "early-ray-selftest: the check did not fail"; exit 1; }
	@echo "early-ray-selftest: the check fails when started in the cycle after cfg_start, as it must"

# hresetn just before each clk edge of a START's way into the core
# The wrapper checks that the core's reset gate changes only at a clk edge, and that one of the resets fell in the
# cycle in which the START reaches job control.
reset-gate: $(EARLY_DIR)/obj/Vtb
	@$< +test=reset_start_edge +seed=23 > $(EARLY_DIR)/reset_gate.log 2>&1; grep -v '^- ' $(EARLY_DIR)/reset_gate.log
	@grep -qx 'BENCH PASS' $(EARLY_DIR)/reset_gate.log && ! grep -q 'BENCH FAIL' $(EARLY_DIR)/reset_gate.log || \
		{ echo "reset-gate: failed"; exit 1; }

# the wrapped bench on the RTL of an earlier commit, to see a test fail before its mend
# For example: make bench-at REV=45bd9a1 ARGS='+test=link_full'. The RTL is taken from git into a folder of its own,
# once for each commit, and the bench and wrapper are the working tree's.
BENCH_AT_DIR = build/bench_at/$(REV)

.PHONY: bench-at
bench-at:
	@test -n "$(REV)" || { echo "bench-at: give REV, the commit whose RTL the bench runs on"; exit 1; }
	@test -d $(BENCH_AT_DIR)/src/rtl || { mkdir -p $(BENCH_AT_DIR)/src && git archive $(REV) rtl | tar -x -C $(BENCH_AT_DIR)/src; }
	@$(MAKE) --no-print-directory $(BENCH_AT_DIR)/obj/Vtb EARLY_DIR=$(BENCH_AT_DIR) \
		TOP_FILES="$$(sed 's|^|$(BENCH_AT_DIR)/src/|' $(BENCH_AT_DIR)/src/rtl/files_top.f | tr '\n' ' ')"
	@echo "bench-at: $(REV) $(ARGS)"
	@$(BENCH_AT_DIR)/obj/Vtb $(ARGS) > $(BENCH_AT_DIR)/run.log 2>&1 || true
	@grep -m1 -E '^BENCH (FAIL|PASS)' $(BENCH_AT_DIR)/run.log || { echo "bench-at: the run gave no verdict"; tail -5 $(BENCH_AT_DIR)/run.log; exit 1; }

# each bench check of a stated rule must fail on a bad input
# The wrapped bench runs every test of the sign-off bench, so it serves here too. Each entry gives the plusargs
# and the start of the failure that they must print. The reset outcome checks are spoiled by the bench's
# self-test knobs: a reset left out (skip_reset) or added (extra_reset), a lag before it or a skew of both, an
# outcome read sooner (reset_settle), a stray write from another master, or a crossing write of byte size or to
# MODE (cross_write). The checks of START during the sum clear are spoiled by a job that the core reset misses
# and by a watch window of another length (clear_cycles), because the clear's length is the design's own. A
# reset sweep prints its point after the reason, so that no entry names a cycle or case of the bench's draws.
BENCH_SELFTESTS = \
	'+test=link_hold +link_room=7|BENCH FAIL link hold: SW issued 667 samples while NW took no ray, expected 668' \
	'+test=link_full +link_held=4|BENCH FAIL full link, forward: SW issued 1197 samples, expected 1196' \
	'+test=forward +write_gap=100|BENCH FAIL fwd_up_x: 512 result beats took' \
	'+test=backprojection +write_gap=700|BENCH FAIL bp_up_x: 1024 result beats took' \
	'+test=reset_core +seed=5 +idle_cycles=6|BENCH FAIL memory port active in cycle 6 after rst_n rose: mrd_rsp_ready 1' \
	'+test=reset_core +seed=5 +idle_cycles=4|BENCH FAIL mrd_rsp_ready is 0 in cycle 5 after rst_n rose' \
	'+test=reset_core +seed=5 +skip_reset=rst_n +rst_n_lag=800|BENCH FAIL STATUS 00000001 after a core reset' \
	'+test=reset_core +seed=5 +clear_cycles=1000|BENCH FAIL START accepted during the sum clear' \
	'+test=reset_core +seed=5 +clear_cycles=0|BENCH FAIL STATUS.clearing never seen after a core reset' \
	'+test=reset_cross +skip_reset=hresetn +reset_settle=0|BENCH FAIL hresetn in a START: START still pending' \
	'+test=reset_handshake +skip_reset=rst_n|BENCH FAIL rst_n in a START: a job runs after the core reset' \
	'+test=reset_cross +extra_reset=rst_n|BENCH FAIL hresetn in a SNAPSHOT: hresetn stopped the job' \
	'+test=reset_handshake +extra_reset=rst_n|BENCH FAIL hresetn in a START: hresetn after the START was taken stopped the job' \
	'+test=reset_cross +skip_reset=hresetn|BENCH FAIL hresetn in a START: STATUS.snapshot_done is 1 with no SNAPSHOT since hresetn' \
	'+test=reset_handshake +extra_reset=hresetn|BENCH FAIL rst_n in a SNAPSHOT: a completed snapshot lost its STATUS.snapshot_done in a core reset' \
	'+test=reset_cross +stray=snapshot|BENCH FAIL both resets in a SNAPSHOT: STATUS.snapshot_done went from 0 to 1 after the reset' \
	'+test=reset_cross +stray=start|BENCH FAIL hresetn in a START: a second job after one START' \
	'+test=reset_cross +cross_write=mode|BENCH FAIL hresetn in a START: the write ended with error 0 after 0 wait states' \
	'+test=reset_cross +cross_write=byte|BENCH FAIL hresetn in a SNAPSHOT: the write ended with error 1 after 1 wait states' \
	'+test=reset_done +skip_reset=rst_n +rst_n_lag=40|BENCH FAIL rst_n around the forward done: START accepted in the first cycle after the core reset' \
	'+test=reset_done +stray=start +reset_settle=0|BENCH FAIL hresetn around the forward done: STATUS 00000010 after the reset' \
	'+test=reset_done +skip_reset=rst_n +rst_n_lag=-40|BENCH FAIL rst_n around the forward done: a job runs after the core reset' \
	'+test=reset_done +extra_reset=hresetn|BENCH FAIL rst_n around the forward done: IRQ_STATUS 00000000, the done event was lost' \
	'+test=reset_done +skip_reset=rst_n|BENCH FAIL rst_n around the forward done: IRQ_STATUS 00000001, expected no done event' \
	'+test=reset_points +skip_reset=rst_n|BENCH FAIL START accepted right after a core reset' \
	'+test=reset_points +hresetn_lag=4000|BENCH FAIL hresetn in a job: no memory transfer in the first clk cycle after hresetn' \
	'+test=reset_points +skip_reset=hresetn|BENCH FAIL hresetn in a job: IRQ_STATUS 00000001 with the last acknowledge at' \
	'+test=reset_points +both_skew_ns=-4000|BENCH FAIL both resets in a job: IRQ_STATUS 00000001 after both resets' \
	'+test=reset_points +rst_n_lag=4000|BENCH FAIL rst_n in a job: IRQ_STATUS 00000001 for a job cut by the core reset' \
	'+test=reset_points +stray=irq_clear|BENCH FAIL rst_n in a job: IRQ_STATUS 00000000, a core reset cleared the done of a finished job' \
	'+test=reset_points +extra_reset=hresetn|BENCH FAIL rst_n in a job: register 00000020 reads 00000000' \
	'+test=snapshot_reset +rst_n_lag=-4|BENCH FAIL a SNAPSHOT sampled in the last hclk cycle of rst_n completed' \
	'+test=snapshot_reset +rst_n_lag=6|BENCH FAIL a SNAPSHOT in the first hclk cycle after rst_n: STATUS.snapshot_done is 0 in hclk cycle 13'

bench-selftest: $(EARLY_DIR)/obj/Vtb
	@for entry in $(BENCH_SELFTESTS); do \
		args=$${entry%%|*}; expected=$${entry#*|}; \
		echo "bench-selftest: $$args"; \
		$< $$args > $(EARLY_DIR)/selftest_bench.log 2>&1 || true; \
		grep -F "$$expected" $(EARLY_DIR)/selftest_bench.log || \
			{ echo "bench-selftest: $$args did not fail with: $$expected"; grep 'BENCH' $(EARLY_DIR)/selftest_bench.log; exit 1; }; \
	done
	@echo "bench-selftest: every check failed on its bad input, as it must"

# continuous integration
# The sign-off tool judges the bench, its coverage, mutants and early constraints; each run gets its own folder.
SIGNOFF ?= signoff
CI_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow ci-early crossings-early

ci: model-test xcheck xcheck-selftest early-ray early-ray-selftest reset-gate bench-selftest flat-timing-selftest port-report-selftest \
	vt-check-selftest view-tables-selftest ci-function ci-flow ci-early crossings-early
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run signoff/jfp_top.toml --only $(CI_FUNCTION) --out build/signoff/ci_top
	$(SIGNOFF) run signoff/jfp_tile.toml --only $(CI_FUNCTION) --out build/signoff/ci_tile

ci-flow: check-floorplan-tile

ci-early: ci-flow synth-top
	$(SIGNOFF) run signoff/jfp_tile.toml --early build/flow/results/asap7/jfp_tile/base/3_place.odb
	$(SIGNOFF) run signoff/jfp_top.toml --early build/flow/results/asap7/jfp_top/base/1_2_yosys.v

# The sign-off tool's crossing check on the top's synthesized netlist after the flow's scan swap, whose crossings
# are the final netlist's (scripts/signoff/crossings_db.tcl), so that the crossing list is judged before layout.
CROSSINGS_DIR = build/crossings
crossings-early: synth-top
	@mkdir -p $(CROSSINGS_DIR)
	@JFP_NETLIST=build/flow/results/asap7/jfp_top/base/1_2_yosys.v JFP_TILE_LEF=build/flow/jfp_tile/abstract/jfp_tile.lef \
		JFP_MACROS='$(shell sed -n 's/^JFP_MACROS = //p' flow/jfp_top/config.mk)' \
		JFP_SCAN_EXCLUDE='$(shell sed -n 's/^export JFP_SCAN_EXCLUDE = //p' flow/jfp_top/layout.mk)' \
		JFP_DB=$(CROSSINGS_DIR)/jfp_top_swap.odb openroad -exit -no_init scripts/signoff/crossings_db.tcl \
		> $(CROSSINGS_DIR)/database.log 2>&1 || { echo "crossings-early: no database, see $(CROSSINGS_DIR)/database.log"; \
		grep -E 'ERROR|Error' $(CROSSINGS_DIR)/database.log | tail -5; exit 1; }
	$(SIGNOFF) run signoff/jfp_top.toml --only crossings -D odb=$(CROSSINGS_DIR)/jfp_top_swap.odb --out build/signoff/crossings_early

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

# The threshold-voltage stage's DEF comparison passes a listed swap and fails on a moved wire, a moved cell and an
# unlisted swap.
VT_CHECK_DIR := build/vt_check
vt-check-selftest:
	@mkdir -p $(VT_CHECK_DIR)
	@printf '%s\n' 'VERSION 5.8 ;' 'COMPONENTS 2 ;' '- a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;' \
		'- b BUFx2_ASAP7_75t_R + PLACED ( 10 0 ) N ;' 'END COMPONENTS' 'NETS 1 ;' \
		'- n1 ( a Y ) ( b A ) + ROUTED M2 ( 0 0 ) ( 10 0 ) ;' 'END NETS' > $(VT_CHECK_DIR)/before.def
	@sed 's/- a INVx1_ASAP7_75t_R/- a INVx1_ASAP7_75t_SL/' $(VT_CHECK_DIR)/before.def > $(VT_CHECK_DIR)/swapped.def
	@sed 's/( 10 0 ) ;/( 12 0 ) ;/' $(VT_CHECK_DIR)/swapped.def > $(VT_CHECK_DIR)/wire.def
	@sed 's/( 10 0 ) N/( 11 0 ) N/' $(VT_CHECK_DIR)/swapped.def > $(VT_CHECK_DIR)/cell.def
	@echo 'a INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL' > $(VT_CHECK_DIR)/list.txt
	@: > $(VT_CHECK_DIR)/empty.txt
	@python3 flow/scripts/vt_check.py $(VT_CHECK_DIR)/before.def $(VT_CHECK_DIR)/swapped.def $(VT_CHECK_DIR)/list.txt
	@for bad in 'wire.def list.txt' 'cell.def list.txt' 'swapped.def empty.txt'; do set -- $$bad; \
		if python3 flow/scripts/vt_check.py $(VT_CHECK_DIR)/before.def $(VT_CHECK_DIR)/$$1 $(VT_CHECK_DIR)/$$2 \
			2> $(VT_CHECK_DIR)/selftest.log; then echo "vt-check-selftest: $$bad passed"; exit 1; fi; done
	@echo "vt-check-selftest: the DEF comparison fails on a moved wire, a moved cell and an unlisted swap, as it must"

# the tile views' tables over the input's edge: a good pair of views merges, views that differ outside their
# constraint values or hold no single value in a constraint stop the merge
VIEW_TABLES_DIR = build/view_tables
view-tables-selftest:
	@mkdir -p $(VIEW_TABLES_DIR)
	@printf '%s\n' 'library (t) {' '  lu_table_template(template_1) {' '    variable_1 : total_output_net_capacitance;' \
		'    index_1("1.0, 2.0");' '  }' '  cell (t) {' '    pin("clk") {' '      direction : input;' '      clock : true;' \
		'    }' '    pin("d") {' '      direction : input;' '      timing() {' '        related_pin : "clk";' \
		'        timing_type : setup_rising;' '        rise_constraint(scalar) {' '          values("5.0");' '        }' \
		'      }' '    }' '  }' '}' > $(VIEW_TABLES_DIR)/edge10.lib
	@sed 's/values("5.0")/values("60.0")/' $(VIEW_TABLES_DIR)/edge10.lib > $(VIEW_TABLES_DIR)/edge320.lib
	@sed 's/pin("d")/pin("e")/' $(VIEW_TABLES_DIR)/edge320.lib > $(VIEW_TABLES_DIR)/renamed.lib
	@sed 's/values("60.0")/values("60.0", "61.0")/' $(VIEW_TABLES_DIR)/edge320.lib > $(VIEW_TABLES_DIR)/table.lib
	@python3 flow/scripts/view_tables.py $(VIEW_TABLES_DIR)/merged.lib clk \
		10=$(VIEW_TABLES_DIR)/edge10.lib 320=$(VIEW_TABLES_DIR)/edge320.lib
	@grep -q 'values("5.00000, 60.00000")' $(VIEW_TABLES_DIR)/merged.lib && \
		test "$$(grep -c 'max_transition : 320' $(VIEW_TABLES_DIR)/merged.lib)" = 1 || \
		{ echo "view-tables-selftest: the merged view lacks its table or its one limit"; exit 1; }
	@for bad in renamed.lib table.lib; do \
		if python3 flow/scripts/view_tables.py $(VIEW_TABLES_DIR)/bad.lib clk 10=$(VIEW_TABLES_DIR)/edge10.lib \
			320=$(VIEW_TABLES_DIR)/$$bad 2> $(VIEW_TABLES_DIR)/selftest.log; then echo "view-tables-selftest: $$bad passed"; exit 1; fi; done
	@echo "view-tables-selftest: the merge fails on a renamed pin and on a constraint that is no scalar, as it must"
