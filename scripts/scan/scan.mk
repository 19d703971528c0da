# Scan flush simulation

PYTHON ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
SCAN_DIR = build/scan
SCAN_SIMULATOR ?= verilator
ifeq ($(filter verilator icarus,$(SCAN_SIMULATOR)),)
$(error SCAN_SIMULATOR must be verilator or icarus)
endif
SCAN_SEED ?= 1
SCAN_TILE_NETLIST ?= build/flow/results/asap7/jfp_tile/base/6_final.v
SCAN_TOP_NETLIST ?= build/flow/results/asap7/jfp_top/base/6_final.v
SCAN_TILE_DATABASE ?= build/flow/results/asap7/jfp_tile/base/3_place.odb
SCAN_TOP_DATABASE ?= build/flow/results/asap7/jfp_top/base/3_place.odb
SCAN_MODELS = $(SCAN_DIR)/cells.v scripts/scan/physical_cells.v tb/models/ICGx1_ASAP7_75t_R.v \
	tb/models/fakeram7_256x32.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x128.v
SCAN_TRACE = $(PYTHON) scripts/scan/trace_chains.py --models $(SCAN_MODELS)

# The top's chains 0 to 7 are the tile's, joined through the four tiles on the same clock.
SCAN_TILE_CHAINS := $(shell sed -n 's/^export JFP_SCAN_CHAINS = //p' flow/jfp_tile/layout.mk)
SCAN_TOP_CHAINS := $(SCAN_TILE_CHAINS) $(shell sed -n 's/^export JFP_SCAN_CHAINS = //p' flow/jfp_top/layout.mk)

.PHONY: scan-flush scan-flush-tile scan-flush-top scan-flush-selftest

# Write a file only when its content changes, so that a model is rebuilt on content, not dates.
define scan_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Build the simulation model of a netlist set.
# $(1) folder, $(2) defines, $(3) netlists
define scan_build
	@echo "scan-flush: building the $(SCAN_SIMULATOR) model in $(1) (log $(1)/build.log)"
	@rm -rf $(1)/obj
	@mkdir -p $(1)/obj
	@set -o pipefail; $(if $(filter verilator,$(SCAN_SIMULATOR)), \
		$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
			--Mdir $(1)/obj --top-module scan_flush_tb -o scan_flush $(2) $(SCAN_MODELS) $(3) scripts/scan/scan_flush_tb.sv, \
		$(IVERILOG) -g2012 -s scan_flush_tb $(2) -o $(1)/obj/scan_flush $(SCAN_MODELS) $(3) scripts/scan/scan_flush_tb.sv) \
		> $(1)/build.log 2>&1 || { echo "scan-flush: the model in $(1) does not build"; grep -m 5 -i error $(1)/build.log; exit 1; }
endef

# Run a model against a chain summary and keep its log.
# $(1) model folder, $(2) summary, $(3) log
# Verilator has no unknown value, so every flop starts from a random value instead, and any bit that still
# depends on it after the chain is full shows up as a mismatch.
define scan_run
	@set -o pipefail; $(if $(filter verilator,$(SCAN_SIMULATOR)), \
		$(1)/obj/scan_flush +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED), \
		vvp -n $(1)/obj/scan_flush) +trace=$(2) +seed=$(SCAN_SEED) | tee $(3) | grep --line-buffered -v '^- '
endef

$(SCAN_DIR)/cells.v: scripts/scan/cell_models.tcl
	@mkdir -p $(@D)
	@echo "scan-flush: writing the cell models from the Liberty"
	@test -n "$(FLOW_HOME)" || { echo "scan-flush: FLOW_HOME is not set"; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) SCAN_CELLS=$@.new yosys -q -l $(SCAN_DIR)/cells.log -c $<
	@if grep 'Ignoring cell' $(SCAN_DIR)/cells.log | grep -v 'Ignoring cell ICG'; then \
		echo "scan-flush: the Liberty holds cells without a function besides the clock gates"; exit 1; fi
	@mv $@.new $@

# stitched netlists and their chains
$(SCAN_DIR)/%/stitched.v: scripts/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan-flush: $*: writing the stitched netlist from $(SCAN_DATABASE)"
	@SCAN_DATABASE=$(SCAN_DATABASE) SCAN_NETLIST=$@.new openroad -no_init -exit $< > $(@D)/stitched.log 2>&1 || \
		{ echo "scan-flush: cannot write $@"; tail -3 $(@D)/stitched.log; exit 1; }
	@mv $@.new $@

$(SCAN_DIR)/jfp_tile/stitched.v: SCAN_DATABASE = $(SCAN_TILE_DATABASE)
$(SCAN_DIR)/jfp_tile/stitched.v: $(SCAN_TILE_DATABASE)
$(SCAN_DIR)/jfp_top/stitched.v: SCAN_DATABASE = $(SCAN_TOP_DATABASE)
$(SCAN_DIR)/jfp_top/stitched.v: $(SCAN_TOP_DATABASE)

$(SCAN_DIR)/jfp_tile/stitched.json: $(SCAN_DIR)/jfp_tile/stitched.v $(SCAN_MODELS) scripts/scan/trace_chains.py
	@$(SCAN_TRACE) --top jfp_tile --netlist $< --map $@.new > $(@D)/stitched_trace.log || \
		{ cat $(@D)/stitched_trace.log; echo "scan-flush: the stitched tile does not trace"; exit 1; }
	@mv $@.new $@

$(SCAN_DIR)/jfp_top/stitched.json: $(SCAN_DIR)/jfp_top/stitched.v $(SCAN_DIR)/jfp_tile/stitched.v $(SCAN_MODELS) scripts/scan/trace_chains.py
	@$(SCAN_TRACE) --top jfp_top --netlist $< --netlist $(SCAN_DIR)/jfp_tile/stitched.v --map $@.new > $(@D)/stitched_trace.log || \
		{ cat $(@D)/stitched_trace.log; echo "scan-flush: the stitched top does not trace"; exit 1; }
	@mv $@.new $@

# model inputs by level
$(SCAN_DIR)/jfp_tile/$(SCAN_SIMULATOR).inputs: FORCE
	$(call scan_stamp,sha256sum $(SCAN_TILE_NETLIST) $(SCAN_MODELS) scripts/scan/scan_flush_tb.sv)

$(SCAN_DIR)/jfp_top/$(SCAN_SIMULATOR).inputs: FORCE
	$(call scan_stamp,sha256sum $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_MODELS) scripts/scan/scan_flush_tb.sv)

$(SCAN_DIR)/jfp_tile/$(SCAN_SIMULATOR).done: $(SCAN_DIR)/jfp_tile/$(SCAN_SIMULATOR).inputs $(SCAN_MODELS)
	$(call scan_build,$(SCAN_DIR)/jfp_tile/$(SCAN_SIMULATOR),,$(SCAN_TILE_NETLIST))
	@touch $@

$(SCAN_DIR)/jfp_top/$(SCAN_SIMULATOR).done: $(SCAN_DIR)/jfp_top/$(SCAN_SIMULATOR).inputs $(SCAN_MODELS)
	$(call scan_build,$(SCAN_DIR)/jfp_top/$(SCAN_SIMULATOR),-DSCAN_FLUSH_TOP,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
	@touch $@

# Trace the netlist under test, then flush it. A trace that finds a fault still writes its summary when it can,
# so that the flush runs and reports as well.
# $(1) level, $(2) netlists, $(3) chain clocks
define scan_flush
	@test -n "$(3)" || { echo "scan-flush: $(1): no chain clocks are set in flow/$(1)/layout.mk"; exit 1; }
	@echo "scan-flush: $(1): tracing $(firstword $(2))"
	@rm -f $(SCAN_DIR)/$(1)/chains.txt
	@$(SCAN_TRACE) --top $(1) $(addprefix --netlist ,$(2)) --expect $(3) --reference $(SCAN_DIR)/$(1)/stitched.json \
		--map $(SCAN_DIR)/$(1)/chains.json --summary $(SCAN_DIR)/$(1)/chains.txt | tee $(SCAN_DIR)/$(1)/trace.log
	@test -s $(SCAN_DIR)/$(1)/chains.txt || { echo "scan-flush: $(1): FAIL, the chains do not trace"; exit 1; }
	@echo "scan-flush: $(1): flushing every chain ($(SCAN_SIMULATOR), seed $(SCAN_SEED))"
	$(call scan_run,$(SCAN_DIR)/$(1)/$(SCAN_SIMULATOR),$(SCAN_DIR)/$(1)/chains.txt,$(SCAN_DIR)/$(1)/flush.log)
	@grep -q '^trace: PASS' $(SCAN_DIR)/$(1)/trace.log || { echo "scan-flush: $(1): FAIL, see the trace above"; exit 1; }
	@grep -qx 'SCAN FLUSH PASS' $(SCAN_DIR)/$(1)/flush.log || { echo "scan-flush: $(1): FAIL, see $(SCAN_DIR)/$(1)/flush.log"; exit 1; }
	@echo "scan-flush: $(1): every chain delivers its pattern"
endef

scan-flush-tile: $(SCAN_DIR)/jfp_tile/stitched.json $(SCAN_DIR)/jfp_tile/$(SCAN_SIMULATOR).done
	$(call scan_flush,jfp_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_CHAINS))

scan-flush-top: $(SCAN_DIR)/jfp_top/stitched.json $(SCAN_DIR)/jfp_top/$(SCAN_SIMULATOR).done
	$(call scan_flush,jfp_top,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_TOP_CHAINS))

# Run the levels one after the other, so that no more than one model builds at a time.
scan-flush:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-tile
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-top
	@echo "scan-flush: both levels pass"

# self-test on the tile
# A chain cut in two must fail both the trace and the flush. A swap of two neighbours keeps every length and
# polarity, so the flush cannot see it and the trace's comparison with the stitched netlist must. A summary that
# disagrees with the intact tile by one flop must fail the flush.
SCAN_SELFTEST = $(SCAN_DIR)/selftest
SCAN_SELFTEST_CHAIN = 3

scan-flush-selftest: scan-flush-tile
	@mkdir -p $(SCAN_SELFTEST)
	@echo "scan-flush-selftest: cutting chain $(SCAN_SELFTEST_CHAIN)"
	@$(PYTHON) scripts/scan/break_chain.py --netlist $(SCAN_TILE_NETLIST) --map $(SCAN_DIR)/jfp_tile/chains.json \
		--chain $(SCAN_SELFTEST_CHAIN) --fault cut --out $(SCAN_SELFTEST)/cut.v
	@! $(SCAN_TRACE) --top jfp_tile --netlist $(SCAN_SELFTEST)/cut.v --reference $(SCAN_DIR)/jfp_tile/stitched.json \
		--map $(SCAN_SELFTEST)/cut.json > $(SCAN_SELFTEST)/cut_trace.log || { echo "scan-flush-selftest: the trace passes the cut chain"; exit 1; }
	@grep 'trace: FAIL chain $(SCAN_SELFTEST_CHAIN) ends after' $(SCAN_SELFTEST)/cut_trace.log || \
		{ echo "scan-flush-selftest: the trace does not find the cut"; cat $(SCAN_SELFTEST)/cut_trace.log; exit 1; }
	$(call scan_build,$(SCAN_SELFTEST)/cut_$(SCAN_SIMULATOR),,$(SCAN_SELFTEST)/cut.v)
	$(call scan_run,$(SCAN_SELFTEST)/cut_$(SCAN_SIMULATOR),$(SCAN_DIR)/jfp_tile/chains.txt,$(SCAN_SELFTEST)/cut_flush.log) > /dev/null
	@grep 'FAIL chain $(SCAN_SELFTEST_CHAIN) ' $(SCAN_SELFTEST)/cut_flush.log && grep -qx 'SCAN FLUSH FAIL' $(SCAN_SELFTEST)/cut_flush.log || \
		{ echo "scan-flush-selftest: the flush passes the cut chain"; exit 1; }
	@echo "scan-flush-selftest: swapping two neighbours in chain $(SCAN_SELFTEST_CHAIN)"
	@$(PYTHON) scripts/scan/break_chain.py --netlist $(SCAN_TILE_NETLIST) --map $(SCAN_DIR)/jfp_tile/chains.json \
		--chain $(SCAN_SELFTEST_CHAIN) --fault swap --out $(SCAN_SELFTEST)/swap.v
	@! $(SCAN_TRACE) --top jfp_tile --netlist $(SCAN_SELFTEST)/swap.v --reference $(SCAN_DIR)/jfp_tile/stitched.json \
		--map $(SCAN_SELFTEST)/swap.json > $(SCAN_SELFTEST)/swap_trace.log || { echo "scan-flush-selftest: the trace passes the swap"; exit 1; }
	@grep 'trace: FAIL chain $(SCAN_SELFTEST_CHAIN) order differs' $(SCAN_SELFTEST)/swap_trace.log || \
		{ echo "scan-flush-selftest: the trace does not find the swap"; cat $(SCAN_SELFTEST)/swap_trace.log; exit 1; }
	@echo "scan-flush-selftest: flushing the intact tile against a trace one flop short"
	@awk '$$1 == $(SCAN_SELFTEST_CHAIN) { $$3 -= 1 } { print }' $(SCAN_DIR)/jfp_tile/chains.txt > $(SCAN_SELFTEST)/short.txt
	$(call scan_run,$(SCAN_DIR)/jfp_tile/$(SCAN_SIMULATOR),$(SCAN_SELFTEST)/short.txt,$(SCAN_SELFTEST)/short_flush.log) > /dev/null
	@grep 'FAIL chain $(SCAN_SELFTEST_CHAIN) differs from the trace' $(SCAN_SELFTEST)/short_flush.log || \
		{ echo "scan-flush-selftest: the flush accepts a wrong length"; exit 1; }
	@echo "scan-flush-selftest: every fault is caught"
