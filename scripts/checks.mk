# ============================================================================
# checks.mk
# Project checks beside the sign-off command
# ============================================================================

CHECKS        := $(OUT)/checks
CHECK_CORNERS := slow fast
CLOCK_CORNERS := slow typ fast
CHECK_MODES   := func shift
SRAM_MODELS   := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(foreach macro,$(sort $(bond_port_MACROS) $(bond_engine_MACROS)),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
KIT_MODELS    := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(SRAM_MODELS)

PYTHON_EXE    ?= python3

# $(call rtl_file,PATH): the file of the level's RTL list that ends in PATH
rtl_file = $(or $(filter %/$(1),$(TOP_RTL)),$(error $(1) is not in the RTL list))

# Chain lengths that the placement recorded
scan_chains = $(OUT)/$(1)/scan_chains.txt

# $(call case_edit,CASE,FOLDER,QUERY): the case's edit file in FOLDER, its
# template filled with the names that the query finds in this layout
case_edit = $(PYTHON_EXE) scripts/case_names.py $(3) > $(2)/$(1).names \
  && $(PYTHON_EXE) scripts/case_names.py fill tests/cases/$(1).sed $(2)/$(1).names > $(2)/$(1).sed \
  && sed 's/^/$(1): /' $(2)/$(1).names

# Result lines of a check's log, or its last lines where it stopped
show_result = grep -hE '^(PASS|FAIL) |[0-9]+ failed$$|PASS,|FATAL|ERROR' $(1) || tail -5 $(1)

# $(call timing_env,BLOCK,CORNER,MODE): the routed netlists and each level's
# extraction scaled to the corner, as the final stage writes it
timing_env = BLOCK=$(1) CORNER=$(2) MODE=$(3) \
  NETLIST=$(OUT)/$(1)/6_final.v SPEF=$(OUT)/$(1)/6_final_$(2).spef \
  PARTITION_NETLIST=$(OUT)/bond_port/6_final.v PARTITION_SPEF=$(OUT)/bond_port/6_final_$(2).spef

# Netlists of a level for the four-state bench: the top's needs the partition's
reset_x_define_bond_port   :=
reset_x_define_bond_engine := RESET_X_ENGINE
reset_x_netlists_bond_port   = $(OUT)/bond_port/$(1)
reset_x_netlists_bond_engine = $(OUT)/bond_port/$(1) $(OUT)/bond_engine/$(1)

CHECK_FLOORPLAN    := $(addprefix check-floorplan-,$(BLOCKS))
CHECK_CLOCKS       := $(addprefix check-clocks-,$(BLOCKS))
CHECK_RESET_TIMING := $(addprefix check-reset-timing-,$(BLOCKS))
CHECK_RESET_X      := $(addprefix check-reset-x-,$(BLOCKS))

# Floorplan and scan targets on the placed design
$(CHECK_FLOORPLAN): check-floorplan-%: $(OUT)/%/3_place.odb
	@mkdir -p $(CHECKS)/$*
	@BLOCK=$* DESIGN=$< OUT=$(OUT) $(CHECK_RUN) scripts/check_floorplan.tcl \
	  > $(CHECKS)/$*/floorplan.log 2>&1; status=$$?; \
	  $(call show_result,$(CHECKS)/$*/floorplan.log); exit $$status

# The same check must fail on a copy with line-buffer SRAM 1 mirrored
check-floorplan-case: $(OUT)/bond_port/3_place.odb
	@mkdir -p $(CHECKS)/cases
	@$(call case_edit,sram_turned,$(CHECKS)/cases, \
	    orientation $(OUT)/bond_port/3_place.def 'u_buffer.g_sram[1].u_sram.u_macro')
	@sed -f $(CHECKS)/cases/sram_turned.sed $(OUT)/bond_port/3_place.def > $(CHECKS)/cases/sram_turned.def
	@! cmp -s $(OUT)/bond_port/3_place.def $(CHECKS)/cases/sram_turned.def
	@! BLOCK=bond_port DESIGN=$(CHECKS)/cases/sram_turned.def OUT=$(OUT) $(CHECK_RUN) \
	  scripts/check_floorplan.tcl > $(CHECKS)/cases/sram_turned.log 2>&1
	@grep '^FAIL  orientation .*g_sram\[1\]' $(CHECKS)/cases/sram_turned.log

# Skew and insertion delay per domain, the top flat with its partitions
$(CHECK_CLOCKS): check-clocks-%: $(OUT)/%/6_final.spef $(OUT)/bond_port/6_final.spef
	@mkdir -p $(CHECKS)/$*
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS)/$*/clock_report_$$corner.log; \
	  $(call timing_env,$*,$$corner,func) $(CHECK_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  $(call show_result,$$log); \
	done; exit $$status

# The report must fail on two copies of the partition. In the netlist copy
# one core_clk flop is taken off its leaf and clocked from the port, ahead of
# the whole tree, which breaks the skew limit. Its pin stays on the leaf net
# in the extraction, as a netlist edit after routing would leave it. In the
# extraction copy the wire into the root buffer of the dsp_clk tree is made
# resistive, which delays every DSP leaf alike and breaks the insertion limit
# alone.
check-clocks-case: $(OUT)/bond_port/6_final.v $(OUT)/bond_port/6_final_slow.spef
	@mkdir -p $(CHECKS)/cases/clocks

	@$(call case_edit,flop_off_clock_tree,$(CHECKS)/cases/clocks,leaf-flop $< core_clk)
	@sed -f $(CHECKS)/cases/clocks/flop_off_clock_tree.sed $< > $(CHECKS)/cases/clocks/bond_port.v
	@! cmp -s $< $(CHECKS)/cases/clocks/bond_port.v
	@! $(call timing_env,bond_port,slow,func) NETLIST=$(CHECKS)/cases/clocks/bond_port.v $(CHECK_RUN) \
	  scripts/clock_report.tcl > $(CHECKS)/cases/clocks/skew.log 2>&1
	@grep '^FAIL  core_clk  slow ' $(CHECKS)/cases/clocks/skew.log
	@grep -A1 '^FAIL  core_clk  slow ' $(CHECKS)/cases/clocks/skew.log \
	  | grep -F "earliest $$(sed -n 's/^PIN=//p' $(CHECKS)/cases/clocks/flop_off_clock_tree.names)"

	@$(call case_edit,dsp_root_wire_resistive,$(CHECKS)/cases/clocks, \
	    root-wire $< $(OUT)/bond_port/6_final_slow.spef u_dsp_clock_mux)
	@sed -f $(CHECKS)/cases/clocks/dsp_root_wire_resistive.sed $(OUT)/bond_port/6_final_slow.spef \
	  > $(CHECKS)/cases/clocks/bond_port_slow.spef
	@! cmp -s $(OUT)/bond_port/6_final_slow.spef $(CHECKS)/cases/clocks/bond_port_slow.spef
	@! $(call timing_env,bond_port,slow,func) SPEF=$(CHECKS)/cases/clocks/bond_port_slow.spef $(CHECK_RUN) \
	  scripts/clock_report.tcl > $(CHECKS)/cases/clocks/insertion.log 2>&1
	@awk '$$1 == "FAIL" && $$2 == "dsp_clk" && $$3 == "slow" && $$7 <= 0.6 && $$6 > 3.5 {print; found = 1} \
	  END {exit !found}' $(CHECKS)/cases/clocks/insertion.log

# Flat setup and hold of the top in both modes
check-flat-timing: $(OUT)/bond_engine/6_final.spef $(OUT)/bond_port/6_final.spef
	@mkdir -p $(CHECKS)/bond_engine
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS)/bond_engine/flat_timing_$${mode}_$$corner.log; \
	  $(call timing_env,bond_engine,$$corner,$$mode) $(CHECK_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  $(call show_result,$$log); \
	done; done; exit $$status

# Recovery and removal on every reset pin, each level in both modes
$(CHECK_RESET_TIMING): check-reset-timing-%: $(OUT)/%/6_final.spef $(OUT)/bond_port/6_final.spef
	@mkdir -p $(CHECKS)/$*
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECKS)/$*/reset_timing_$${mode}_$$corner.log; \
	  $(call timing_env,$*,$$corner,$$mode) $(CHECK_RUN) scripts/reset_timing.tcl > $$log 2>&1 || status=1; \
	  $(call show_result,$$log); \
	done; done; exit $$status

# The check must fail on the partition's functional constraints with a false
# path through the core reset synchronizer's output, which leaves its whole
# tree untimed
check-reset-timing-case: $(OUT)/bond_port/6_final.spef
	@mkdir -p $(CHECKS)/cases/reset_timing
	@! $(call timing_env,bond_port,slow,func) EXTRA_SDC=tests/cases/reset_tree_unbounded.sdc $(CHECK_RUN) \
	  scripts/reset_timing.tcl > $(CHECKS)/cases/reset_timing/reset_tree_unbounded.log 2>&1
	@grep -E '^FAIL  (recovery|removal) +untimed ' $(CHECKS)/cases/reset_timing/reset_tree_unbounded.log
	@grep -qE '^FAIL  recovery untimed .* [1-9][0-9]{2,} untimed pins outside them' $(CHECKS)/cases/reset_timing/reset_tree_unbounded.log
	@grep -qE '^FAIL  removal  untimed .* [1-9][0-9]{2,} untimed pins outside them' $(CHECKS)/cases/reset_timing/reset_tree_unbounded.log
	@grep -q '^      untimed outside the list: .*/RESET_B$$' $(CHECKS)/cases/reset_timing/reset_tree_unbounded.log

# Four-state reset simulation of the RTL, both levels
check-reset-x-rtl:
	@mkdir -p $(CHECKS)/rtl
	@printf '%s\n' $(KIT_MODELS) $(TOP_RTL) tb/reset_x_tb.sv > $(CHECKS)/rtl/reset_x.f
	@status=0; \
	  $(call sim_four_state,reset_x_tb,$(CHECKS)/rtl/reset_x.f) \
	    > $(CHECKS)/rtl/reset_x_bond_port.log 2>&1 || status=1; \
	  $(call show_result,$(CHECKS)/rtl/reset_x_bond_port.log); \
	  $(call sim_four_state,reset_x_tb,$(CHECKS)/rtl/reset_x.f,RESET_X_ENGINE) \
	    > $(CHECKS)/rtl/reset_x_bond_engine.log 2>&1 || status=1; \
	  $(call show_result,$(CHECKS)/rtl/reset_x_bond_engine.log); exit $$status

# The same on the synthesized and the final netlists of a level
$(CHECK_RESET_X): check-reset-x-%: $(OUT)/%/synth/synth.v $(OUT)/%/6_final.v \
    $(OUT)/bond_port/synth/synth.v $(OUT)/bond_port/6_final.v
	@mkdir -p $(CHECKS)/$*
	@status=0; for stage in synth final; do \
	  case $$stage in synth) netlist=synth/synth.v ;; final) netlist=6_final.v ;; esac; \
	  printf '%s\n' $(KIT_MODELS) $(call rtl_file,bond_pkg.sv) $(call reset_x_netlists_$*,$$netlist) tb/reset_x_tb.sv \
	    > $(CHECKS)/$*/reset_x_$$stage.f; \
	  $(call sim_four_state,reset_x_tb,$(CHECKS)/$*/reset_x_$$stage.f,$(reset_x_define_$*)) \
	    > $(CHECKS)/$*/reset_x_$$stage.log 2>&1 || status=1; \
	  $(call show_result,$(CHECKS)/$*/reset_x_$$stage.log); \
	done; exit $$status

# The bench must fail on a copy of the RTL whose cfg_ack has no reset
check-reset-x-case:
	@mkdir -p $(CHECKS)/cases
	@sed -f tests/cases/ack_without_reset.sed $(call rtl_file,port/port_regs.sv) > $(CHECKS)/cases/port_regs.sv
	@! cmp -s $(call rtl_file,port/port_regs.sv) $(CHECKS)/cases/port_regs.sv
	@printf '%s\n' $(KIT_MODELS) $(filter-out $(call rtl_file,port/port_regs.sv),$(PORT_RTL)) \
	  $(CHECKS)/cases/port_regs.sv tb/reset_x_tb.sv > $(CHECKS)/cases/ack_without_reset.f
	@! $(call sim_four_state,reset_x_tb,$(CHECKS)/cases/ack_without_reset.f) \
	  > $(CHECKS)/cases/ack_without_reset.log 2>&1
	@grep 'FATAL' $(CHECKS)/cases/ack_without_reset.log

# Scan flush through every chain of the final netlists, with the lengths
# that the placement stage recorded
check-scan-flush-bond_port: $(OUT)/bond_port/6_final.v
	@mkdir -p $(CHECKS)/bond_port
	@printf '%s\n' $(KIT_MODELS) $(OUT)/bond_port/6_final.v tb/scan_flush_tb.sv > $(CHECKS)/bond_port/scan_flush.f
	@lengths=$$(awk '{flops[$$1] = $$5} END {for (chain = NR - 1; chain >= 0; chain--) printf "%04x", flops[chain]}' \
	  $(call scan_chains,bond_port)); \
	  $(call sim_four_state,scan_flush_tb,$(CHECKS)/bond_port/scan_flush.f,,"LENGTHS=32'h$$lengths") \
	  > $(CHECKS)/bond_port/scan_flush.log 2>&1; status=$$?; \
	  $(call show_result,$(CHECKS)/bond_port/scan_flush.log); exit $$status

check-scan-flush-bond_engine: $(OUT)/bond_engine/6_final.v $(OUT)/bond_port/6_final.v
	@mkdir -p $(CHECKS)/bond_engine
	@printf '%s\n' $(KIT_MODELS) $(OUT)/bond_port/6_final.v $(OUT)/bond_engine/6_final.v tb/scan_flush_tb.sv \
	  > $(CHECKS)/bond_engine/scan_flush.f
	@lengths=$$(awk 'FNR == NR {port[$$1] = $$5; next} {top[$$1] = $$5} \
	  END {printf "%04x%04x", top[1], top[0]; for (n = 0; n < 4; n++) printf "%04x%04x", port[1], port[0]}' \
	  $(call scan_chains,bond_port) $(call scan_chains,bond_engine)); \
	  $(call sim_four_state,scan_flush_tb,$(CHECKS)/bond_engine/scan_flush.f,SCAN_FLUSH_ENGINE,CHAINS=10 "LENGTHS=160'h$$lengths") \
	  > $(CHECKS)/bond_engine/scan_flush.log 2>&1; status=$$?; \
	  $(call show_result,$(CHECKS)/bond_engine/scan_flush.log); exit $$status

# The flush must fail on a copy of the partition whose core chain steps over
# one flop. The shorter chain still shifts its pattern cleanly, so only the
# recorded length can catch it.
check-scan-flush-case: $(OUT)/bond_port/6_final.v $(call scan_chains,bond_port)
	@mkdir -p $(CHECKS)/cases/scan_flush
	@scan_in=$$(awk '$$1 == 0 {print $$2}' $(call scan_chains,bond_port)); \
	  $(call case_edit,scan_flop_skipped,$(CHECKS)/cases/scan_flush,scan-skip $< "$$scan_in")
	@sed -f $(CHECKS)/cases/scan_flush/scan_flop_skipped.sed $< > $(CHECKS)/cases/scan_flush/bond_port.v
	@! cmp -s $< $(CHECKS)/cases/scan_flush/bond_port.v
	@printf '%s\n' $(KIT_MODELS) $(CHECKS)/cases/scan_flush/bond_port.v tb/scan_flush_tb.sv \
	  > $(CHECKS)/cases/scan_flush/scan_flush.f
	@lengths=$$(awk '{flops[$$1] = $$5} END {for (chain = NR - 1; chain >= 0; chain--) printf "%04x", flops[chain]}' \
	  $(call scan_chains,bond_port)); \
	  ! $(call sim_four_state,scan_flush_tb,$(CHECKS)/cases/scan_flush/scan_flush.f,,"LENGTHS=32'h$$lengths") \
	  > $(CHECKS)/cases/scan_flush/scan_flush.log 2>&1
	@core=$$(awk '$$1 == 0 {print $$5}' $(call scan_chains,bond_port)); \
	  grep "chain 0: $$((core - 1)) flops, $$core expected" $(CHECKS)/cases/scan_flush/scan_flush.log
	@grep 'scan flush: [1-9][0-9]* errors' $(CHECKS)/cases/scan_flush/scan_flush.log

# ----------------------------------------------------------------------------
# Release latency and commit visibility on the RTL
# ----------------------------------------------------------------------------
# The bench's classes and the kit cells' stand-ins, without the top bench.
# The run goes on past a design assertion, so any %Error in its log fails it.
LATENCY_BENCH := tb/kit_cells.sv $(SRAM_MODELS) $(bond_engine_RTL) \
                 $(filter-out tb/bond_tb.sv tb/egress_monitor.sv,$(shell cat tb/bench.f)) tb/release_latency_tb.sv

# $(call latency_build,FOLDER,SOURCES)
latency_build = rm -rf $(1)/obj; mkdir -p $(1); \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
  --top-module release_latency_tb --Mdir $(1)/obj -o release_latency_tb $(2) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# $(call commit_verdict,LOG): the commit lines, and a pass only on COMMIT
# PASS with no %Error ahead of it
commit_verdict = { grep -hE '^commit (rule|uncontended|contended|not)|^COMMIT|%Error' $(1); \
  awk '/%Error/ {exit 1} /^COMMIT PASS/ {found = 1; exit} END {exit !found}' $(1); }

check-release-latency-build:
	@$(call latency_build,$(CHECKS)/release_latency,$(LATENCY_BENCH))

check-release-latency: check-release-latency-build
	@$(CHECKS)/release_latency/obj/release_latency_tb +verilator+error+limit+1000 > $(CHECKS)/release_latency/run.log 2>&1; status=$$?; \
	  grep -hE 'releases|cycles:|not measured|LATENCY|BENCH FAIL' $(CHECKS)/release_latency/run.log | grep -v '^commit'; \
	  grep -m 5 '%Error' $(CHECKS)/release_latency/run.log && exit 1; \
	  grep -q 'LATENCY PASS' $(CHECKS)/release_latency/run.log && exit $$status; exit 1

# Uncontended commits within 7 cycles of their last link word, on the same
# bench build. The bench states which commits count as contended.
check-commit-visibility: check-release-latency-build
	@$(CHECKS)/release_latency/obj/release_latency_tb +verilator+error+limit+1000 > $(CHECKS)/release_latency/commit.log 2>&1; \
	  $(call commit_verdict,$(CHECKS)/release_latency/commit.log)

# The same on a copy of the assembler whose commit offer passes one more
# flop. Passes only when the run reaches its verdict and fails on
# uncontended commits over the limit.
COMMIT_CASE_BENCH = $(patsubst $(call rtl_file,top/frag_assemble.sv),$(CHECKS)/cases/commit_visibility/frag_assemble.sv,$(LATENCY_BENCH))

check-commit-visibility-case:
	@rm -rf $(CHECKS)/cases/commit_visibility
	@mkdir -p $(CHECKS)/cases/commit_visibility
	@sed -f tests/cases/commit_offer_late.sed $(call rtl_file,top/frag_assemble.sv) \
	  > $(CHECKS)/cases/commit_visibility/frag_assemble.sv
	@! cmp -s $(call rtl_file,top/frag_assemble.sv) $(CHECKS)/cases/commit_visibility/frag_assemble.sv
	@$(call latency_build,$(CHECKS)/cases/commit_visibility,$(COMMIT_CASE_BENCH))
	@log=$(CHECKS)/cases/commit_visibility/commit.log; \
	  $(CHECKS)/cases/commit_visibility/obj/release_latency_tb +verilator+error+limit+1000 > $$log 2>&1; \
	  ! $(call commit_verdict,$$log) \
	    && grep -qE '^COMMIT MISS group [0-9]+ ID [0-9]+: uncontended commit from port [0-3] takes (8|9|[1-9][0-9]+) cycles' $$log \
	    && grep -qE '^COMMIT FAIL: [1-9][0-9]* uncontended commits over 7 cycles$$' $$log

# ----------------------------------------------------------------------------
# Flow control on the RTL
# ----------------------------------------------------------------------------
# backpressure with port 0 line 1, then line 2 (the line that stalls the
# link), obeying dsp_xoff beside the two lines that overflow. A run passes
# only on a clean exit whose last line, the simulator's own closing lines
# (each led by "- ") set aside, is BENCH PASS.
FLOW_CONTROL_RUN   := +test=backpressure +period_ns=7.0765
FLOW_CONTROL_LINES := 1 2
FLOW_CONTROL_SEEDS := 1 2
FLOW_CONTROL_WALL  := 1800
FLOW_CONTROL_BENCH := tb/kit_cells.sv $(SRAM_MODELS) $(bond_engine_RTL) $(shell cat tb/bench.f)

check-flow-control-build:
	@rm -rf $(CHECKS)/flow_control
	@mkdir -p $(CHECKS)/flow_control
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/flow_control/obj -o bond_tb \
	  $(FLOW_CONTROL_BENCH) > $(CHECKS)/flow_control/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/flow_control/build.log; exit 1; }

check-flow-control: check-flow-control-build
	@status=0; for line in $(FLOW_CONTROL_LINES); do for seed in $(FLOW_CONTROL_SEEDS); do \
	  log=$(CHECKS)/flow_control/backpressure_line$${line}_$$seed.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(FLOW_CONTROL_RUN) \
	    +obeying_line=$$line +seed=$$seed > $$log 2>&1 || status=1; \
	  echo "line $$line seed $$seed"; \
	  grep -hE 'BENCH|^backpressure: port 0 line|%Error' $$log || tail -5 $$log; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# backpressure with port 0 line 1 obeying dsp_xoff beside four lines (0, 3,
# 4 and 5) and then all five other lines ignoring it, so that the other
# lines can hold more than the 10 descriptor entries that leave the obeying
# line its starts. Same build and pass rule as check-flow-control.
FLOW_CONTROL_FULL_RUN      := $(FLOW_CONTROL_RUN) +obeying_line=1
FLOW_CONTROL_FULL_OVERFLOW := 0345 02345
FLOW_CONTROL_FULL_SEEDS    := 1 2

check-flow-control-full: check-flow-control-build
	@status=0; for lines in $(FLOW_CONTROL_FULL_OVERFLOW); do for seed in $(FLOW_CONTROL_FULL_SEEDS); do \
	  log=$(CHECKS)/flow_control/backpressure_full_$${lines}_$$seed.log; start=$$(date +%s); \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(FLOW_CONTROL_FULL_RUN) \
	    +overflow_lines=$$lines +seed=$$seed > $$log 2>&1 || status=1; \
	  echo "overflow lines $$lines seed $$seed: wall time $$(( $$(date +%s) - start )) s"; \
	  grep -hE 'BENCH|^backpressure: port 0 line|%Error' $$log || tail -5 $$log; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Shift on the RTL
# ----------------------------------------------------------------------------
# registers with its shift step, which the sign-off's gate runs can't take,
# on the flow-control check's bench build and pass rule
SCAN_SHIFT_RUN   := +test=registers +period_ns=7.0765 +scan_shift
SCAN_SHIFT_SEEDS := 1 2

check-scan-shift: check-flow-control-build
	@status=0; for seed in $(SCAN_SHIFT_SEEDS); do \
	  log=$(CHECKS)/flow_control/scan_shift_$$seed.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(SCAN_SHIFT_RUN) +seed=$$seed \
	    > $$log 2>&1 || status=1; \
	  echo "seed $$seed"; \
	  grep -hE 'BENCH|shift:|%Error' $$log || tail -5 $$log; \
	  grep -q 'shift: dsp_xoff low on every port' $$log || status=1; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Release wait on the RTL
# ----------------------------------------------------------------------------
# backpressure, which holds the bound of a ready group's wait, on four seeds,
# with the flow-control check's bench build and pass rule
RELEASE_WAIT_RUN   := +test=backpressure +period_ns=7.0765
RELEASE_WAIT_SEEDS := 1 2 3 4

check-release-wait: check-flow-control-build
	@status=0; for seed in $(RELEASE_WAIT_SEEDS); do \
	  log=$(CHECKS)/flow_control/release_wait_$$seed.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(RELEASE_WAIT_RUN) +seed=$$seed \
	    > $$log 2>&1 || status=1; \
	  echo "seed $$seed"; \
	  grep -hE 'BENCH|release waits judged|%Error' $$log | head -12 || tail -5 $$log; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Eviction for an expected fragment with egress held
# ----------------------------------------------------------------------------
# one_line, whose last step leaves only groups 4, 6, 8 and 10 holding fragments
# that can be evicted, on the flow-control check's bench build and pass rule
EVEN_EVICTION_RUN  := +test=one_line +period_ns=7.0765
EVEN_EVICTION_SEED := 1

check-even-eviction: check-flow-control-build
	@log=$(CHECKS)/flow_control/even_eviction.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(EVEN_EVICTION_RUN) +seed=$(EVEN_EVICTION_SEED) \
	    > $$log 2>&1; status=$$?; \
	  grep -hE 'BENCH|^one_line:|%Error' $$log || tail -5 $$log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]

# The same step with the evictions held to the cells that group 5's expected
# fragment misses, on two seeds
EVICTION_COUNT_RUN   := $(EVEN_EVICTION_RUN) +eviction_count
EVICTION_COUNT_SEEDS := 1 2 3 4

check-eviction-count: check-flow-control-build
	@status=0; for seed in $(EVICTION_COUNT_SEEDS); do \
	  log=$(CHECKS)/flow_control/eviction_count_$$seed.log; start=$$(date +%s); \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(EVICTION_COUNT_RUN) +seed=$$seed \
	    > $$log 2>&1 || status=1; \
	  echo "seed $$seed: wall time $$(( $$(date +%s) - start )) s"; \
	  grep -hE 'BENCH|^one_line:.*(free cells|needs)|%Error' $$log || tail -5 $$log; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Line re-enabled within a codeword
# ----------------------------------------------------------------------------
# registers with port 2 line 3 disabled and enabled again at octet 4 of an
# idle codeword, whose rest then holds the start of a packet of group 5.
# That packet must not leave egress or count in RELEASED. Seeds 1 and 2, on
# the flow-control check's bench build and pass rule.
LINE_ENABLE_SKIP_RUN   := +test=registers +period_ns=7.0765 +line_enable_skip
LINE_ENABLE_SKIP_SEEDS := 1 2 3 4

check-line-enable-skip: check-flow-control-build
	@status=0; for seed in $(LINE_ENABLE_SKIP_SEEDS); do \
	  log=$(CHECKS)/flow_control/line_enable_skip_$$seed.log; start=$$(date +%s); \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(LINE_ENABLE_SKIP_RUN) +seed=$$seed \
	    > $$log 2>&1 || status=1; \
	  echo "seed $$seed: wall time $$(( $$(date +%s) - start )) s"; \
	  grep -hE 'BENCH|line_enable_skip:|%Error' $$log || tail -5 $$log; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Bench rules seen to fail
# ----------------------------------------------------------------------------
# stop_restart with the LOST count of the group with the highest declared
# lower bound cleared before the counters are read. Passes only when the run
# fails, once, on that group's LOST.
LOST_RULE_RUN := +test=stop_restart +period_ns=7.0765 +seed=1 +lost_rule_case

check-lost-rule-case: check-flow-control-build
	@log=$(CHECKS)/flow_control/lost_rule_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/flow_control/obj/bond_tb $(LOST_RULE_RUN) > $$log 2>&1; \
	  grep -hE '^lost rule case|BENCH|%Error' $$log || tail -5 $$log; \
	  group=$$(sed -n 's/^lost rule case: LOST of group \([0-9]*\) cleared.*/\1/p' $$log); \
	  [ -n "$$group" ] && grep -qE "BENCH FAIL: group $$group LOST \(0x[0-9a-f]+\) reads 0, expected [1-9]" $$log \
	    && grep -qx 'BENCH FAIL: 1 failures in test stop_restart' $$log

# stop_restart with an eviction of the expiring group forced into the group
# state in the cycle of the first expiry or skip, by a module bound into the
# bench for this build alone, since the bench itself never reaches into the
# design. Passes only when the evict_apart assertion stops the run at the
# line that states it.
EVICT_APART_RUN := +test=stop_restart +period_ns=7.0765 +seed=1 +evict_apart_case

check-evict-apart-case:
	@rm -rf $(CHECKS)/evict_apart
	@mkdir -p $(CHECKS)/evict_apart
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/evict_apart/obj -o bond_tb \
	  $(FLOW_CONTROL_BENCH) tests/cases/evict_apart_force.sv > $(CHECKS)/evict_apart/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/evict_apart/build.log; exit 1; }
	@log=$(CHECKS)/evict_apart/evict_apart_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/evict_apart/obj/bond_tb $(EVICT_APART_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE '^\[.*evict apart case|BENCH|%Error' $$log || tail -5 $$log; \
	  line=$$(grep -n 'assert property (evict_apart)' $(call rtl_file,top/group_state.sv) | cut -d: -f1); \
	  [ $$status -ne 0 ] && [ -n "$$line" ] && grep -q "group_state.sv:$$line: Assertion failed" $$log \
	    && ! grep -q 'BENCH PASS' $$log

# stop_restart with port 2 stopped and one fragment of a running port sent
# with a bad TC-CRC that the bench's model does not know of, by a module bound
# into the bench for this build alone. Passes only when the run fails with
# that fragment's group reporting one fragment lost and none unsettled.
OTHER_LOSS_RUN := +test=stop_restart +period_ns=7.0765 +seed=1 +stop_port=2 +other_loss_case

check-other-losses-case:
	@rm -rf $(CHECKS)/other_losses
	@mkdir -p $(CHECKS)/other_losses
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/other_losses/obj -o bond_tb \
	  $(FLOW_CONTROL_BENCH) tests/cases/other_loss_corrupt.sv > $(CHECKS)/other_losses/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/other_losses/build.log; exit 1; }
	@log=$(CHECKS)/other_losses/other_losses_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/other_losses/obj/bond_tb $(OTHER_LOSS_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE '^\[.*other loss case|^stop_restart: group|BENCH|%Error' $$log || tail -5 $$log; \
	  group=$$(sed -n 's/^\[.*\] other loss case: group \([0-9]*\) .*/\1/p' $$log); \
	  [ $$status -ne 0 ] && [ -n "$$group" ] \
	    && grep -qE "^stop_restart: group $$group: .* (1 lost at an error word, 0|0 lost at an error word, 1) lost by RELEASED, 0 unsettled" $$log \
	    && grep -qE '^\[[0-9.]+ ns\] BENCH FAIL: stop_restart: 1 fragments of the running ports were lost$$' $$log \
	    && ! grep -q 'neither egress nor RELEASED settles' $$log

# stop_restart with one 384-byte fragment of a running port sent with a bad
# TC-CRC that the bench's model does not know of, by a module bound into the
# bench for this build alone. The fragment lies behind the stop's loss in a
# frame that also holds a fragment of the restarted port, so egress shows
# neither and RELEASED cannot tell them apart. Passes only when the run
# fails with that fragment among one unsettled fragment and none lost, and
# with no failure beyond that one and the counters of its group and line.
UNSETTLED_RUN := +test=stop_restart +period_ns=7.0765 +seed=1 +stop_port=0 +unsettled_case

check-unsettled-case:
	@rm -rf $(CHECKS)/unsettled
	@mkdir -p $(CHECKS)/unsettled
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/unsettled/obj -o bond_tb \
	  $(FLOW_CONTROL_BENCH) tests/cases/unsettled_corrupt.sv > $(CHECKS)/unsettled/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/unsettled/build.log; exit 1; }
	@log=$(CHECKS)/unsettled/unsettled_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/unsettled/obj/bond_tb $(UNSETTLED_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE '^\[.*unsettled case|^stop_restart: group [0-9]+: (released or not|.* [1-9][0-9]* unsettled)|BENCH|%Error' $$log \
	    || tail -5 $$log; \
	  planted=$$(sed -n 's/^\[.*\] unsettled case: group \([0-9]*\) ID \([0-9]*\) (port \([0-9]*\) line \([0-9]*\),.*/\1 \2 \3 \4/p' $$log); \
	  set -- $$planted; \
	  [ $$status -ne 0 ] && [ $$# -eq 4 ] \
	    && grep -qE "^stop_restart: group $$1: .* 0 lost at an error word, 0 lost by RELEASED, 1 unsettled " $$log \
	    && grep -qE "^stop_restart: group $$1: released or not among.* $$2 \(port $$3, " $$log \
	    && grep -qE '^\[[0-9.]+ ns\] BENCH FAIL: stop_restart: 1 fragments of the running ports may be lost, neither egress nor RELEASED settles them$$' $$log \
	    && ! grep -q 'fragments of the running ports were lost' $$log \
	    && ! grep -E 'BENCH FAIL' $$log | grep -vE "stop_restart: 1 fragments of the running ports may be lost|group $$1 (RELEASED|LOST|DROPPED) |port $$3 line $$4 (FRAGMENTS|CRC_ERRORS) |BENCH FAIL: [0-9]+ failures in test stop_restart$$" \
	      | grep -q .

# stop_restart with one running port's fragment cut in mid-frame, by a
# module bound into the bench for this build alone. After the stop, an
# egress word inside the fragment is shown to the bench as an error word and
# the rest of its frame is withheld. The frame also holds a fragment that
# the stop lost, so the frame check takes the cut frame as a prefix. Passes
# only when the run fails with that fragment's group reporting a fragment
# lost at the error word.
RUNNING_CUT_RUN := +test=stop_restart +period_ns=7.0765 +seed=1 +stop_port=0 +running_cut_case

check-running-cut-case:
	@rm -rf $(CHECKS)/running_cut
	@mkdir -p $(CHECKS)/running_cut
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/running_cut/obj -o bond_tb \
	  $(FLOW_CONTROL_BENCH) tests/cases/running_cut.sv > $(CHECKS)/running_cut/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/running_cut/build.log; exit 1; }
	@log=$(CHECKS)/running_cut/running_cut_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/running_cut/obj/bond_tb $(RUNNING_CUT_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE '^\[.*running cut case|^stop_restart: group [0-9]+: .* [1-9][0-9]* lost at an error word|BENCH|%Error' $$log \
	    || tail -5 $$log; \
	  group=$$(sed -n 's/^\[.*\] running cut case: group \([0-9]*\) .*/\1/p' $$log); \
	  [ $$status -ne 0 ] && [ -n "$$group" ] \
	    && grep -qE "^stop_restart: group $$group: .* [1-9][0-9]* lost at an error word, " $$log \
	    && grep -qE '^\[[0-9.]+ ns\] BENCH FAIL: stop_restart: [1-9][0-9]* fragments of the running ports were lost$$' $$log

# stop_restart on a copy of the group state whose expiry is decided 30 cycles
# later. Passes only when the run fails on the resume bound of the stopped
# port's first group after its expiry, from every timer start that the reads
# allow, and on nothing else.
EXPIRY_LATE_RUN   := +test=stop_restart +period_ns=7.0765 +seed=1 +stop_port=0
EXPIRY_LATE_BENCH  = $(patsubst $(call rtl_file,top/group_state.sv),$(CHECKS)/cases/expiry_late/group_state.sv,$(FLOW_CONTROL_BENCH))

check-expiry-late-case:
	@rm -rf $(CHECKS)/cases/expiry_late
	@mkdir -p $(CHECKS)/cases/expiry_late
	@sed -f tests/cases/expiry_decided_late.sed $(call rtl_file,top/group_state.sv) > $(CHECKS)/cases/expiry_late/group_state.sv
	@! cmp -s $(call rtl_file,top/group_state.sv) $(CHECKS)/cases/expiry_late/group_state.sv
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/cases/expiry_late/obj -o bond_tb \
	  $(EXPIRY_LATE_BENCH) > $(CHECKS)/cases/expiry_late/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/cases/expiry_late/build.log; exit 1; }
	@log=$(CHECKS)/cases/expiry_late/expiry_late_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/cases/expiry_late/obj/bond_tb $(EXPIRY_LATE_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE '^expiry stop_restart|BENCH|%Error' $$log | head -8; \
	  [ $$status -ne 0 ] && grep -qE '^expiry stop_restart group 0: .* margin -[0-9.]+\.\.-[0-9.]+ cycles$$' $$log \
	    && grep -qE '^\[[0-9.]+ ns\] BENCH FAIL: resume stop_restart group 0: first word more than timeout \+ 8 cycles after the timer start$$' $$log \
	    && [ $$(grep -c 'BENCH FAIL' $$log) -eq 2 ]

# registers on a copy of the partition whose DSP clock mux has scan_clk tied
# low, so that the DSP side sees no edge in shift and every port keeps its
# dsp_xoff bits high. Passes only when the run fails with the shift phase's
# own message on all four ports.
SHIFT_CASE_RUN   := +test=registers +period_ns=7.0765 +seed=1 +scan_shift
SHIFT_CASE_BENCH  = $(patsubst $(call rtl_file,port/bond_port.sv),$(CHECKS)/cases/shift/bond_port.sv,$(FLOW_CONTROL_BENCH))

check-shift-case:
	@rm -rf $(CHECKS)/cases/shift
	@mkdir -p $(CHECKS)/cases/shift
	@sed -f tests/cases/dsp_scan_clock_cut.sed $(call rtl_file,port/bond_port.sv) > $(CHECKS)/cases/shift/bond_port.sv
	@! cmp -s $(call rtl_file,port/bond_port.sv) $(CHECKS)/cases/shift/bond_port.sv
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/cases/shift/obj -o bond_tb \
	  $(SHIFT_CASE_BENCH) > $(CHECKS)/cases/shift/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/cases/shift/build.log; exit 1; }
	@log=$(CHECKS)/cases/shift/shift_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/cases/shift/obj/bond_tb $(SHIFT_CASE_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE 'BENCH|%Error' $$log | head -8; \
	  [ $$status -ne 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] \
	    && [ $$(grep -cE '^\[[0-9.]+ ns\] BENCH FAIL: shift: port [0-3] dsp_xoff 0x[0-9a-f]+ after [0-9]+ scan_clk edges, expected 0$$' $$log) -eq 4 ]

# backpressure on a copy of the partition whose line buffer sends the read
# pointer to the DSP side with bit 0 of its Gray code held at 1, so that a
# read pointer at a multiple of four is seen one word ahead. Passes only when
# the run fails on dsp_xoff rises of the threshold step alone.
THRESHOLD_CASE_RUN   := +test=backpressure +period_ns=7.0765 +seed=1
THRESHOLD_CASE_BENCH  = $(patsubst $(call rtl_file,port/line_buffer.sv),$(CHECKS)/cases/threshold/line_buffer.sv,$(FLOW_CONTROL_BENCH))

check-threshold-case:
	@rm -rf $(CHECKS)/cases/threshold
	@mkdir -p $(CHECKS)/cases/threshold
	@sed -f tests/cases/rd_gray_bit0_stuck.sed $(call rtl_file,port/line_buffer.sv) > $(CHECKS)/cases/threshold/line_buffer.sv
	@! cmp -s $(call rtl_file,port/line_buffer.sv) $(CHECKS)/cases/threshold/line_buffer.sv
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/cases/threshold/obj -o bond_tb \
	  $(THRESHOLD_CASE_BENCH) > $(CHECKS)/cases/threshold/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/cases/threshold/build.log; exit 1; }
	@log=$(CHECKS)/cases/threshold/threshold_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/cases/threshold/obj/bond_tb $(THRESHOLD_CASE_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE '^threshold: .* rose after|BENCH|%Error' $$log | head -16; \
	  rises=$$(grep -cE '^\[[0-9.]+ ns\] BENCH FAIL: threshold: port 0 line [0-9] dsp_xoff rose after bus word [0-9]+, expected after word [0-9]+$$' $$log); \
	  [ $$status -ne 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] && [ $$rises -ge 1 ] \
	    && grep -qx "BENCH FAIL: $$rises failures in test backpressure" $$log

# The same with Gray bit 0 held at 1 for line 0 alone, the line of the
# partition's mutant. Passes only when the run fails on line 0's rise alone.
# THRESHOLD_LINE_EDIT may name another edit file, to see the check fail.
THRESHOLD_LINE_EDIT  ?= tests/cases/rd_gray_bit0_stuck_line0.sed
THRESHOLD_LINE_BENCH  = $(patsubst $(call rtl_file,port/line_buffer.sv),$(CHECKS)/cases/threshold_line/line_buffer.sv,$(FLOW_CONTROL_BENCH))

check-threshold-line-case:
	@rm -rf $(CHECKS)/cases/threshold_line
	@mkdir -p $(CHECKS)/cases/threshold_line
	@sed -f $(THRESHOLD_LINE_EDIT) $(call rtl_file,port/line_buffer.sv) > $(CHECKS)/cases/threshold_line/line_buffer.sv
	@! cmp -s $(call rtl_file,port/line_buffer.sv) $(CHECKS)/cases/threshold_line/line_buffer.sv
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --threads 1 \
	  --top-module bond_tb --Mdir $(CHECKS)/cases/threshold_line/obj -o bond_tb \
	  $(THRESHOLD_LINE_BENCH) > $(CHECKS)/cases/threshold_line/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/cases/threshold_line/build.log; exit 1; }
	@log=$(CHECKS)/cases/threshold_line/threshold_line_case.log; \
	  timeout $(FLOW_CONTROL_WALL) $(CHECKS)/cases/threshold_line/obj/bond_tb $(THRESHOLD_CASE_RUN) > $$log 2>&1; status=$$?; \
	  grep -hE '^threshold: .* rose after|BENCH|%Error' $$log | head -16; \
	  [ $$status -ne 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] \
	    && grep -qE '^\[[0-9.]+ ns\] BENCH FAIL: threshold: port 0 line 0 dsp_xoff rose after bus word [0-9]+, expected after word [0-9]+$$' $$log \
	    && grep -qx 'BENCH FAIL: 1 failures in test backpressure' $$log

# ----------------------------------------------------------------------------
# Stop and restart on the final netlists
# ----------------------------------------------------------------------------
# The top's final netlist with four copies of the partition's, in the bench
# of the RTL. The bench hands its drivers their class handles in a race
# between initial blocks at time 0, which the simulator resolves against it,
# so the run is built in Verilator as the sign-off command builds it.
STOP_RESTART_RUN  := +test=stop_restart +period_ns=7.0765
STOP_RESTART_SEED := 1
STOP_RESTART_WALL := 1800

# The kit's cell models take their inputs only through timing blocks, which
# Verilator ignores, so the cells are read from the slow Liberty's functions.
# Liberty holds the clock gate only as a state table: tb/kit_cells.sv gives
# it, and replaces the cells of the same names.
STAND_IN_CELLS    := $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/kit_cells.sv)
NETLIST_BENCH      = tb/kit_cells.sv $(SRAM_MODELS) $(call rtl_file,bond_pkg.sv)

# $(call cell_functions,FOLDER)
cell_functions = yosys -q -l $(1)/cells.log \
  -p 'read_liberty -ignore_miss_func $(STD_LIB_SLOW); delete $(STAND_IN_CELLS); write_verilog -noattr $(1)/cells.v' \
  > /dev/null 2>&1 || { tail -20 $(1)/cells.log; exit 1; }

# $(call netlist_bench,FOLDER,NETLISTS)
netlist_bench = rm -rf $(1)/obj; \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -j $(THREADS) --threads 1 --top-module bond_tb --Mdir $(1)/obj -o bond_tb \
  $(1)/cells.v $(NETLIST_BENCH) $(2) $(shell cat tb/bench.f) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }

# $(call stop_restart_run,BUILD FOLDER,LOG FOLDER,STOPPED PORT)
# From a random start. Only the bench's own BENCH PASS line, with no failure
# and a clean exit within the wall time, passes, and only when the stopped
# port's first group was judged after the expiry of its loss timer.
stop_restart_run = { \
  mkdir -p $(2); start=$$(date +%s); \
  timeout $(STOP_RESTART_WALL) $(1)/obj/bond_tb $(STOP_RESTART_RUN) +stop_port=$(3) +verilator+rand+reset+2 \
    +verilator+seed+$(STOP_RESTART_SEED) > $(2)/stop_restart.log 2>&1; status=$$?; \
  echo "stop_restart port $(3): wall time $$(( $$(date +%s) - start )) s"; \
  grep -hE 'BENCH|^stop_restart:|^resume stop_restart:|^expiry stop_restart|^result |^traffic:|%Error|walltime' \
    $(2)/stop_restart.log || tail -5 $(2)/stop_restart.log; \
  if [ $$status -eq 124 ]; then echo "stop_restart: no verdict within $(STOP_RESTART_WALL) s"; fi; \
  [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/stop_restart.log && ! grep -q 'BENCH FAIL' $(2)/stop_restart.log \
    && grep -q '^expiry stop_restart group $(3): .* margin [0-9.]*\.\.[0-9.]* cycles$$' $(2)/stop_restart.log; }

# One run for each stopped port on one bench build, each in a folder of its
# own, so that make -j runs them side by side
STOP_RESTART_PORTS    := 0 1 2 3
CHECK_STOP_RESTART    := $(addprefix check-stop-restart-netlist-,$(STOP_RESTART_PORTS))

check-stop-restart-netlist-build: $(OUT)/bond_port/6_final.v $(OUT)/bond_engine/6_final.v
	@mkdir -p $(CHECKS)/stop_restart
	@$(call cell_functions,$(CHECKS)/stop_restart)
	@$(call netlist_bench,$(CHECKS)/stop_restart,$^)

$(CHECK_STOP_RESTART): check-stop-restart-netlist-%: check-stop-restart-netlist-build
	@$(call stop_restart_run,$(CHECKS)/stop_restart,$(CHECKS)/stop_restart/port_$*,$*)

check-stop-restart-netlist: $(CHECK_STOP_RESTART)

# The run must fail on a copy of the partition whose line 0 keeps its open
# packet through a port reset, its flag taking the core reset in place of
# the port's own
check-stop-restart-case: $(OUT)/bond_port/6_final.v $(OUT)/bond_engine/6_final.v
	@mkdir -p $(CHECKS)/cases/stop_restart
	@$(call case_edit,open_on_core_reset,$(CHECKS)/cases/stop_restart, \
	    register $< 'u_engine.g_line[0].stored[80]')
	@sed -f $(CHECKS)/cases/stop_restart/open_on_core_reset.sed $< > $(CHECKS)/cases/stop_restart/bond_port.v
	@! cmp -s $< $(CHECKS)/cases/stop_restart/bond_port.v
	@$(call cell_functions,$(CHECKS)/cases/stop_restart)
	@$(call netlist_bench,$(CHECKS)/cases/stop_restart,$(CHECKS)/cases/stop_restart/bond_port.v $(OUT)/bond_engine/6_final.v)
	@! $(call stop_restart_run,$(CHECKS)/cases/stop_restart,$(CHECKS)/cases/stop_restart,0)
	@grep -q 'BENCH FAIL' $(CHECKS)/cases/stop_restart/stop_restart.log

# ----------------------------------------------------------------------------
# Partition abstract against the flat partition
# ----------------------------------------------------------------------------
# A report, with no pass or fail: each boundary pin's setup, hold, clock to
# output and load, timed on the routed netlist and again on the abstract, at
# ideal inputs and behind the partition's driving cell. Only a run that
# cannot finish fails.
ABSTRACT_DRIVES := ideal driven

# $(call abstract_run,CORNER,DRIVE,SOURCE,LOG)
abstract_run = CORNER=$(1) DRIVEN=$$([ $(2) = driven ] && echo 1 || echo 0) SOURCE=$(3) \
  TABLE=$(CHECKS)/bond_port/abstract_flat_$(1)_$(2).txt NETLIST=$(OUT)/bond_port/6_final.v \
  SPEF=$(OUT)/bond_port/6_final_$(1).spef ABSTRACT=$(OUT)/bond_port/abstract/bond_port_$(1).lib \
  $(CHECK_RUN) scripts/abstract_check.tcl > $(4) 2>&1

report-abstract: $(OUT)/bond_port/6_final.spef \
    $(foreach corner,$(CHECK_CORNERS),$(OUT)/bond_port/abstract/bond_port_$(corner).lib) | $(ABSTRACT_ORDER)
	@mkdir -p $(CHECKS)/bond_port
	@status=0; for corner in $(CHECK_CORNERS); do for drive in $(ABSTRACT_DRIVES); do \
	  log=$(CHECKS)/bond_port/abstract_$${corner}_$$drive; \
	  if $(call abstract_run,$${corner},$${drive},flat,$$log.flat.log) \
	    && $(call abstract_run,$${corner},$${drive},abstract,$$log.log); then \
	    sed -n '/^class /,$$p' $$log.log; \
	  else \
	    status=1; tail -5 $$log.flat.log $$log.log 2>/dev/null; \
	  fi; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------
# Each mode's views of a level are timed in a fresh session against the
# routed database, read as the views were written. The GDS is held to the
# DEF's die.
CHECK_VIEWS := $(addprefix check-views-,$(BLOCKS))

# $(call views_run,BLOCK,MODE,SOURCE,VIEWS FOLDER,TABLE,LOG)
views_run = BLOCK=$(1) MODE=$(2) SOURCE=$(3) VIEWS_DIR=$(4) OUT=$(OUT) TABLE=$(5) \
  $(CHECK_RUN) scripts/check_views.tcl > $(6) 2>&1

# The layout's session reads the partition's shift views where the flow
# left them
SHIFT_ABSTRACT := $(foreach corner,slow fast,$(OUT)/bond_port/abstract/bond_port_shift_$(corner).lib)

$(CHECK_VIEWS): check-views-%: views $(SHIFT_ABSTRACT)
	@mkdir -p $(CHECKS)/$*
	@status=0; for mode in $(VIEW_MODES); do for source in layout views; do \
	  log=$(CHECKS)/$*/views_$${mode}_$$source.log; \
	  $(call views_run,$*,$$mode,$$source,$(VIEWS),$(CHECKS)/$*/views_$${mode}_layout.txt,$$log) || status=1; \
	  $(call show_result,$$log); \
	done; done; \
	  BLOCK=$* GDS=$(VIEWS)/$*/$*.gds DEF=$(OUT)/$*/6_final.def MERGED='$($*_MACROS) $($*_BOXES)' \
	    $(PYTHON_EXE) scripts/check_gds.py > $(CHECKS)/$*/views_gds.log 2>&1 || status=1; \
	  $(call show_result,$(CHECKS)/$*/views_gds.log); exit $$status

# The read-back must fail on the partition's views with a branch buffer of
# core_clk's tree taken out of the final netlist
check-views-case: views
	@rm -rf $(CHECKS)/cases/views
	@mkdir -p $(CHECKS)/cases/views/bond_port
	@for file in $(VIEWS)/bond_port/*; do ln -s $$(realpath $$file) $(CHECKS)/cases/views/bond_port/; done
	@rm $(CHECKS)/cases/views/bond_port/bond_port.v
	@$(call case_edit,clock_buffer_removed,$(CHECKS)/cases/views, \
	    branch-buffer $(VIEWS)/bond_port/bond_port.v core_clk)
	@sed -f $(CHECKS)/cases/views/clock_buffer_removed.sed $(VIEWS)/bond_port/bond_port.v \
	  > $(CHECKS)/cases/views/bond_port/bond_port.v
	@! cmp -s $(VIEWS)/bond_port/bond_port.v $(CHECKS)/cases/views/bond_port/bond_port.v
	@$(call views_run,bond_port,func,layout,$(VIEWS),$(CHECKS)/cases/views/layout.txt,$(CHECKS)/cases/views/layout.log)
	@! $(call views_run,bond_port,func,views,$(CHECKS)/cases/views,$(CHECKS)/cases/views/layout.txt,$(CHECKS)/cases/views/views.log)
	@grep '^FAIL  endpoints  views add [1-9]' $(CHECKS)/cases/views/views.log

# The read-back sets a raw reset's endpoints aside only while their setup is
# bounded: it must fail on the top's functional constraints without the raw
# resets' path delay bounds
check-views-reset-case: views
	@rm -rf $(CHECKS)/cases/views_reset
	@mkdir -p $(CHECKS)/cases/views_reset/bond_engine
	@ln -s $$(realpath $(VIEWS)/bond_port) $(CHECKS)/cases/views_reset/bond_port
	@for file in $(VIEWS)/bond_engine/*; do ln -s $$(realpath $$file) $(CHECKS)/cases/views_reset/bond_engine/; done
	@rm $(CHECKS)/cases/views_reset/bond_engine/bond_engine_func.sdc
	@sed -f tests/cases/reset_budget_removed.sed $(VIEWS)/bond_engine/bond_engine_func.sdc \
	  > $(CHECKS)/cases/views_reset/bond_engine/bond_engine_func.sdc
	@! cmp -s $(VIEWS)/bond_engine/bond_engine_func.sdc $(CHECKS)/cases/views_reset/bond_engine/bond_engine_func.sdc
	@$(call views_run,bond_engine,func,layout,$(VIEWS),$(CHECKS)/cases/views_reset/layout.txt,$(CHECKS)/cases/views_reset/layout.log)
	@! $(call views_run,bond_engine,func,views,$(CHECKS)/cases/views_reset,$(CHECKS)/cases/views_reset/layout.txt,$(CHECKS)/cases/views_reset/views.log)
	@grep '^FAIL  endpoints  views: [1-9][0-9]* unconstrained' $(CHECKS)/cases/views_reset/views.log
	@grep -q '^      u_port0/core_rst_n ' $(CHECKS)/cases/views_reset/views.log

checks-cases: check-floorplan-case check-clocks-case check-reset-timing-case check-reset-x-case check-scan-flush-case \
              check-stop-restart-case check-views-case check-views-reset-case check-lost-rule-case check-evict-apart-case \
              check-other-losses-case check-unsettled-case check-running-cut-case check-expiry-late-case check-shift-case \
              check-threshold-case check-threshold-line-case check-commit-visibility-case

# Listed misses: tests that the design is known to fail, kept out of checks
misses: check-flow-control-full

checks: $(CHECK_FLOORPLAN) checks-cases $(CHECK_CLOCKS) check-flat-timing $(CHECK_RESET_TIMING) \
        check-reset-x-rtl $(CHECK_RESET_X) check-scan-flush-bond_port check-scan-flush-bond_engine \
        check-release-latency check-commit-visibility check-flow-control check-scan-shift check-release-wait check-even-eviction \
        check-eviction-count check-line-enable-skip check-rules-netlist check-stop-restart-netlist $(CHECK_VIEWS) \
        report-abstract

.PHONY: $(CHECK_FLOORPLAN) check-floorplan-case $(CHECK_CLOCKS) check-clocks-case check-flat-timing $(CHECK_RESET_TIMING) \
        check-reset-timing-case check-reset-x-rtl $(CHECK_RESET_X) check-reset-x-case check-scan-flush-bond_port \
        check-scan-flush-bond_engine check-scan-flush-case check-release-latency-build check-release-latency \
        check-commit-visibility check-commit-visibility-case check-flow-control-build check-flow-control \
        check-release-wait check-even-eviction check-stop-restart-netlist-build $(CHECK_STOP_RESTART) check-stop-restart-netlist \
        check-stop-restart-case check-lost-rule-case check-evict-apart-case check-other-losses-case check-unsettled-case \
        check-running-cut-case \
        check-expiry-late-case check-shift-case check-threshold-case check-threshold-line-case $(CHECK_VIEWS) check-views-case \
        check-views-reset-case \
        check-scan-shift check-flow-control-full check-eviction-count check-line-enable-skip checks-cases checks misses report-abstract
