# Jackfruit-FP flat timing targets

FLAT_DIR ?= build/flat
FLAT_RESULTS ?= build/flow/results/asap7
FLAT_TOP_NETLIST ?= $(FLAT_RESULTS)/jfp_top/base/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_RESULTS)/jfp_top/base/6_final.spef
FLAT_TILE_NETLIST ?= $(FLAT_RESULTS)/jfp_tile/base/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_RESULTS)/jfp_tile/base/6_final.spef
FLAT_TOP_DEF ?= $(FLAT_RESULTS)/jfp_top/base/6_final.def
FLAT_THREADS ?= 4
FLAT_STA ?= sta
FLAT_REPORT ?= doc/clock_handoff.rst
FLAT_PORT_REPORT ?= doc/port_slack.rst
FLAT_RUN ?= the flat timing of commit $(shell git describe --always --dirty 2>/dev/null)
PYTHON ?= python3

FLAT_LAYOUT := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
FLAT_FIGURES := $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_DIR)/$(corner)/$(mode)/figures.txt))
FLAT_TILE_PORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(FLAT_DIR)/$(corner)/$(mode)/tile_ports.txt))
FLAT_SCRIPTS := scripts/signoff/timing_common.tcl

.PHONY: flat-timing flat-timing-selftest clock-report port-report port-report-selftest

# The platform lists each corner's cell views for the project's threshold voltages.
flat_views = $(MAKE) --no-print-directory -s -f $(CURDIR)/flow/orfs.mk DESIGN_CONFIG=$(CURDIR)/flow/jfp_tile/config.mk \
	WORK_HOME=$(CURDIR)/build/flow print-$(1) | sed -n 's/^$(1): //p'

$(FLAT_LAYOUT):
	@echo "flat-timing: $@ is missing; the flat timing reads the final layouts of both levels" >&2
	@exit 1

# one session for each corner and mode
# $(1) corner, $(2) mode, $(3) the platform's list of cell views, $(4) the session before, so that only one
# session runs at a time. Each also writes the slack of the port groups into ports.txt.
define flat_session
$(FLAT_DIR)/$(1)/$(2)/figures.txt: $(FLAT_LAYOUT) scripts/signoff/flat_timing.tcl $(FLAT_SCRIPTS) \
		constraints/jfp_top.sdc constraints/jfp_top.$(2).sdc | $(4)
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

# the tile alone under its own port budgets, for each corner and mode, after the flat timing
define tile_session
$(FLAT_DIR)/$(1)/$(2)/tile_ports.txt: $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) scripts/signoff/tile_ports.tcl \
		$(FLAT_SCRIPTS) constraints/jfp_tile.sdc constraints/jfp_tile.$(2).sdc | $(4)
	@mkdir -p $$(@D)
	@echo "flat-timing: $(1) corner, $(2) mode, tile alone (log $$(@D)/tile_sta.log)"
	@set -o pipefail; FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$$@ FLAT_LIBERTY="$$$$($(call flat_views,$(3)))" \
		FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
		$(FLAT_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/signoff/tile_ports.tcl 2>&1 | \
		tee $$(@D)/tile_sta.log | grep --line-buffered '^flat:' || \
		{ echo "flat-timing: the $(1) $(2) tile run failed"; grep '^Error' $$(@D)/tile_sta.log | tail -3; exit 1; }
endef

$(eval $(call tile_session,slow,func,WC_NLDM_LIB_FILES,$(FLAT_DIR)/fast/shift/figures.txt))
$(eval $(call tile_session,slow,shift,WC_NLDM_LIB_FILES,$(FLAT_DIR)/slow/func/tile_ports.txt))
$(eval $(call tile_session,fast,func,BC_NLDM_LIB_FILES,$(FLAT_DIR)/slow/shift/tile_ports.txt))
$(eval $(call tile_session,fast,shift,BC_NLDM_LIB_FILES,$(FLAT_DIR)/fast/func/tile_ports.txt))

flat-timing: $(FLAT_FIGURES)
	@echo "flat-timing: judging the figures of $(FLAT_DIR)"
	@set -o pipefail; $(PYTHON) scripts/signoff/clock_figures.py --dir $(FLAT_DIR) | tee $(FLAT_DIR)/clock_figures.log

# The H-tree's wire per layer comes from the top's routed DEF, which the flow's final report writes.
clock-report: $(FLAT_FIGURES)
	@echo "clock-report: writing $(FLAT_REPORT) from $(FLAT_DIR) and $(FLAT_TOP_DEF)"
	@$(PYTHON) scripts/signoff/clock_report.py --dir $(FLAT_DIR) --def $(FLAT_TOP_DEF) --out $(FLAT_REPORT)

# The port table is included by the plan (section "Timing budgets"). FLAT_RUN names the run for it, and goes
# through the environment so that any quote in it survives.
export FLAT_RUN
port-report: $(FLAT_FIGURES) $(FLAT_TILE_PORTS)
	@echo "port-report: writing $(FLAT_PORT_REPORT) from $(FLAT_DIR)"
	@$(PYTHON) scripts/signoff/port_report.py --dir $(FLAT_DIR) --out $(FLAT_PORT_REPORT) --run "$$FLAT_RUN"

# self-tests
# Each case copies a passing sample set, spoils one figure or file, and must be rejected for that reason.
# $(1) self-test, $(2) its folder, $(3) function of a folder that writes the sample set into it, $(4) function of a
# folder that reads the set in it
define selftest_sample
	@rm -rf $(2) && mkdir -p $(2)
	@$(call $(3),$(2)/good)
	@$(call $(4),$(2)/good) > $(2)/good.log 2>&1 || \
		{ echo "$(1): the sample set does not pass"; tail -3 $(2)/good.log; exit 1; }
	@echo "$(1): the sample set passes: $$(tail -1 $(2)/good.log)"
endef

# $(1) self-test, $(2) its folder, $(3) case, $(4) command run inside the copy, $(5) text the refusal must contain,
# $(6) function of a folder that reads the set in it
define selftest_reject
	@rm -rf $(2)/$(3) && cp -r $(2)/good $(2)/$(3)
	@cd $(2)/$(3) && $(4)
	@if $(call $(6),$(2)/$(3)) > $(2)/$(3).log 2>&1; then echo "$(1): $(3) was accepted"; exit 1; fi
	@grep -q -- '$(5)' $(2)/$(3).log || \
		{ echo "$(1): $(3) was rejected for another reason"; tail -3 $(2)/$(3).log; exit 1; }
	@echo "$(1): $(3) rejected: $$(grep -m1 -- '$(5)' $(2)/$(3).log | tr -s ' ')"
endef

# self-test of the judge and the clock report
FLAT_SELFTEST := $(FLAT_DIR)/selftest
flat_check = $(PYTHON) scripts/signoff/clock_figures.py --dir $(1)
report_check = $(PYTHON) scripts/signoff/clock_report.py --dir $(1) --def $(1)/6_final.def --out $(1)/clock_handoff.rst
flat_sample = $(PYTHON) scripts/signoff/clock_figures.py --sample $(1) && \
	$(PYTHON) scripts/signoff/htree_layers.py --sample $(1)/6_final.def

# $(1) case, $(2) command run inside the copy, $(3) text the judge must print
flat_reject = $(call selftest_reject,flat-timing-selftest,$(FLAT_SELFTEST),$(1),$(2),$(3),flat_check)
report_reject = $(call selftest_reject,flat-timing-selftest,$(FLAT_SELFTEST),$(1),$(2),$(3),report_check)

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
report_spoil_def = rm 6_final.def
report_spoil_net = sed -i 's/^- htree_west_net /- htree_west_net_1 /' 6_final.def
report_spoil_wire = sed -i '/^- htree_east_net /,/;$$/{/ROUTED\|NEW/d}' 6_final.def

flat-timing-selftest:
	$(call selftest_sample,flat-timing-selftest,$(FLAT_SELFTEST),flat_sample,flat_check)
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
	@$(call report_check,$(FLAT_SELFTEST)/good) > $(FLAT_SELFTEST)/report.log 2>&1 || \
		{ echo "flat-timing-selftest: the clock report refuses the sample set"; tail -3 $(FLAT_SELFTEST)/report.log; exit 1; }
	@grep -q '^H-tree wire length per layer$$' $(FLAT_SELFTEST)/good/clock_handoff.rst || \
		{ echo "flat-timing-selftest: the clock report has no H-tree table"; exit 1; }
	$(call report_reject,report_without_def,$(report_spoil_def),6_final.def is missing)
	$(call report_reject,report_net_missing,$(report_spoil_net),no routed wire on the H-tree nets htree_west_net)
	$(call report_reject,report_net_unrouted,$(report_spoil_wire),no routed wire on the H-tree nets htree_east_net)
	@echo "flat-timing-selftest: every spoiled set was rejected"

# self-test of the port table
PORT_SELFTEST := $(FLAT_DIR)/port_selftest
port_check = $(PYTHON) scripts/signoff/port_report.py --out $(1).rst --dir $(1)
port_sample = $(PYTHON) scripts/signoff/port_report.py --sample $(1)

# $(1) case, $(2) command run inside the copy, $(3) text the refusal must contain
port_reject = $(call selftest_reject,port-report-selftest,$(PORT_SELFTEST),$(1),$(2),$(3),port_check)

port_spoil_end = sed -i '/^\[end\]$$/d' fast/shift/ports.txt
port_spoil_pin = sed -i '0,/^tile fill in u_tile_se /{/^tile fill in u_tile_se /d}' slow/func/ports.txt
port_spoil_budget = sed -i 's/^tile ray_in in delay 707.5 0.0$$/tile ray_in in delay 707.5 mixed/' slow/shift/tile_ports.txt
port_spoil_file = rm fast/func/tile_ports.txt
port_spoil_group = sed -i '/^top ahb out 2 /d' slow/func/ports.txt
port_spoil_split = sed -i '/^tile ray_in_data in /d' fast/shift/tile_ports.txt
port_spoil_number = sed -i 's/^tile drain out 2 12.50 /tile drain out 2 12,50 /' fast/func/tile_ports.txt

port-report-selftest:
	$(call selftest_sample,port-report-selftest,$(PORT_SELFTEST),port_sample,port_check)
	$(call port_reject,cut_short,$(port_spoil_end),cut short)
	$(call port_reject,pin_missing,$(port_spoil_pin),lists 7 pins of tile fill in)
	$(call port_reject,mixed_budget,$(port_spoil_budget),have different budgets)
	$(call port_reject,missing_file,$(port_spoil_file),tile_ports.txt is missing)
	$(call port_reject,missing_group,$(port_spoil_group),has no top ahb out)
	$(call port_reject,unsplit_ray_in,$(port_spoil_split),has no tile ray_in_data in)
	$(call port_reject,unparsed_number,$(port_spoil_number),is not a number)
	@echo "port-report-selftest: every spoiled set was refused"
