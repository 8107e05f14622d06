# ============================================================================
# density.mk
# Layer density of each level's GDS
# ============================================================================

PYTHON_EXE      ?= python3
DENSITY         := $(OUT)/density
DENSITY_RUNNER  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_THREADS ?= 4
DENSITY_WALL    ?= 10800

# The kit's density deck on the level's final GDS. Its runner exits 1 on
# violations and on errors alike, so the report judges the run: it needs the
# completed deck, every rule's start, a figure for every layer and the
# runner's list of violated rules matching the results. Violations alone do
# not fail the target, since the block carries no metal fill.
$(DENSITY)/%/density.txt: $(OUT)/%/6_final.gds scripts/density_report.py
	@rm -rf $(DENSITY)/$*
	@mkdir -p $(DENSITY)/$*
	@start=$$(date +%s); \
	  timeout $(DENSITY_WALL) $(PYTHON_EXE) $(DENSITY_RUNNER) --path=$(abspath $<) --topcell=$* \
	    --density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(DENSITY)/$* \
	    > $(DENSITY)/$*/run.log 2>&1; status=$$?; \
	  echo "$*: density run of $< in $$(( $$(date +%s) - start )) s, exit $$status" | tee $(DENSITY)/$*/time.txt; \
	  [ $$status -le 1 ] || { tail -5 $(DENSITY)/$*/run.log; exit 1; }
	@$(PYTHON_EXE) scripts/density_report.py $* $(DENSITY)/$* > $@.part
	@mv $@.part $@

density: $(foreach block,$(BLOCKS),$(DENSITY)/$(block)/density.txt)
	@cat $^

# The report must fail on the partition's run with the TopMetal2 figures
# taken out of the deck's log
density-case: $(DENSITY)/bond_port/density.txt
	@rm -rf $(DENSITY)/cases/layer_dropped
	@mkdir -p $(DENSITY)/cases/layer_dropped
	@cp $(DENSITY)/bond_port/run.log $(DENSITY)/bond_port/6_final_bond_port_density.lyrdb $(DENSITY)/cases/layer_dropped/
	@sed -f tests/cases/density_layer_dropped.sed $(DENSITY)/bond_port/6_final_bond_port_density.log \
	  > $(DENSITY)/cases/layer_dropped/6_final_bond_port_density.log
	@! cmp -s $(DENSITY)/bond_port/6_final_bond_port_density.log $(DENSITY)/cases/layer_dropped/6_final_bond_port_density.log
	@! $(PYTHON_EXE) scripts/density_report.py bond_port $(DENSITY)/cases/layer_dropped \
	  > $(DENSITY)/cases/layer_dropped/report.log 2>&1
	@grep -x 'bond_port density: no area or density for TopMetal2' $(DENSITY)/cases/layer_dropped/report.log

.PHONY: density density-case
