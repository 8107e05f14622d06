# ============================================================================
# eco.mk
# Stages of the functional ECO levels
# ============================================================================
# Included for ECO=1, where OUT is FROZEN_OUT/eco. The patches in eco/ are
# applied to a copy of the RTL, which is synthesized as the reference of
# equivalence. Each level's layout starts from its released routed database.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(OUT)/stamps/src: $(FROZEN_TOP_RTL) $(ECO_PATCHES) FORCE
	$(content_stamp)

$(OUT)/src/applied: $(OUT)/stamps/src
	rm -rf $(OUT)/src
	mkdir -p $(OUT)/src
	cp --parents $(FROZEN_TOP_RTL) $(OUT)/src
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(OUT)/src < $$patch || exit 1; done
	touch $@

$(TOP_RTL): $(OUT)/src/applied

eco-src: $(OUT)/src/applied

# Design descriptions of the ECO levels, read by their sign-off
$(OUT)/design/%.json: designs/%.json scripts/eco_design.py
	@mkdir -p $(@D)
	python3 scripts/eco_design.py $< $@ $(OUT)/src/

eco-design: $(OUT)/src/applied $(foreach block,$(BLOCKS),$(OUT)/design/$(block).json)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define eco_rules

# Synthesis of the patched RTL
$(OUT)/$(1)/stamps/synth: $($(1)_RTL) $($(1)_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/synth/synth.v: $(OUT)/$(1)/stamps/synth
	$$(call synth_recipe,$(1),$($(1)_RTL),$($(1)_SDC),$(OUT)/$(1)/synth,$($(1)_MACROS),$($(1)_BOXES))

# Gate edits, placement of the new cells, routing of the touched nets, fill
# and extraction, from the released routed database and its parasitics
$(OUT)/$(1)/stamps/final: $(FROZEN_OUT)/$(1)/6_final.odb $(FROZEN_OUT)/$(1)/6_final.spef $($(1)_SDC) \
    $($(1)_VIEWS) $(FLOW_LIB) flow/lib/eco.tcl flow/lib/functional.tcl flow/$(1)/setup.tcl \
    flow/$(1)/functional_eco.tcl flow/stages/eco.tcl FORCE
	$$(content_stamp)

$(OUT)/$(1)/6_final.odb: $(OUT)/$(1)/stamps/final
	$$(call run_stage,$(1),eco,6_final,START_ODB=$(FROZEN_OUT)/$(1)/6_final.odb START_SPEF=$(FROZEN_OUT)/$(1)/6_final.spef)

$(OUT)/$(1)/6_final.def $(OUT)/$(1)/6_final.v $(OUT)/$(1)/6_final.sdc $(OUT)/$(1)/6_final.spef \
$(foreach corner,$(CORNERS),$(OUT)/$(1)/6_final_$(corner).spef): $(OUT)/$(1)/6_final.odb

# The partitions' layouts are the ECO level's own
$(OUT)/$(1)/6_final.gds: $(OUT)/$(1)/6_final.odb flow/lib/gds.py \
    $(foreach partition,$($(1)_BOXES),$(OUT)/$(partition)/6_final.gds $(OUT)/$(partition)/abstract/$(partition).lef)
	BLOCK=$(1) RESULTS=$(OUT)/$(1) MACROS='$($(1)_MACROS)' PARTITIONS='$($(1)_BOXES)' OUT=$(OUT) \
	  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/gds.py > $(OUT)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(OUT)/$(1)/logs/6_gds.log; exit 1; }

$(1)-pictures: $(OUT)/$(1)/6_final.odb $(OUT)/$(1)/6_final.gds
	BLOCK=$(1) RESULTS=$(OUT)/$(1) BLOCK_DIR=flow/$(1) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/stages/picture.tcl > $(OUT)/$(1)/logs/picture_6_final.log 2>&1
	@echo $(OUT)/$(1)/pictures/6_final.png
	BLOCK=$(1) RESULTS=$(OUT)/$(1) QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/eco_picture.py \
	  > $(OUT)/$(1)/logs/picture_6_final_eco.log 2>&1 || { tail -5 $(OUT)/$(1)/logs/picture_6_final_eco.log; exit 1; }
	@echo $(OUT)/$(1)/pictures/6_final_eco.png

$(1)-synth: $(OUT)/$(1)/synth/synth.v
# The sign-off reads the patched RTL's synthesis, which the layout stage
# does not use
$(1)-final: $(OUT)/$(1)/synth/synth.v $(OUT)/$(1)/6_final.odb $(OUT)/$(1)/6_final.gds

clean-$(1):
	rm -rf $(OUT)/$(1)

.PHONY: $(1)-synth $(1)-final $(1)-pictures clean-$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call eco_rules,$(block))))

# ----------------------------------------------------------------------------
# Shift views for the hand-off
# ----------------------------------------------------------------------------
# The ECO stage needed only the slow shift view. The abstract stage writes
# its corner copies of the extraction beside the SPEF that it reads, which
# would rewrite the ECO level's own, so the other corners are written in a
# folder that links to the routed database and its SPEF.
ECO_SHIFT_DIR     := $(OUT)/bond_port/shift_views
ECO_SHIFT_CORNERS := typ fast

$(foreach corner,$(ECO_SHIFT_CORNERS),$(OUT)/bond_port/abstract/bond_port_shift_$(corner).lib): \
    $(OUT)/bond_port/abstract/bond_port_shift_%.lib: $(OUT)/bond_port/stamps/abstract
	@mkdir -p $(ECO_SHIFT_DIR)
	ln -sf $(abspath $(OUT)/bond_port/6_final.odb) $(abspath $(OUT)/bond_port/6_final.spef) $(ECO_SHIFT_DIR)/
	$(call run_stage,bond_port,abstract,7_abstract_shift_$*,VIEW=$* VIEW_MODE=shift BOND_VIEWS=1 RESULTS=$(ECO_SHIFT_DIR))
	cp $(ECO_SHIFT_DIR)/abstract/bond_port_shift_$*.lib $@

.PHONY: eco-src eco-design
