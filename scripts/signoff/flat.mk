# Jackfruit-FP flat timing targets

FLAT_DIR ?= build/flat
FLAT_RESULTS ?= build/flow/results/asap7
FLAT_TOP_NETLIST ?= $(FLAT_RESULTS)/jfp_top/base/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_RESULTS)/jfp_top/base/6_final.spef
FLAT_TILE_NETLIST ?= $(FLAT_RESULTS)/jfp_tile/base/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_RESULTS)/jfp_tile/base/6_final.spef
FLAT_THREADS ?= 4
FLAT_STA ?= sta
FLAT_REPORT ?= doc/clock_handoff.rst
PYTHON ?= python3

FLAT_LAYOUT := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
FLAT_FIGURES := $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_DIR)/$(corner)/$(mode)/figures.txt))

.PHONY: flat-timing flat-timing-selftest clock-report

# The platform lists each corner's cell views for the project's threshold voltages.
flat_views = $(MAKE) --no-print-directory -s -f $(CURDIR)/flow/orfs.mk DESIGN_CONFIG=$(CURDIR)/flow/jfp_tile/config.mk \
	WORK_HOME=$(CURDIR)/build/flow print-$(1) | sed -n 's/^$(1): //p'

$(FLAT_LAYOUT):
	@echo "flat-timing: $@ is missing; the flat timing reads the final layouts of both levels" >&2
	@exit 1

# one session for each corner and mode
# $(1) corner, $(2) mode, $(3) the platform's list of cell views, $(4) the session before, so that only one
# session runs at a time
define flat_session
$(FLAT_DIR)/$(1)/$(2)/figures.txt: $(FLAT_LAYOUT) scripts/signoff/flat_timing.tcl constraints/jfp_top.sdc \
		constraints/jfp_top.$(2).sdc | $(4)
	@mkdir -p $$(@D)
	@echo "flat-timing: $(1) corner, $(2) mode (log $$(@D)/sta.log)"
	@set -o pipefail; FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$$@ FLAT_LIBERTY="$$$$($(call flat_views,$(3)))" \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
		$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/signoff/flat_timing.tcl 2>&1 | \
		tee $$(@D)/sta.log | grep --line-buffered '^flat:' || \
		{ echo "flat-timing: the $(1) $(2) session failed"; grep '^Error' $$(@D)/sta.log | tail -3; exit 1; }
endef

$(eval $(call flat_session,slow,func,WC_NLDM_LIB_FILES,))
$(eval $(call flat_session,slow,shift,WC_NLDM_LIB_FILES,$(FLAT_DIR)/slow/func/figures.txt))
$(eval $(call flat_session,fast,func,BC_NLDM_LIB_FILES,$(FLAT_DIR)/slow/shift/figures.txt))
$(eval $(call flat_session,fast,shift,BC_NLDM_LIB_FILES,$(FLAT_DIR)/fast/func/figures.txt))

flat-timing: $(FLAT_FIGURES)
	@echo "flat-timing: judging the figures of $(FLAT_DIR)"
	@set -o pipefail; $(PYTHON) scripts/signoff/clock_figures.py --dir $(FLAT_DIR) | tee $(FLAT_DIR)/clock_figures.log

clock-report: $(FLAT_FIGURES)
	@echo "clock-report: writing $(FLAT_REPORT) from $(FLAT_DIR)"
	@$(PYTHON) scripts/signoff/clock_report.py --dir $(FLAT_DIR) --out $(FLAT_REPORT)

# self-test of the judge
# Each case copies a passing sample set, spoils one figure or file, and must be rejected for that reason.
FLAT_SELFTEST := $(FLAT_DIR)/selftest

# $(1) case, $(2) command run inside the copy, $(3) text the judge must print
define flat_reject
	@rm -rf $(FLAT_SELFTEST)/$(1) && cp -r $(FLAT_SELFTEST)/good $(FLAT_SELFTEST)/$(1)
	@cd $(FLAT_SELFTEST)/$(1) && $(2)
	@if $(PYTHON) scripts/signoff/clock_figures.py --dir $(FLAT_SELFTEST)/$(1) > $(FLAT_SELFTEST)/$(1).log 2>&1; then \
		echo "flat-timing-selftest: $(1) passed the judge"; exit 1; fi
	@grep -q -- '$(3)' $(FLAT_SELFTEST)/$(1).log || \
		{ echo "flat-timing-selftest: $(1) was rejected for another reason"; tail -3 $(FLAT_SELFTEST)/$(1).log; exit 1; }
	@echo "flat-timing-selftest: $(1) rejected: $$(grep -m1 -- '$(3)' $(FLAT_SELFTEST)/$(1).log | tr -s ' ')"
endef

flat_spoil_tap = sed -i 's|^u_tile_se/clk [0-9.]* |u_tile_se/clk 340.00 |' slow/func/figures.txt
flat_spoil_section = sed -i '/^\[taps\]/,/^\[clk_sinks\]/{/^\[clk_sinks\]/!d}' fast/shift/figures.txt
flat_spoil_link = sed -i 's/^link_ne_nw \([-0-9.]*\) [-0-9.]*$$/link_ne_nw \1 -3.00/' slow/shift/figures.txt
flat_spoil_link_none = sed -i 's/^link_sw_nw \([-0-9.]*\) [-0-9.]*$$/link_sw_nw \1 none/' fast/func/figures.txt
flat_spoil_file = rm fast/func/figures.txt
flat_spoil_number = sed -i '0,/^top register /s/^top register [0-9.]*/top register 5x0.00/' slow/func/figures.txt
flat_spoil_empty = sed -i '/ bus_flop_[0-9]*\/CLK$$/d' slow/shift/figures.txt
flat_spoil_end = sed -i '/^\[end\]$$/d' fast/shift/figures.txt
flat_spoil_insertion = sed -i 's|^top register [0-9.]* \([0-9.]*\) top/flop_7/CLK$$|top register 600.00 \1 top/flop_7/CLK|' slow/shift/figures.txt
flat_spoil_skew = sed -i 's|^u_tile_nw register [0-9.]* \([0-9.]*\) u_tile_nw/flop_3/CLK$$|u_tile_nw register 450.00 \1 u_tile_nw/flop_3/CLK|' fast/func/figures.txt
flat_spoil_lead = sed -i 's|^u_tile_ne macro [0-9.]* [0-9.]* u_tile_ne/ram_2/clk$$|u_tile_ne macro 512.00 460.80 u_tile_ne/ram_2/clk|' slow/func/figures.txt
flat_spoil_setup = sed -i 's/^all [-0-9.]* /all -1.00 /' fast/shift/figures.txt
flat_spoil_unclocked = sed -i -e 's/^unclocked_sinks 0$$/unclocked_sinks 1/' \
	-e 's|^\[unclocked_sinks\]$$|&\nclk u_tile_sw register u_tile_sw/gated_flop/CLK|' slow/shift/figures.txt
flat_spoil_black_box = sed -i 's/^black_boxes 0$$/black_boxes 2/' slow/func/figures.txt

flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@$(PYTHON) scripts/signoff/clock_figures.py --sample $(FLAT_SELFTEST)/good
	@$(PYTHON) scripts/signoff/clock_figures.py --dir $(FLAT_SELFTEST)/good > $(FLAT_SELFTEST)/good.log 2>&1 || \
		{ echo "flat-timing-selftest: the sample set does not pass"; tail -3 $(FLAT_SELFTEST)/good.log; exit 1; }
	@echo "flat-timing-selftest: the sample set passes: $$(tail -1 $(FLAT_SELFTEST)/good.log)"
	$(call flat_reject,tap_spread_40ps,$(flat_spoil_tap),FAIL.*slow func.*tap spread)
	$(call flat_reject,missing_section,$(flat_spoil_section),section \[taps\] is missing)
	$(call flat_reject,negative_link_hold,$(flat_spoil_link),FAIL.*slow shift.*neighbor hold.*ne->nw)
	$(call flat_reject,link_without_paths,$(flat_spoil_link_none),no hold path on the link sw->nw)
	$(call flat_reject,missing_file,$(flat_spoil_file),fast/func/figures.txt is missing)
	$(call flat_reject,unparsed_number,$(flat_spoil_number),5x0.00. is not a number)
	$(call flat_reject,empty_section,$(flat_spoil_empty),section \[hclk_sinks\] is empty)
	$(call flat_reject,cut_short,$(flat_spoil_end),cut short)
	$(call flat_reject,insertion_600ps,$(flat_spoil_insertion),FAIL.*slow shift.*insertion delay)
	$(call flat_reject,skew_132ps,$(flat_spoil_skew),FAIL.*fast func.*skew)
	$(call flat_reject,macro_lead_35ps,$(flat_spoil_lead),FAIL.*slow func.*macro clock lead.*tile level)
	$(call flat_reject,negative_setup,$(flat_spoil_setup),FAIL.*fast shift.*setup slack)
	$(call flat_reject,unclocked_sink,$(flat_spoil_unclocked),FAIL.*slow shift.*without their active clock edge)
	$(call flat_reject,black_box,$(flat_spoil_black_box),has black boxes)
	@echo "flat-timing-selftest: every spoiled set was rejected"
