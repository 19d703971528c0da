# Jackfruit-FP build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# The flow's thread count is pinned per level, since the detailed router's result depends on it: the signed-off tile
# was built at eight threads (three clean builds repeated it byte for byte). The top is built at ten, since its
# detailed route is the build's longest stage and runs after the tile's, beside the tile's sign-off alone (its
# builds up to commit 6deaefa ran at six). NUM_CORES serves the other tools.
FLOW_CORES_jfp_tile ?= 8
FLOW_CORES_jfp_top ?= 10
# Python with the klayout module, for the layout pictures
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export FLOW_HOME

BUILD := build/flow
WORK := $(abspath $(BUILD))
LEVELS := jfp_tile jfp_top

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line. DFFHQx4 has no scan twin.
# The HB delay cells stay barred by *xp* and are freed for hold repair alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

TILE_FILE_LIST ?= rtl/files_tile.f
TOP_FILE_LIST ?= rtl/files_top.f
jfp_tile_LIST = $(TILE_FILE_LIST)
jfp_top_LIST = $(TOP_FILE_LIST)

ORFS = $(MAKE) --no-print-directory -f $(CURDIR)/flow/orfs.mk \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(WORK) NUM_CORES=$(FLOW_CORES_$(1)) JFP_FILE_LIST=$(abspath $($(1)_LIST)) \
	DONT_USE_CELLS='$(DONT_USE)' OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)

# Write a stamp's content and touch it only when the content changed, so that stages rerun on content, not dates.
define stamp
	@mkdir -p $(dir $@)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# Run an ORFS target with its output kept beside the stamps.
define run
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): $(3) (log $(BUILD)/$(1)/$(3).log)"
	@set -o pipefail; $(call ORFS,$(1)) $(2) 2>&1 | tee $(BUILD)/$(1)/$(3).log >/dev/null || \
		{ echo "$(1): $(3) failed, see $(BUILD)/$(1)/$(3).log"; grep -E '^\[?(ERROR|Error)|^Error' $(BUILD)/$(1)/$(3).log | tail -5; exit 1; }
endef

.PHONY: all help FORCE
all: place-tile

help:
	@echo "targets: synth-tile place-tile cts-tile route-tile gds-tile abstract-tile signoff-tile"
	@echo "         synth-top place-top cts-top route-top gds-top signoff-top"
	@echo "         check-floorplan-tile check-floorplan-top picture-tile picture-top clean-flow"
	@echo "         handoff handoff-tile handoff-top handoff-selftest ir-spread ir-spread-power ir-spread-selftest"
	@echo "settings: NUM_CORES=$(NUM_CORES), FLOW_CORES_jfp_tile=$(FLOW_CORES_jfp_tile), FLOW_CORES_jfp_top=$(FLOW_CORES_jfp_top), FLOW_HOME=$(FLOW_HOME)"

FORCE:

# flow inputs by stage
# Synthesis hashes only its own settings, so that a layout setting reruns the floorplan onwards.
SYNTH_FLOW := flow/common.mk flow/sources.mk
FLOORPLAN_FLOW = flow/layout.mk flow/$(1)/layout.mk flow/orfs.mk flow/scripts/post_floorplan.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/outline_$(1).tcl flow/scripts/pins_$(1).tcl flow/scripts/macros_$(1).tcl flow/scripts/pdn_$(1).tcl \
	$(wildcard flow/scripts/rows_$(1).tcl)
PLACE_SCRIPTS = $(wildcard flow/scripts/place_$(1).tcl) flow/scripts/post_global_place.tcl flow/scripts/post_detail_place.tcl flow/scripts/scan_stitch.tcl \
	scripts/flow/check_floorplan.tcl
CTS_SCRIPTS = flow/backend.mk $(wildcard flow/$(1)/backend.mk) flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/split_leaves.tcl \
	flow/scripts/hang_macro_clocks.tcl $(wildcard flow/scripts/*_cts_$(1).tcl flow/scripts/htree_$(1).tcl flow/scripts/balance_$(1).tcl \
	flow/scripts/channels_$(1).tcl)
ECO_SCRIPTS := flow/eco.mk flow/scripts/eco.tcl flow/scripts/repair_steps.tcl flow/scripts/extract_apart.tcl
ECO_jfp_tile := 1
# The top's repair runs at global route (JFP_GRT_REPAIR), on the same estimate that its post-route repair read, and
# every post-route repair of the top lost a pin's access point in its router, so the top has none after routing.
ECO_jfp_top :=
# The top's repair router cut the H-tree's centre net with no violation reported, so the top's final database is
# checked for open nets and those are routed again, with the nets that the last router's report names in a
# violation. The tile's repair router left 69 violations on the tree's root nets, so the tile has the stage too.
OPENS_SCRIPTS := flow/opens.mk flow/scripts/repair_opens.tcl flow/scripts/repair_steps.tcl flow/scripts/extract_apart.tcl
OPENS_jfp_top := 1
OPENS_jfp_tile := 1
opens_report = $(if $(ECO_$(1)),eco_route_drc.rpt,5_route_drc.rpt)
# The top has no post-route repair that changes a wire, so after the open repair its cells are swapped for their
# threshold-voltage twins alone (same footprint and pins, no wire changed) for setup, slew and hold, and its GDS comes
# from the swapped database. The stage reads the open repair's database under a name of its own, so that it reads
# the same input when it runs again.
VT_SCRIPTS := flow/vt.mk flow/scripts/vt_find.tcl flow/scripts/vt_apply.tcl
VT_jfp_top := 1
# After the threshold-voltage stage, the last hold and slew misses, on cells that have no twin left, can get new
# cells alone (a delay cell, or a buffer halfway along a long wire), with only their nets routed again. The stage
# reads the threshold-voltage stage's database under a name of its own. It is left out of the build, because its
# router has not yet ended clean on the top (it routes the H-tree's centre net again); FIX_jfp_top=1 on make's
# command line runs it.
FIX_SCRIPTS := flow/fix.mk flow/scripts/fix.tcl
FIX_jfp_top :=
# Route scripts named after a level serve that level alone.
ROUTE_SCRIPTS = $(filter-out $(foreach level,$(filter-out $(1),$(LEVELS)),%_$(level).tcl), \
	$(wildcard flow/scripts/*route*.tcl flow/scripts/*fill*.tcl flow/scripts/channels_$(1).tcl) \
	$(if $(wildcard flow/scripts/global_route_$(1).tcl),flow/route.mk flow/eco.mk flow/scripts/repair_steps.tcl))
rtl_files = $(shell tclsh scripts/flow/read_filelist.tcl files $(1) || echo MISSING_FILE_LIST)

# level rules
# $(1) level, $(2) short name, $(3) file list, $(4) stamps that the floorplan also depends on
define level_rules
# The flow's constraints file is rewritten only when its content changes, and carries the mode file's checksum, so
# that synthesis runs again when the constraints change and not when their dates do.
$(BUILD)/$(1)/flow.sdc: FORCE
	$$(call stamp,printf '%s\n' '# $(1) flow constraints' 'set ::jfp_test_free 1' \
		'source $(CURDIR)/constraints/$(1).func.sdc'; sha256sum constraints/$(1).func.sdc | sed 's/^/# /')

$(BUILD)/$(1)/synth.inputs: FORCE
	$$(call stamp,test -r $(3) || { echo "$(3) is missing: the RTL has not landed" >&2; exit 1; }; \
		sha256sum $(3) $$(call rtl_files,$(3)) $(SYNTH_FLOW) flow/$(1)/config.mk; echo '$$(DONT_USE) $$(FLOW_HOME)')

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.inputs $(BUILD)/$(1)/flow.sdc
	$$(call run,$(1),do-yosys-canonicalize do-yosys,synth)
	@touch $$@

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/synth.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/synth.inputs $(4); sha256sum constraints/$(1)*.sdc $(call FLOORPLAN_FLOW,$(1)))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.inputs
	$$(call run,$(1),do-1_synth do-floorplan,floorplan)
	@touch $$@

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/floorplan.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/floorplan.inputs; sha256sum $(call PLACE_SCRIPTS,$(1)))

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.inputs
	$$(call run,$(1),do-place,place)
	@touch $$@

$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/place.inputs; sha256sum $(call CTS_SCRIPTS,$(1)))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.inputs
	$$(call run,$(1),do-cts,cts)
	@touch $$@

$(BUILD)/$(1)/route.inputs: $(BUILD)/$(1)/cts.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/cts.inputs; sha256sum $(call ROUTE_SCRIPTS,$(1)) </dev/null)

# A level with a global-route script of its own uses it in place of the stock stage.
$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.inputs
	$(if $(wildcard flow/scripts/global_route_$(1).tcl),$$(call run,$(1),-f $(CURDIR)/flow/route.mk jfp-global-route,global_route))
	$$(call run,$(1),$(if $(wildcard flow/scripts/global_route_$(1).tcl),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,do-route),route)
	@touch $$@

# The final stage repairs the routed level with its extracted parasitics, then reports and writes it again.
$(BUILD)/$(1)/final.inputs: $(BUILD)/$(1)/route.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/route.inputs; sha256sum $(ECO_SCRIPTS)$(if $(ECO_$(1)),,; echo no post-route repair))

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.inputs
	$$(call run,$(1),do-finish,final)
	$(if $(ECO_$(1)),$$(call run,$(1),-f $(CURDIR)/flow/eco.mk jfp-eco,eco))
	$(if $(ECO_$(1)),$$(call run,$(1),do-6_report,eco_report))
	@touch $$@

# A level with the open repair routes its open nets again after the final stage, and reports again if it did.
$(BUILD)/$(1)/opens.inputs: $(BUILD)/$(1)/final.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/final.inputs; sha256sum $(OPENS_SCRIPTS); echo $(call opens_report,$(1)))

$(BUILD)/$(1)/opens.done: $(BUILD)/$(1)/opens.inputs
	$$(call run,$(1),-f $(CURDIR)/flow/opens.mk jfp-repair-opens JFP_OPENS_DRC_REPORT=$(call opens_report,$(1)),opens)
	$(if $(VT_$(1)),for ext in odb sdc spef; do cp $(BUILD)/results/asap7/$(1)/base/6_final.$$$$ext \
		$(BUILD)/results/asap7/$(1)/base/6_opens.$$$$ext || exit 1; done)
	@touch $$@

$(BUILD)/$(1)/vt.inputs: $(BUILD)/$(1)/opens.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/opens.inputs; sha256sum $(VT_SCRIPTS) constraints/$(1).sdc constraints/$(1).func.sdc)

$(BUILD)/$(1)/vt.done: $(BUILD)/$(1)/vt.inputs
	$$(call run,$(1),-f $(CURDIR)/flow/vt.mk jfp-vt-swap,vt)
	$(if $(FIX_$(1)),for ext in odb sdc spef; do cp $(BUILD)/results/asap7/$(1)/base/6_final.$$$$ext \
		$(BUILD)/results/asap7/$(1)/base/6_vt.$$$$ext || exit 1; done)
	@touch $$@

$(BUILD)/$(1)/fix.inputs: $(BUILD)/$(1)/vt.done FORCE
	$$(call stamp,cat $(BUILD)/$(1)/vt.inputs; sha256sum $(FIX_SCRIPTS))

$(BUILD)/$(1)/fix.done: $(BUILD)/$(1)/fix.inputs
	$$(call run,$(1),-f $(CURDIR)/flow/fix.mk jfp-fix,fix)
	@touch $$@

$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/$(if $(FIX_$(1)),fix,$(if $(VT_$(1)),vt,$(if $(OPENS_$(1)),opens,final))).done
	$$(call run,$(1),do-gds,gds)
	@touch $$@

.PHONY: layout-picture-$(2) synth-$(2) place-$(2) cts-$(2) route-$(2) gds-$(2) check-floorplan-$(2) picture-$(2) signoff-$(2)
synth-$(2): $(BUILD)/$(1)/synth.done
floorplan-$(2): $(BUILD)/$(1)/floorplan.done
place-$(2): $(BUILD)/$(1)/place.done
cts-$(2): $(BUILD)/$(1)/cts.done
route-$(2): $(BUILD)/$(1)/route.done
gds-$(2): $(BUILD)/$(1)/gds.done

check-floorplan-$(2): $(BUILD)/$(1)/place.done
	$$(call run,$(1),jfp-check-floorplan,check_floorplan)
	@echo "$(1): floorplan check passes"

picture-$(2): $(BUILD)/$(1)/place.done
	$$(call run,$(1),-f $(CURDIR)/flow/picture.mk jfp-picture,picture)
	@echo "$(1): picture in $(BUILD)/pictures/$(1).png"

# The routed level's picture is drawn from its GDS, with the routing layers alone.
layout-picture-$(2): $(BUILD)/$(1)/gds.done
	@mkdir -p build/pictures
	$(KLAYOUT_PYTHON) flow/scripts/layout_picture.py $(BUILD)/results/asap7/$(1)/base/6_final.gds \
		build/pictures/$(1)_routed.png $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp 600

signoff-$(2): $(BUILD)/$(1)/gds.done
	@mkdir -p build/signoff
	set -o pipefail; $$(SIGNOFF) run signoff/$(1).toml $$(SIGNOFF_ARGS) 2>&1 | tee build/signoff/$(1).log
endef

$(eval $(call level_rules,jfp_tile,tile,$(TILE_FILE_LIST),))
$(eval $(call level_rules,jfp_top,top,$(TOP_FILE_LIST),$(BUILD)/jfp_tile/views.sum))

# tile abstract
# The top reads the tile as a macro. Each corner's view is written in a session of its own, so that the fast view
# keeps its own clock-to-output. The typical view serves sign-off alone. The views come from the routed database,
# and carry the mean clock latency at the tile's sinks, to which the top balances its own tree.
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_RESULTS = $(BUILD)/results/asap7/jfp_tile/base

# The views' setup and hold arcs are tables over the input's edge, from views written at ideal input edges of
# TILE_VIEW_SLEWS (ps), and each data input is limited to the largest of them. Reason: flat timing across both
# levels missed by 101.5 ps at SS where the top drove u_tile_ne's fill_data[255] with a 669 ps edge, while the top's
# own sign-off, reading one setup value taken at the tile's own driving cell, passed the path (runs/top-rebuild.rst).
# The largest edge is the cells' own limit at every corner.
TILE_VIEW_SLEWS ?= 10 40 80 160 320

$(BUILD)/jfp_tile/abstract.inputs: $(BUILD)/jfp_tile/opens.done FORCE
	$(call stamp,cat $(BUILD)/jfp_tile/opens.inputs; sha256sum flow/scripts/sink_latency.tcl flow/latency.mk flow/view.mk \
		flow/scripts/view_slew.tcl flow/scripts/view_tables.py; \
		echo $(TILE_ABSTRACT_SOURCE) slow fast typical, extracted parasitics, input edges $(TILE_VIEW_SLEWS))

# The views are written from a copy of the database whose constraints leave out the clock port's driving cell, with
# the extracted parasitics beside it, which the abstract step reads only under the copy's name.
TILE_VIEW_SOURCE = $(TILE_ABSTRACT_SOURCE)_view

$(BUILD)/jfp_tile/abstract.done: $(BUILD)/jfp_tile/abstract.inputs
	cp $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb
	cp $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).spef $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).spef
	grep -v '^set_driving_cell.*get_ports {\?clk}\?\]' $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).sdc > $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).sdc
	@if cmp -s $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).sdc $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).sdc; then \
		echo "jfp_tile: $(TILE_ABSTRACT_SOURCE).sdc sets no driving cell on clk to leave out" >&2; exit 1; fi
	$(call run,jfp_tile,do-generate_abstract ABSTRACT_SOURCE=$(TILE_VIEW_SOURCE) CORNERS=slow,abstract_slow)
	$(call run,jfp_tile,do-generate_abstract ABSTRACT_SOURCE=$(TILE_VIEW_SOURCE) CORNERS=fast,abstract_fast)
	$(call run,jfp_tile,do-generate_abstract ABSTRACT_SOURCE=$(TILE_VIEW_SOURCE) CORNERS=typical \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)',abstract_typical)
	$(call run,jfp_tile,-f $(CURDIR)/flow/latency.mk jfp-sink-latency JFP_VIEW_SOURCE=$(TILE_VIEW_SOURCE) CORNERS=slow,sink_latency)
	grep -v '^set_driving_cell' $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).sdc > $(TILE_RESULTS)/$(TILE_VIEW_SOURCE)_slew.sdc
	@if cmp -s $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).sdc $(TILE_RESULTS)/$(TILE_VIEW_SOURCE)_slew.sdc; then \
		echo "jfp_tile: $(TILE_VIEW_SOURCE).sdc sets no driving cell on the data inputs to leave out" >&2; exit 1; fi
	$(call run,jfp_tile,-f $(CURDIR)/flow/view.mk jfp-view-slew JFP_VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
		JFP_VIEW_SLEWS='$(TILE_VIEW_SLEWS)' CORNERS=slow,view_slew_slow)
	$(call run,jfp_tile,-f $(CURDIR)/flow/view.mk jfp-view-slew JFP_VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
		JFP_VIEW_SLEWS='$(TILE_VIEW_SLEWS)' CORNERS=fast,view_slew_fast)
	$(call run,jfp_tile,-f $(CURDIR)/flow/view.mk jfp-view-slew JFP_VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
		JFP_VIEW_SLEWS='$(TILE_VIEW_SLEWS)' CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)',view_slew_typical)
	@mkdir -p $(BUILD)/jfp_tile/abstract
	$(foreach corner,slow fast typical,python3 flow/scripts/view_tables.py $(BUILD)/jfp_tile/abstract/jfp_tile_$(corner).lib \
		clk,VDD,VSS $(foreach slew,$(TILE_VIEW_SLEWS),$(slew)=$(TILE_RESULTS)/jfp_tile_$(corner)_slew$(slew).lib) &&) true
	cp $(TILE_RESULTS)/jfp_tile.lef $(TILE_RESULTS)/jfp_tile_latency.txt $(BUILD)/jfp_tile/abstract/
	@touch $@

.PHONY: abstract-tile
abstract-tile: $(BUILD)/jfp_tile/abstract.done
# The top's netlist needs only the tile's ports from its views, so where no view exists yet, views of the placed
# tile serve its synthesis and the early check. The database is built from the netlist at the floorplan, which
# depends on the views of the routed tile.
$(BUILD)/jfp_tile/abstract/jfp_tile_slow.lib: | $(BUILD)/jfp_tile/place.done
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place_view.odb
	grep -v '^set_driving_cell.*get_ports {\?clk}\?\]' $(TILE_RESULTS)/3_place.sdc > $(TILE_RESULTS)/3_place_view.sdc
	$(call run,jfp_tile,do-generate_abstract ABSTRACT_SOURCE=3_place_view CORNERS=slow,abstract_placed_slow)
	$(call run,jfp_tile,do-generate_abstract ABSTRACT_SOURCE=3_place_view CORNERS=fast,abstract_placed_fast)
	$(call run,jfp_tile,do-generate_abstract ABSTRACT_SOURCE=3_place_view CORNERS=typical \
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)',abstract_placed_typical)
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/jfp_tile.lef $(foreach corner,slow fast typical,$(TILE_RESULTS)/jfp_tile_$(corner).lib) $(@D)/

$(BUILD)/jfp_top/synth.done: | $(BUILD)/jfp_tile/abstract/jfp_tile_slow.lib
# The top rests on the views' content, not on the tile's inputs: a change to a script that leaves the tile's views as
# they were (an option that the tile does not use, say) reruns the tile's stages but not the top's.
$(BUILD)/jfp_tile/views.sum: $(BUILD)/jfp_tile/abstract.done FORCE
	$(call stamp,cd $(BUILD)/jfp_tile/abstract && sha256sum jfp_tile.lef $(foreach corner,slow fast typical,jfp_tile_$(corner).lib) \
		jfp_tile_latency.txt)

$(BUILD)/jfp_top/floorplan.inputs: $(BUILD)/jfp_tile/views.sum

# sign-off
# The tile's run goes on while the top is built, and the top's run beside the project's own checks, since none of
# them writes what another reads. The top's run checks the tile's, so it starts after it. The target fails after
# all have run if any of them failed. The clock hand-off document, the layout pictures and the hand-off views are
# written from the same run, and the top's static drop with the tiles' current spread from the top's power table.
# The two runs call the sign-off command directly, so that no second make works on the flow's stamps at the same
# time.
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
OWN_CHECKS ?= flat-timing layout-figures scan-flush xcheck
signoff_run = { mkdir -p build/signoff; set -o pipefail; $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_ARGS) 2>&1 | \
	tee build/signoff/$(1).log | grep --line-buffered -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)'; }

.PHONY: signoff own-checks
signoff: gds-tile
	@status=0; \
	echo "signoff: jfp_tile's run (log build/signoff/jfp_tile.log) while jfp_top is built"; \
	$(call signoff_run,jfp_tile) & tile=$$!; \
	$(MAKE) --no-print-directory gds-top || status=1; \
	wait $$tile || status=1; \
	echo "signoff: jfp_top's run (log build/signoff/jfp_top.log) beside the own checks"; \
	$(call signoff_run,jfp_top) & top=$$!; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	wait $$top || status=1; \
	$(MAKE) --no-print-directory -k clock-report port-report ir-spread layout-picture-tile layout-picture-top || status=1; \
	$(MAKE) --no-print-directory -k handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a run or an own check failed"; exit 1; fi; echo "signoff: every run and check passed"

own-checks: $(OWN_CHECKS)

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/*

# verification and CI targets
include tests/tests.mk
include scripts/signoff/flat.mk scripts/signoff/layout.mk
include scripts/handoff/handoff.mk
include scripts/power/power.mk
-include scripts/scan/scan.mk
