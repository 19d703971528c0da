# Layout figures

LAYOUT_FIGURES_DIR := build/layout_figures
LAYOUT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
LAYOUT_LEVELS := jfp_tile jfp_top
LAYOUT_MODES := func shift
LAYOUT_RESULTS = build/flow/results/asap7/$(1)/base
LAYOUT_FIGURES_TOOL = openroad -no_init -no_splash -exit $(CURDIR)/scripts/signoff/layout_figures.tcl

# final layouts
LAYOUT_DB_jfp_tile ?= $(call LAYOUT_RESULTS,jfp_tile)/6_final.odb
LAYOUT_SPEF_jfp_tile ?= $(call LAYOUT_RESULTS,jfp_tile)/6_final.spef
LAYOUT_DB_jfp_top ?= $(call LAYOUT_RESULTS,jfp_top)/6_final.odb
LAYOUT_SPEF_jfp_top ?= $(call LAYOUT_RESULTS,jfp_top)/6_final.spef

# specification targets
# The outline is fixed by the utilization at the start of placement. The top's is taken over its spine.
LAYOUT_START_jfp_tile := 54
LAYOUT_START_jfp_top := 52
LAYOUT_TILE_VIEWS := build/flow/jfp_tile/abstract

# $(1) level, $(2) session: areas, or a mode for the clock-pin slew
layout_settings = LAYOUT_FIGURES_LEVEL=$(1) LAYOUT_FIGURES_DB=$(LAYOUT_DB_$(1)) \
	LAYOUT_FIGURES_FLOORPLAN=$(call LAYOUT_RESULTS,$(1))/2_floorplan.odb \
	LAYOUT_FIGURES_UTILIZATION=$(LAYOUT_START_$(1)) \
	LAYOUT_FIGURES_MODE=$(filter-out areas,$(2)) LAYOUT_FIGURES_SDC=$(if $(filter-out areas,$(2)),constraints/$(1).$(2).sdc) \
	LAYOUT_FIGURES_SPEF=$(LAYOUT_SPEF_$(1)) LAYOUT_FIGURES_VIEWS=$(LAYOUT_TILE_VIEWS)

# Run one session, showing its progress and figures and keeping the whole output in the log.
# $(1) log, $(2) settings
define layout_run
	@mkdir -p $(dir $(1))
	@set -o pipefail; $(2) $(LAYOUT_FIGURES_TOOL) 2>&1 | tee $(1) | grep --line-buffered -E '^(FIGURE|layout_figures:|Error|\[ERROR)'
endef

define layout_session
.PHONY: layout-figures-$(1)-$(2)
layout-figures-$(1)-$(2):
	@echo "layout-figures: $(1) $(2) (log $(LAYOUT_FIGURES_DIR)/$(1)/$(2).log)"
	$$(call layout_run,$(LAYOUT_FIGURES_DIR)/$(1)/$(2).log,$$(call layout_settings,$(1),$(2)))
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach session,areas $(LAYOUT_MODES),$(eval $(call layout_session,$(level),$(session)))))
LAYOUT_SESSIONS := $(foreach level,$(LAYOUT_LEVELS),$(foreach session,areas $(LAYOUT_MODES),layout-figures-$(level)-$(session)))

# both levels
# The sessions run four at a time whatever make's own -j, and every one runs even after a failure.
LAYOUT_LOGS = $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_FIGURES_DIR)/$(level)/*.log)
.PHONY: layout-figures layout-figures-selftest
layout-figures:
	@mkdir -p $(LAYOUT_FIGURES_DIR)
	@rm -f $(LAYOUT_LOGS) $(LAYOUT_FIGURES_DIR)/figures.txt
	@status=0; $(MAKE) --no-print-directory -f $(LAYOUT_MAKEFILE) -k -j4 $(LAYOUT_SESSIONS) || status=1; \
	cat $(LAYOUT_LOGS) 2>/dev/null | grep '^FIGURE' > $(LAYOUT_FIGURES_DIR)/figures.txt; \
	echo "layout-figures: $$(grep -c . $(LAYOUT_FIGURES_DIR)/figures.txt) figures, $$(grep -c ' FAIL$$' $(LAYOUT_FIGURES_DIR)/figures.txt) failing, listed in $(LAYOUT_FIGURES_DIR)/figures.txt"; \
	if [ $$status -ne 0 ]; then echo "layout-figures: failed"; exit 1; fi
	@echo "layout-figures: both levels pass"

# self-test
# Each bad input must be rejected, for its own reason. The spoiled layouts and constraints are made from the
# tile's final layout.
LAYOUT_SELFTEST_DIR := $(LAYOUT_FIGURES_DIR)/selftest
LAYOUT_SELFTEST_LEVEL := jfp_tile

define layout_spoil_tcl
# Spoiled tile layout

read_db $::env(SPOIL_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set kind $::env(SPOIL_KIND)

# sum the standard cells
set area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend cells $inst
}

if {$kind eq "slvt"} {
    # swap cells to SLVT until 35% of them are
    set wanted [expr {int(ceil(0.35 * [llength $cells]))}]
    foreach inst $cells { if {[string match *_SL [[$inst getMaster] getName]]} { incr wanted -1 } }
    foreach inst $cells {
        if {$wanted <= 0} break
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
        set twin [$db findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr wanted -1
    }
    puts "spoil: [llength $cells] cells, SLVT swaps done"
} else {
    # add delay cells, or buffers named as hold repair names them, to 15% of the cell area
    set master [$db findMaster [expr {$kind eq "hb" ? "HB4xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
    set each [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set count [expr {int(ceil(0.15 * $area / 0.85 / $each))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $master [expr {$kind eq "hb" ? "spare_delay_$index" : "hold_spare_$index"}]
    }
    puts "spoil: $count [$master getName] added to $area um2"
}
write_db $::env(SPOIL_TARGET)
endef

$(LAYOUT_SELFTEST_DIR):
	@mkdir -p $@

$(LAYOUT_SELFTEST_DIR)/spoil.tcl: export LAYOUT_SPOIL_TCL = $(value layout_spoil_tcl)
$(LAYOUT_SELFTEST_DIR)/spoil.tcl: scripts/signoff/layout.mk | $(LAYOUT_SELFTEST_DIR)
	@printf '%s\n' "$$LAYOUT_SPOIL_TCL" > $@

# A clock-path limit far below any tree's slew, and a limit command that cannot be read.
$(LAYOUT_SELFTEST_DIR)/tight.sdc: scripts/signoff/layout.mk | $(LAYOUT_SELFTEST_DIR)
	@printf '%s\n' 'source $(CURDIR)/constraints/$(LAYOUT_SELFTEST_LEVEL).func.sdc' 'set_max_transition -clock_path 10 [get_clocks clk]' > $@
$(LAYOUT_SELFTEST_DIR)/broken.sdc: scripts/signoff/layout.mk | $(LAYOUT_SELFTEST_DIR)
	@printf '%s\n' 'source $(CURDIR)/constraints/$(LAYOUT_SELFTEST_LEVEL).func.sdc' 'set_max_transition -clock_path 10 [get_clocks clk] clk' > $@

# $(1) case, $(2) settings, $(3) pattern of the line that names the reason
define layout_reject
	@echo "layout-figures-selftest: $(1)"
	@if $(2) $(LAYOUT_FIGURES_TOOL) > $(LAYOUT_SELFTEST_DIR)/$(1).log 2>&1; then \
		echo "layout-figures-selftest: $(1) was accepted"; exit 1; fi
	@grep -q -E '$(3)' $(LAYOUT_SELFTEST_DIR)/$(1).log || \
		{ echo "layout-figures-selftest: $(1) failed for another reason"; grep -E '^(FIGURE|Error)' $(LAYOUT_SELFTEST_DIR)/$(1).log; exit 1; }
	@echo "layout-figures-selftest: $(1) rejected: $$(grep -m1 -E '$(3)' $(LAYOUT_SELFTEST_DIR)/$(1).log)"
endef

LAYOUT_SELFTEST_AREAS = $(call layout_settings,$(LAYOUT_SELFTEST_LEVEL),areas)
LAYOUT_SELFTEST_CASES := control hb hold_named slvt target missing clock_limit broken_sdc

.PHONY: $(addprefix layout-selftest-,$(LAYOUT_SELFTEST_CASES))

# The untouched layout must pass the figures that the spoiled copies fail.
layout-selftest-control: | $(LAYOUT_SELFTEST_DIR)
	@echo "layout-figures-selftest: control"
	@$(LAYOUT_SELFTEST_AREAS) $(LAYOUT_FIGURES_TOOL) > $(LAYOUT_SELFTEST_DIR)/control.log 2>&1 || true
	@for name in hold_buffer_area slvt_share starting_utilization; do \
		grep -q "^FIGURE.* $$name .* PASS$$" $(LAYOUT_SELFTEST_DIR)/control.log || \
			{ echo "layout-figures-selftest: the untouched layout does not pass $$name"; exit 1; }; \
	done
	@echo "layout-figures-selftest: control passes hold_buffer_area, slvt_share and starting_utilization"

layout-selftest-hb layout-selftest-hold_named layout-selftest-slvt: layout-selftest-%: $(LAYOUT_SELFTEST_DIR)/spoil.tcl
	@echo "layout-figures-selftest: spoiling a copy ($*)"
	@SPOIL_KIND=$* SPOIL_SOURCE=$(LAYOUT_DB_$(LAYOUT_SELFTEST_LEVEL)) SPOIL_TARGET=$(LAYOUT_SELFTEST_DIR)/$*.odb \
		openroad -no_init -no_splash -exit $< > $(LAYOUT_SELFTEST_DIR)/spoil_$*.log 2>&1 || \
		{ echo "layout-figures-selftest: the $* copy could not be made"; tail -3 $(LAYOUT_SELFTEST_DIR)/spoil_$*.log; exit 1; }
	$(call layout_reject,$*,$(LAYOUT_SELFTEST_AREAS) LAYOUT_FIGURES_DB=$(LAYOUT_SELFTEST_DIR)/$*.odb,^FIGURE.* $(if $(filter slvt,$*),slvt_share,hold_buffer_area) .* FAIL$$)

layout-selftest-target: | $(LAYOUT_SELFTEST_DIR)
	$(call layout_reject,target,$(LAYOUT_SELFTEST_AREAS) LAYOUT_FIGURES_UTILIZATION=40,^FIGURE.* starting_utilization .* FAIL$$)

layout-selftest-missing: | $(LAYOUT_SELFTEST_DIR)
	$(call layout_reject,missing,$(LAYOUT_SELFTEST_AREAS) LAYOUT_FIGURES_FLOORPLAN=$(LAYOUT_SELFTEST_DIR)/absent.odb,absent.odb is missing)

layout-selftest-clock_limit: $(LAYOUT_SELFTEST_DIR)/tight.sdc
	$(call layout_reject,clock_limit,$(call layout_settings,$(LAYOUT_SELFTEST_LEVEL),func) LAYOUT_FIGURES_SDC=$<,^FIGURE.* clock_pin_slew_func_slow_clk .* FAIL$$)

layout-selftest-broken_sdc: $(LAYOUT_SELFTEST_DIR)/broken.sdc
	$(call layout_reject,broken_sdc,$(call layout_settings,$(LAYOUT_SELFTEST_LEVEL),func) LAYOUT_FIGURES_SDC=$<,broken.sdc cannot be read)

layout-figures-selftest:
	@$(MAKE) --no-print-directory -f $(LAYOUT_MAKEFILE) -k -j4 $(addprefix layout-selftest-,$(LAYOUT_SELFTEST_CASES)) || \
		{ echo "layout-figures-selftest: failed"; exit 1; }
	@echo "layout-figures-selftest: every bad input is rejected"
