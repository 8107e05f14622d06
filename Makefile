# ============================================================================
# Makefile
# Synthesis, layout and hand-off views of both levels
# ============================================================================

THREADS  ?= 8
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
-include model/model.mk

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

OUT      ?= build

OPENROAD ?= openroad
KLAYOUT  ?= klayout
SCAN_TCL ?= flow/lib/scan.tcl

.DEFAULT_GOAL := all
.PHONY: all FORCE
FORCE:

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
PORT_RTL := rtl/bond_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL  := $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))

bond_port_RTL      := $(PORT_RTL)
bond_port_SDC      := constraints/bond_port.sdc
bond_port_MACROS   := RM_IHPSG13_2P_256x32_c2_bm_bist
bond_port_BOXES    :=
bond_port_VIEWS    :=

bond_engine_RTL    := $(TOP_RTL)
bond_engine_SDC    := constraints/bond_engine.sdc
bond_engine_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                      RM_IHPSG13_1P_256x16_c2_bm_bist
bond_engine_BOXES  := bond_port

# The top's layout is built on the partition's views of layout r28, kept in
# flow/bond_engine/budget, so that a partition change that keeps its pins and
# outline leaves the top's layout as it was. The sign-off, the flat timing and
# the top's hand-off views read the partition's own views.
BUDGET_DIR         := flow/bond_engine/budget
bond_engine_VIEWS  := $(BUDGET_DIR)/bond_port.lef \
                      $(foreach corner,slow typ fast,$(BUDGET_DIR)/bond_port_$(corner).lib) \
                      $(BUDGET_DIR)/bond_port_shift_slow.lib
bond_engine_LAYOUT := PARTITION_VIEWS=$(BUDGET_DIR)

BLOCKS  := bond_port bond_engine
CORNERS := slow typ fast

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 | md5sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$@: inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Stages of one block
# ----------------------------------------------------------------------------
FLOW_LIB := flow/lib/design.tcl flow/lib/report.tcl

# $(call run_stage,BLOCK,STAGE SCRIPT,LOG NAME,EXTRA VARIABLES)
define run_stage
	@mkdir -p $(OUT)/$(1)/logs
	@echo "$(1): $(3)"
	@BLOCK=$(1) RESULTS=$(OUT)/$(1) BLOCK_DIR=flow/$(1) SCAN_TCL=$(SCAN_TCL) \
	  NETLIST=$(OUT)/$(1)/synth/synth.v SDC='$($(1)_SDC)' THREADS=$(THREADS) $(4) \
	  $(PNR_RUN) flow/stages/$(2).tcl > $(OUT)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -30 $(OUT)/$(1)/logs/$(3).log; exit 1; }
	@grep -A 12 '^stage ' $(OUT)/$(1)/logs/$(3).log | grep -v '^wrote' || true
endef

define block_rules

# Synthesis
$(OUT)/$(1)/stamps/synth: $($(1)_RTL) $($(1)_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/synth/synth.v: $(OUT)/$(1)/stamps/synth
	$$(call synth_recipe,$(1),$($(1)_RTL),$($(1)_SDC),$(OUT)/$(1)/synth,$($(1)_MACROS),$($(1)_BOXES))

# Floorplan: die, macros, pins, scan swap, grid
$(OUT)/$(1)/stamps/floorplan: $(OUT)/$(1)/synth/synth.v $($(1)_SDC) $($(1)_VIEWS) $(FLOW_LIB) \
    flow/lib/floorplan.tcl $(SCAN_TCL) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
    $(wildcard flow/$(1)/pins.tcl) flow/stages/floorplan.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/2_floorplan.odb: $(OUT)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),floorplan,2_floorplan,$($(1)_LAYOUT))

# Placement: global placement, scan stitch, repair
$(OUT)/$(1)/stamps/place: $(OUT)/$(1)/2_floorplan.odb $($(1)_SDC) $(FLOW_LIB) $(SCAN_TCL) \
    flow/$(1)/setup.tcl flow/stages/place.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/3_place.odb: $(OUT)/$(1)/stamps/place
	$$(call run_stage,$(1),place,3_place,$($(1)_LAYOUT))

$(OUT)/$(1)/3_place.def $(OUT)/$(1)/3_place.v: $(OUT)/$(1)/3_place.odb

# Clock trees and timing repair
$(OUT)/$(1)/stamps/cts: $(OUT)/$(1)/3_place.odb $($(1)_SDC) $(FLOW_LIB) flow/lib/clock.tcl flow/lib/floorplan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/stages/cts.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/4_cts.odb: $(OUT)/$(1)/stamps/cts
	$$(call run_stage,$(1),cts,4_cts,$($(1)_LAYOUT))

# Global and detailed routing
$(OUT)/$(1)/stamps/route: $(OUT)/$(1)/4_cts.odb $($(1)_SDC) $(FLOW_LIB) flow/lib/clock.tcl flow/lib/floorplan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/eco.tcl flow/stages/route.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/5_route.odb: $(OUT)/$(1)/stamps/route
	$$(call run_stage,$(1),route,5_route,$($(1)_LAYOUT))

# Routing only as far as the global router, to judge a change
$(1)-global-route: $(OUT)/$(1)/4_cts.odb
	$$(call run_stage,$(1),route,5_global_route,GLOBAL_ONLY=1 $($(1)_LAYOUT))

# Late fixes, fill, extraction and the written views
$(OUT)/$(1)/stamps/final: $(OUT)/$(1)/5_route.odb $($(1)_SDC) $(FLOW_LIB) \
    flow/$(1)/setup.tcl flow/$(1)/eco.tcl flow/lib/eco.tcl flow/stages/final.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/6_final.odb: $(OUT)/$(1)/stamps/final
	$$(call run_stage,$(1),final,6_final,$($(1)_LAYOUT))

$(OUT)/$(1)/6_final.v $(OUT)/$(1)/6_final.sdc $(OUT)/$(1)/6_final.spef \
$(foreach corner,$(CORNERS),$(OUT)/$(1)/6_final_$(corner).spef): $(OUT)/$(1)/6_final.odb

# Stream out: the cells', macros' and partitions' layouts merged under the routed DEF
$(OUT)/$(1)/6_final.gds: $(OUT)/$(1)/6_final.odb flow/lib/gds.py \
    $(foreach partition,$($(1)_BOXES),$(OUT)/$(partition)/6_final.gds $(OUT)/$(partition)/abstract/$(partition).lef)
	BLOCK=$(1) RESULTS=$(OUT)/$(1) MACROS='$($(1)_MACROS)' PARTITIONS='$($(1)_BOXES)' OUT=$(OUT) \
	  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/gds.py > $(OUT)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/logs/6_gds.log; exit 1; }

# Pictures of every stage that has been saved
$(1)-pictures: $(OUT)/$(1)/2_floorplan.odb
	@for stage in 2_floorplan 3_global 3_place 4_cts 5_global_route 5_route 6_final; do \
	  if [ -f $(OUT)/$(1)/$$$$stage.def ]; then \
	    BLOCK=$(1) RESULTS=$(OUT)/$(1) BLOCK_DIR=flow/$(1) STAGE=$$$$stage QT_QPA_PLATFORM=offscreen \
	      $(OPENROAD) -no_splash -exit flow/stages/picture.tcl > $(OUT)/$(1)/logs/picture_$$$$stage.log 2>&1 \
	      && echo "$(OUT)/$(1)/pictures/$$$$stage.png"; \
	  fi; \
	done

$(1)-floorplan: $(OUT)/$(1)/2_floorplan.odb
$(1)-place:     $(OUT)/$(1)/3_place.odb
$(1)-cts:       $(OUT)/$(1)/4_cts.odb
$(1)-route:     $(OUT)/$(1)/5_route.odb
$(1)-final:     $(OUT)/$(1)/6_final.odb $(OUT)/$(1)/6_final.gds
$(1)-synth:     $(OUT)/$(1)/synth/synth.v

clean-$(1):
	rm -rf $(OUT)/$(1)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final \
        $(1)-global-route $(1)-pictures clean-$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, because a
# session that holds several corners gives every view the slow clock-to-output.
$(OUT)/bond_port/stamps/abstract: $(OUT)/bond_port/6_final.odb $(bond_port_SDC) $(FLOW_LIB) \
    flow/bond_port/setup.tcl flow/stages/abstract.tcl FORCE
	$(content_stamp)

$(OUT)/bond_port/abstract/bond_port.lef: $(OUT)/bond_port/stamps/abstract
	$(call run_stage,bond_port,abstract,7_abstract_lef,VIEW=lef)

$(OUT)/bond_port/abstract/bond_port_%.lib: $(OUT)/bond_port/stamps/abstract
	$(call run_stage,bond_port,abstract,7_abstract_$*,VIEW=$* BOND_VIEWS=1)

# The shift mode's view at the slow corner, from which the top balances the
# partitions' scan_clk pins against their core_clk pins
$(OUT)/bond_port/abstract/bond_port_shift_%.lib: $(OUT)/bond_port/stamps/abstract
	$(call run_stage,bond_port,abstract,7_abstract_shift_$*,VIEW=$* VIEW_MODE=shift BOND_VIEWS=1)

# Each session rewrites the partition's corner SPEF copies beside the SPEF
# it reads, so the sessions run one after another: side by side under make
# -j 3, one read a copy that another was writing and stopped on a bus error.
ABSTRACT_ORDER := $(OUT)/bond_port/abstract/bond_port.lef \
                  $(foreach corner,$(CORNERS),$(OUT)/bond_port/abstract/bond_port_$(corner).lib) \
                  $(foreach corner,$(CORNERS),$(OUT)/bond_port/abstract/bond_port_shift_$(corner).lib)
$(foreach index,$(wordlist 2,$(words $(ABSTRACT_ORDER)),1 2 3 4 5 6 7 8 9), \
  $(eval $(word $(index),$(ABSTRACT_ORDER)): | $(word $(shell expr $(index) - 1),$(ABSTRACT_ORDER))))

bond_port-abstract: $(ABSTRACT_ORDER)

.PHONY: bond_port-abstract

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
VIEWS        := $(OUT)/views
VIEW_MODES   := func shift
SPEF_CORNERS := slow fast

define view_rules

# Layout, netlists and extraction as the final stage left them
$(VIEWS)/$(1)/$(1).gds: $(OUT)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_synth.v: $(OUT)/$(1)/synth/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v: $(OUT)/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(OUT)/$(1)/6_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_pg.v: $(OUT)/$(1)/6_final.odb flow/stages/views.tcl $(FLOW_LIB) flow/$(1)/setup.tcl
	$$(call run_stage,$(1),views,8_view_pg_netlist,VIEW=power_netlist TARGET=$$@)

# Constraints of each mode, written from the committed ones
$(VIEWS)/$(1)/$(1)_%.sdc: $(OUT)/$(1)/6_final.odb $(foreach corner,$(SPEF_CORNERS),$(OUT)/$(1)/6_final_$(corner).spef) \
    $($(1)_SDC) $($(1)_VIEWS) flow/stages/views.tcl $(FLOW_LIB) flow/$(1)/setup.tcl
	$$(call run_stage,$(1),views,8_view_sdc_$$*,VIEW=sdc MODE=$$* TARGET=$$@)

$(1)-views: $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef \
    $(foreach corner,$(CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) \
    $(foreach netlist,synth pg,$(VIEWS)/$(1)/$(1)_$(netlist).v) $(VIEWS)/$(1)/$(1).v \
    $(foreach corner,$(SPEF_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)

.PHONY: $(1)-views
endef

$(foreach block,$(BLOCKS),$(eval $(call view_rules,$(block))))

# The partition hands on the abstract that the top was built with
$(VIEWS)/bond_port/bond_port.lef: $(OUT)/bond_port/abstract/bond_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/bond_port/bond_port_%.lib: $(OUT)/bond_port/abstract/bond_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The partition's shift views, from which a top times its partitions in
# shift: there the DSP side is clocked by scan_clk, which the functional
# views do not show
SHIFT_VIEWS := $(foreach corner,$(CORNERS),$(VIEWS)/bond_port/bond_port_shift_$(corner).lib)
.SECONDARY: $(foreach corner,$(CORNERS),$(OUT)/bond_port/abstract/bond_port_shift_$(corner).lib)

# The top's abstract, each timing view in a session of its own
$(VIEWS)/bond_engine/bond_engine.lef: $(OUT)/bond_engine/6_final.odb flow/stages/views.tcl $(FLOW_LIB) \
    flow/bond_engine/setup.tcl
	$(call run_stage,bond_engine,views,8_view_lef,VIEW=lef TARGET=$@)

$(VIEWS)/bond_engine/bond_engine_%.lib: $(VIEWS)/bond_engine/bond_engine_func.sdc $(OUT)/bond_engine/6_final.odb \
    $(OUT)/bond_engine/6_final_%.spef $(OUT)/bond_port/abstract/bond_port_%.lib flow/stages/views.tcl $(FLOW_LIB) \
    flow/bond_engine/setup.tcl
	$(call run_stage,bond_engine,views,8_view_lib_$*,VIEW=lib CORNER=$* VIEW_SDC=$< TARGET=$@)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
bond_port:   bond_port-final bond_port-abstract
bond_engine: bond_engine-final

gds:     $(foreach block,$(BLOCKS),$(VIEWS)/$(block)/$(block).gds)
lef:     $(foreach block,$(BLOCKS),$(VIEWS)/$(block)/$(block).lef)
lib:     $(foreach block,$(BLOCKS),$(foreach corner,$(CORNERS),$(VIEWS)/$(block)/$(block)_$(corner).lib)) \
         $(SHIFT_VIEWS)
netlist: $(foreach block,$(BLOCKS),$(foreach name,$(block)_synth $(block) $(block)_pg,$(VIEWS)/$(block)/$(name).v))
spef:    $(foreach block,$(BLOCKS),$(foreach corner,$(SPEF_CORNERS),$(VIEWS)/$(block)/$(block)_$(corner).spef))
sdc:     $(foreach block,$(BLOCKS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(block)/$(block)_$(mode).sdc))
views:   gds lef lib netlist spef sdc

all: views

pictures: $(foreach block,$(BLOCKS),$(block)-pictures)

.PHONY: bond_port bond_engine gds lef lib netlist spef sdc views pictures

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition through placement: global placement, stitched chains and a
# legal, repaired placement
SIGNOFF   ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

# RTL and bench of both levels, each run in a folder of its own. The two
# levels build the bench side by side, so each takes a share of the cores;
# the partition's placement beside them takes its own THREADS for a few
# minutes only.
CI_CORES  ?= 6

ci-function: ci-function-bond_port ci-function-bond_engine

# Explicit rules, since make finds no pattern rule for a phony target
ci-function-bond_port:
	$(SIGNOFF) run signoff/bond_port.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(OUT)/signoff/ci_bond_port

ci-function-bond_engine:
	$(SIGNOFF) run signoff/bond_engine.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(OUT)/signoff/ci_bond_engine

# Constraints of each level on its placed database or synthesized netlist
ci-early: $(OUT)/bond_port/3_place.def $(OUT)/bond_engine/synth/synth.v
	$(SIGNOFF) run signoff/bond_port.toml --early $(OUT)/bond_port/3_place.def --out $(OUT)/signoff/early_bond_port
	$(SIGNOFF) run signoff/bond_engine.toml --early $(OUT)/bond_engine/synth/synth.v --out $(OUT)/signoff/early_bond_engine

# The partition through placement, then its placed netlist against the RTL
ci-place: bond_port-place

ci-equiv: $(OUT)/bond_port/3_place.odb
	$(call equiv_recipe,bond_port,$(bond_port_RTL),$(OUT)/bond_port/3_place.v,$(OUT)/equiv/bond_port,$(bond_port_MACROS),core_clk dsp_clk scan_clk,,$(OUT)/bond_port/synth/stages)

ci: ci-function ci-place ci-equiv ci-early check-floorplan-bond_port check-floorplan-case

.PHONY: ci-function ci-function-bond_port ci-function-bond_engine ci-early ci-place ci-equiv ci

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean build, and the own checks
# ----------------------------------------------------------------------------
# SIGNOFF_FLAGS passes options to every run: --release for a release, -j for
# a share of the cores. The top's run waits for the partition's, whose report
# it reads. The own checks need only the layouts, so they run beside the
# sign-off.
SIGNOFF_FLAGS ?=

signoff-bond_port: bond_port
	$(SIGNOFF) run signoff/bond_port.toml $(SIGNOFF_FLAGS)

signoff-bond_engine: bond_engine signoff-bond_port
	$(SIGNOFF) run signoff/bond_engine.toml $(SIGNOFF_FLAGS)

# Every partition view is written before the checks start, since an
# abstract session rewrites the corner SPEF copies that the checks read
signoff-checks: bond_port bond_engine $(ABSTRACT_ORDER)
	$(MAKE) -k checks

signoff: signoff-bond_port signoff-bond_engine signoff-checks

.PHONY: signoff-bond_port signoff-bond_engine signoff-checks signoff

include scripts/checks.mk
include scripts/netlist_rules.mk
include scripts/density.mk
