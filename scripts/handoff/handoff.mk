# Jackfruit-FP hand-off views

# inputs and outputs
# The final layouts, the tile's abstract and sign-off's runs may be read from another tree's build.
HANDOFF_RESULTS ?= $(BUILD)/results/asap7
HANDOFF_TILE_VIEWS ?= $(BUILD)/jfp_tile/abstract
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
# largest difference between a readback slack and sign-off's (ps), derived in doc/handoff.rst
HANDOFF_TOLERANCE ?= 0.1
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
PYTHON ?= python3

handoff_results = $(HANDOFF_RESULTS)/$(1)/base
handoff_out = $(HANDOFF_DIR)/$(1)
handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
handoff_openroad = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/$(1).tcl
handoff_sta = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/$(1).tcl

# The level's own settings list each corner's cell and macro views, the tile's taken from HANDOFF_TILE_VIEWS.
# $(1) level, $(2) setting
handoff_views = $(MAKE) --no-print-directory -s -f $(CURDIR)/flow/orfs.mk DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK) JFP_TILE_VIEWS=$(abspath $(HANDOFF_TILE_VIEWS)) print-$(2) | sed -n 's/^$(2): //p'

# clock-gate views
# The kit's ICG views time the enabled clock arc only under a condition on ENA and SE, and OpenSTA then passes no
# edge through a gate that test_mode holds open, which leaves the registers behind it untimed in shift mode. The
# sessions read copies of the sequential views without that condition, so that they time those registers as
# sign-off does.
HANDOFF_KIT_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_GATE_VIEWS := $(HANDOFF_DIR)/liberty
HANDOFF_GATE_COPIES := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(HANDOFF_GATE_VIEWS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_GATE_VIEWS)/%.lib: $(HANDOFF_KIT_VIEWS)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational/ { print; armed = 1; next } \
		armed && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { armed = 0; next } { armed = 0; print }' $< > $@.new
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq $$(grep -c '^ *cell (ICG' $<) -a $$(grep -c '^ *cell (ICG' $<) -gt 0 || \
		{ echo "handoff: $< does not condition one clock arc of each ICG cell"; exit 1; }
	@mv $@.new $@

# $(1) level, $(2) corner
handoff_liberty = $(call handoff_views,$(1),$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES) | \
	sed 's|[^ ]*/\(asap7sc7p5t_SEQ_[^ ]*\.lib\)|$(abspath $(HANDOFF_GATE_VIEWS))/\1|g'

# The timing model is written without the clock ports' driving cells, which it would count into every arc.
HANDOFF_CLOCK_PORTS_jfp_top := clk hclk
handoff_nothing :=
handoff_space := $(handoff_nothing) $(handoff_nothing)

# Run one tool session, keeping its output in a log and showing its progress lines.
# $(1) log, $(2) settings and command
define handoff_session
	@set -o pipefail; $(2) 2>&1 | tee $(1) | { grep --line-buffered -E '^(handoff:|Error|\[ERROR)' || true; } || \
		{ echo "handoff: failed, see $(1)"; exit 1; }

endef

# constraints
# $(1) level, $(2) mode, $(3) corner
define handoff_constraints
	$(call handoff_session,$(call handoff_out,$(1))/logs/write_$(2)_$(3).log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
		HANDOFF_CORNER=$(3) HANDOFF_LIBERTY="$$($(call handoff_liberty,$(1),$(3)))" \
		HANDOFF_DB=$(call handoff_results,$(1))/6_final.odb HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
		HANDOFF_CONSTRAINTS=constraints/$(1).$(2).sdc HANDOFF_OUT=$(call handoff_out,$(1))/$(1)_$(2)_$(3).sdc \
		$(call handoff_openroad,write_sdc))
	@tclsh scripts/handoff/standalone_sdc.tcl $(call handoff_out,$(1))/$(1)_$(2)_$(3).sdc

endef

# abstract and timing model
# The tile's are the views that the top was built and signed with.
define handoff_abstract_jfp_tile
	cp $(HANDOFF_TILE_VIEWS)/jfp_tile.lef $(HANDOFF_TILE_VIEWS)/jfp_tile_slow.lib $(HANDOFF_TILE_VIEWS)/jfp_tile_fast.lib \
		$(call handoff_out,jfp_tile)/
endef

define handoff_abstract_jfp_top
	grep -v -E '^set_driving_cell .*\[get_ports \{($(subst $(handoff_space),|,$(HANDOFF_CLOCK_PORTS_jfp_top)))\}\]$$' \
		$(call handoff_results,jfp_top)/6_final.sdc > $(call handoff_out,jfp_top)/logs/model.sdc || true
	@test $$(( $$(wc -l < $(call handoff_results,jfp_top)/6_final.sdc) - $$(wc -l < $(call handoff_out,jfp_top)/logs/model.sdc) )) \
		-eq $(words $(HANDOFF_CLOCK_PORTS_jfp_top)) || \
		{ echo "handoff: 6_final.sdc does not set one driving cell on each of $(HANDOFF_CLOCK_PORTS_jfp_top)"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(call handoff_out,jfp_top)/logs/model_$(corner).log, \
		HANDOFF_LEVEL=jfp_top HANDOFF_CORNER=$(corner) HANDOFF_LIBERTY="$$($(call handoff_liberty,jfp_top,$(corner)))" \
		HANDOFF_DB=$(call handoff_results,jfp_top)/6_final.odb HANDOFF_SDC=$(call handoff_out,jfp_top)/logs/model.sdc \
		HANDOFF_SPEF=$(call handoff_spef,jfp_top,$(corner)) HANDOFF_OUT=$(call handoff_out,jfp_top)/jfp_top_$(corner).lib \
		$(call handoff_openroad,write_model)))
	$(call handoff_session,$(call handoff_out,jfp_top)/logs/lef.log,HANDOFF_LEVEL=jfp_top \
		HANDOFF_DB=$(call handoff_results,jfp_top)/6_final.odb HANDOFF_OUT=$(call handoff_out,jfp_top)/jfp_top.lef \
		$(call handoff_openroad,write_lef))
endef

# readback
# $(1) level, $(2) corner
define handoff_read_abstract
	$(call handoff_session,$(call handoff_out,$(1))/logs/read_views_$(2).log,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_TECH_LEF=$$($(call handoff_views,$(1),TECH_LEF)) HANDOFF_LEF=$(call handoff_out,$(1))/$(1).lef \
		HANDOFF_LIB=$(call handoff_out,$(1))/$(1)_$(2).lib HANDOFF_NETLIST=$(call handoff_out,$(1))/$(1).v \
		$(call handoff_openroad,read_views))
endef

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) figures
define handoff_time
	$(call handoff_session,$(strip $(5)).log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
		HANDOFF_LIBERTY="$$($(call handoff_liberty,$(1),$(3)))" HANDOFF_NETLIST=$(call handoff_out,$(1))/$(1).v \
		HANDOFF_SDC=$(strip $(4)) HANDOFF_SPEF=$(call handoff_out,$(1))/$(1)_$(3).spef HANDOFF_FIGURES=$(strip $(5)) \
		$(call handoff_sta,time_views))
endef

# The readback must equal the database, constraints and tile views that sign-off read.
handoff_same_jfp_tile = $(call handoff_out,jfp_tile)/jfp_tile.gds=jfp_tile/base/6_final.gds \
	$(call handoff_results,jfp_tile)/6_final.odb=jfp_tile/base/6_final.odb \
	$(foreach mode,$(HANDOFF_MODES),constraints/jfp_tile.$(mode).sdc=constraints/jfp_tile.$(mode).sdc)
handoff_same_jfp_top = $(call handoff_out,jfp_top)/jfp_top.gds=jfp_top/base/6_final.gds \
	$(call handoff_results,jfp_top)/6_final.odb=jfp_top/base/6_final.odb \
	$(foreach mode,$(HANDOFF_MODES),constraints/jfp_top.$(mode).sdc=constraints/jfp_top.$(mode).sdc) \
	$(foreach view,jfp_tile.lef jfp_tile_slow.lib jfp_tile_fast.lib,$(HANDOFF_TILE_VIEWS)/$(view)=jfp_tile/abstract/$(view))

# $(1) level
define handoff_compare
	@set -o pipefail; $(PYTHON) scripts/handoff/compare.py --level $(1) --report $(HANDOFF_SIGNOFF)/$(1)/report.json \
		--tolerance-ps $(HANDOFF_TOLERANCE) --modes $(HANDOFF_MODES) \
		--figures $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_out,$(1))/logs/time_$(mode)_$(corner).txt)) \
		--same $(handoff_same_$(1)) | tee $(call handoff_out,$(1))/logs/readback.txt
endef

# manifest
# Each view: file, level, stage it came from, checksum, and what it was made from.
handoff_stage_jfp_tile = abstract
handoff_stage_jfp_top = final
handoff_made_jfp_tile = $(HANDOFF_TILE_VIEWS)/$(2)
handoff_made_jfp_top = $(call handoff_results,jfp_top)/6_final.odb$(if $(filter %.lib,$(2)), \
	$(call handoff_results,jfp_top)/6_final.sdc $(call handoff_spef,jfp_top,$(if $(filter %_slow.lib,$(2)),slow,fast)))

# $(1) level
handoff_manifest_rows = \
	$(1).gds gds $(call handoff_results,$(1))/6_final.gds, \
	$(1).lef $(handoff_stage_$(1)) $(call handoff_made_$(1),$(1),$(1).lef), \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(handoff_stage_$(1)) $(call handoff_made_$(1),$(1),$(1)_$(corner).lib),) \
	$(1).v final $(call handoff_results,$(1))/6_final.v, \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef signoff $(call handoff_spef,$(1),$(corner)),) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc final \
		$(call handoff_results,$(1))/6_final.odb constraints/$(1).$(mode).sdc $(call handoff_spef,$(1),$(corner)),))

define handoff_manifest
	@printf 'file\tlevel\tstage\tsha256\tmade from\n' > $(call handoff_out,$(1))/manifest.tsv
	@echo '$(handoff_manifest_rows)' | tr ',' '\n' | while read -r file stage sources; do \
		test -n "$$file" || continue; \
		printf '%s\t%s\t%s\t%s\t%s\n' "$$file" $(1) "$$stage" "$$(sha256sum < $(call handoff_out,$(1))/$$file | cut -d' ' -f1)" \
			"$$sources" >> $(call handoff_out,$(1))/manifest.tsv || exit 1; \
	done
	@echo "handoff: $(1): $$(($$(wc -l < $(call handoff_out,$(1))/manifest.tsv) - 1)) views listed in $(call handoff_out,$(1))/manifest.tsv"
endef

# one level
# The folder is emptied first, so that a level whose readback fails is left without a manifest.
handoff_inputs = $(addprefix $(call handoff_results,$(1))/,6_final.gds 6_final.v 6_final.odb $(if $(filter jfp_top,$(1)),6_final.sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) $(HANDOFF_SIGNOFF)/$(1)/report.json \
	$(addprefix $(HANDOFF_TILE_VIEWS)/,jfp_tile.lef jfp_tile_slow.lib jfp_tile_fast.lib)

define handoff_level
	@echo "handoff: $(1) views in $(call handoff_out,$(1))"
	@for file in $(handoff_inputs); do test -r $$file || { echo "handoff: $(1): $$file is missing"; exit 1; }; done
	@rm -rf $(call handoff_out,$(1)) && mkdir -p $(call handoff_out,$(1))/logs
	cp $(call handoff_results,$(1))/6_final.gds $(call handoff_out,$(1))/$(1).gds
	cp $(call handoff_results,$(1))/6_final.v $(call handoff_out,$(1))/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(1),$(corner)) $(call handoff_out,$(1))/$(1)_$(corner).spef;)
	$(handoff_abstract_$(1))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,$(1),$(mode),$(corner))))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read_abstract,$(1),$(corner)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_time,$(1),$(mode),$(corner), \
		$(call handoff_out,$(1))/$(1)_$(mode)_$(corner).sdc,$(call handoff_out,$(1))/logs/time_$(mode)_$(corner).txt)))
	$(call handoff_compare,$(1))
	$(call handoff_manifest,$(1))
endef

.PHONY: handoff handoff-tile handoff-top handoff-selftest
handoff: handoff-tile handoff-top

# The flow is run only for this tree's own layouts, since another tree's are read as they stand.
handoff_built = $(if $(filter $(abspath $(BUILD)/results/asap7),$(abspath $(HANDOFF_RESULTS))),$(BUILD)/$(1)/gds.done)

handoff-tile: $(call handoff_built,jfp_tile) | $(HANDOFF_GATE_COPIES)
	$(call handoff_level,jfp_tile)

handoff-top: $(call handoff_built,jfp_top) | $(HANDOFF_GATE_COPIES)
	$(call handoff_level,jfp_top)

# self-test
# Each case spoils a copy of one of the tile's views, and must be rejected for its own reason.
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
HANDOFF_SELFTEST_VIEWS := $(call handoff_out,jfp_tile)

# $(1) case, $(2) command that must fail, $(3) pattern of the line that names the reason
define handoff_reject
	@if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then echo "handoff-selftest: $(1) was accepted"; exit 1; fi
	@grep -q -E '$(3)' $(HANDOFF_SELFTEST)/$(1).log || \
		{ echo "handoff-selftest: $(1) was rejected for another reason"; tail -3 $(HANDOFF_SELFTEST)/$(1).log; exit 1; }
	@echo "handoff-selftest: $(1) rejected: $$(grep -m1 -E '$(3)' $(HANDOFF_SELFTEST)/$(1).log)"
endef

handoff_selftest_compare = $(PYTHON) scripts/handoff/compare.py --level jfp_tile --tolerance-ps $(HANDOFF_TOLERANCE) --modes func

handoff-selftest: | $(HANDOFF_GATE_COPIES)
	@test -r $(HANDOFF_SELFTEST_VIEWS)/manifest.tsv || { echo "handoff-selftest: build the tile's views first (make handoff-tile)"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@echo "handoff-selftest: setup uncertainty raised from 30 to 32 ps in the func constraints at the slow corner"
	sed 's/^set_clock_uncertainty -setup 30.000000 clk$$/set_clock_uncertainty -setup 32.000000 clk/' \
		$(HANDOFF_SELFTEST_VIEWS)/jfp_tile_func_slow.sdc > $(HANDOFF_SELFTEST)/uncertainty.sdc
	@! cmp -s $(HANDOFF_SELFTEST_VIEWS)/jfp_tile_func_slow.sdc $(HANDOFF_SELFTEST)/uncertainty.sdc || \
		{ echo "handoff-selftest: the constraints set no setup uncertainty of 30 ps to raise"; exit 1; }
	$(call handoff_time,jfp_tile,func,slow,$(HANDOFF_SELFTEST)/uncertainty.sdc,$(HANDOFF_SELFTEST)/uncertainty.txt)
	$(call handoff_reject,uncertainty,$(handoff_selftest_compare) --report $(HANDOFF_SIGNOFF)/jfp_tile/report.json \
		--figures $(HANDOFF_SELFTEST)/uncertainty.txt $(HANDOFF_SELFTEST_VIEWS)/logs/time_func_fast.txt,func setup at slow.*disagrees)
	@echo "handoff-selftest: a port budget counted from a project variable"
	sed '0,/ -reference_pin \[get_pins {[^}]*}\]/s// {*}$$outside/' \
		$(HANDOFF_SELFTEST_VIEWS)/jfp_tile_func_slow.sdc > $(HANDOFF_SELFTEST)/variable.sdc
	$(call handoff_reject,variable,tclsh scripts/handoff/standalone_sdc.tcl $(HANDOFF_SELFTEST)/variable.sdc,does not stand alone: can.t read .outside.)
	@echo "handoff-selftest: a sign-off report without the hold figure of the func mode at the fast corner"
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["hold_slack_func_FF_ns"]; \
		json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_SIGNOFF)/jfp_tile/report.json $(HANDOFF_SELFTEST)/report.json
	$(call handoff_reject,figure,$(handoff_selftest_compare) --report $(HANDOFF_SELFTEST)/report.json \
		--figures $(addprefix $(HANDOFF_SELFTEST_VIEWS)/logs/time_func_,slow.txt fast.txt),report has no figure hold_slack_func_FF_ns)
	@echo "handoff-selftest: every spoiled view was rejected"
