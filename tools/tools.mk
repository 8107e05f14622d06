# ============================================================================
# tools.mk
# Tool names, kit views and recipes for each tool step
# ============================================================================
# Included by the Makefile. Every name of a tool and its options stays here.

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
THREADS      ?= 4

empty        :=
space        := $(empty) $(empty)
comma        := ,
list_of       = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

SYNTH_RUN    = $(SYNTH_EXE)
PNR_RUN      = ROUTER_SETTINGS=$(abspath $(TOOLS_DIR))/router_settings.tcl \
               ESTIMATE_RULES=$(abspath $(TOOLS_DIR))/estimate_rules.tcl \
               ROUTED_REPAIR=$(abspath $(TOOLS_DIR))/routed_repair.tcl \
               $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit
PNR_PATH     = $(shell command -v $(PNR_EXE))
SIM_RUN      = $(SIM_EXE) sim --threads $(THREADS)
EQUIV_RUN    = $(EQUIV_EXE)
EQUIV_WALL   ?= 3600

# ----------------------------------------------------------------------------
# Kit views for synthesis and equivalence
# ----------------------------------------------------------------------------
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB_SLOW ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF     ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STD_LEF      ?= $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
sram_slow_lib = $(KIT_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# Standard cells first, since the first Liberty sets the units
synth_libs    = $(STD_LIB_SLOW) $(foreach macro,$(1),$(call sram_slow_lib,$(macro)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synth_recipe,TOP,RTL FILES,SDC,OUT FOLDER,SRAM MACROS,BLACK BOXES)
# Writes OUT/synth.v, OUT/cells.txt, the reports and OUT/stages for the
# equivalence check. A black box keeps only its ports.
define synth_recipe
	mkdir -p $(4)
	SYNTH_TOP='$(1)' \
	SYNTH_FILES='$(2)' \
	SYNTH_SDC='$(3)' \
	SYNTH_OUT='$(4)' \
	SYNTH_LIBS='$(call synth_libs,$(5))' \
	SYNTH_LEFS='$(TECH_LEF) $(STD_LEF)' \
	SYNTH_BLACKBOX='$(strip $(6))' \
	SYNTH_THREADS='$(THREADS)' \
	$(SYNTH_RUN) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -20 $(4)/synth.log; exit 1; }
	grep -h '^Note: \[FLOW-040\]' $(4)/synth.log
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equiv_recipe,TOP,RTL FILES,NETLIST,WORK FOLDER,SRAM MACROS,CLOCKS,BLACK BOXES,HINTS)
# Proves NETLIST equal to the RTL with scan_en held at 0. scan_out is taken
# off both sides, since the chains drive it only in the netlist. The checker
# refuses paths through links, so it runs in the real folder. HINTS is the
# stages folder of the synthesis run, or empty. Only exit 0 is a pass.
define equiv_recipe
	rm -rf $(4)
	mkdir -p $(4)/ref $(4)/net
	$(SYNTH_RUN) ref --top $(1) \
	  $(foreach lib,$(call synth_libs,$(5)),--lib $(lib)) \
	  $(foreach box,$(7),--blackbox $(box)) \
	  --remove-port scan_out --findings $(4)/ref/findings.txt \
	  --threads $(THREADS) -o $(4)/ref/ref.v $(2) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	tclsh $(TOOLS_DIR)/remove_ports.tcl $(3) $(4)/net/net.v $(1) scan_out
	$(if $(strip $(8)),cp -r $(8) $(4)/hints)
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBS@|$(call list_of,$(call synth_libs,$(5)))|" \
	    -e "s|@CLOCKS@|$(call list_of,$(6))|" \
	    -e "s|@HINTS@|$(if $(strip $(8)),'hints')|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" \
	    $(TOOLS_DIR)/equiv.yaml > $(4)/job.yaml
	cd $$(realpath $(4)) && { $(EQUIV_RUN) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log; exit $$status; }
endef

# ----------------------------------------------------------------------------
# Scan flush simulation
# ----------------------------------------------------------------------------
# $(call flush_recipe,TOP,NETLISTS,FLUSH,LENGTHS,LOG)
# Shifts a pattern through every chain of the stitched NETLISTS (the top's
# netlist with its partitions' own) in tb/scan_flush_tb.sv. FLUSH is at least
# the longest chain; LENGTHS is the bench's vector of expected lengths, or
# empty. The kit's cell and SRAM models run without timing.
KIT_MODELS    = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(foreach macro,2P_256x32 1P_256x64 1P_256x32 1P_256x16, \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

define flush_recipe
	$(SIM_RUN) -nospecify --top scan_flush_tb \
	  $(if $(filter bond_engine,$(1)),-DSCAN_FLUSH_ENGINE -GCHAINS=10) \
	  -GFLUSH=$(3) $(if $(strip $(4)),-GLENGTHS="$(4)") \
	  tb/scan_flush_tb.sv $(2) $(KIT_MODELS) > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
	grep -h 'chain\|scan flush' $(5)
endef

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# OpenROAD Tcl checks, one session each
CHECK_RUN      = $(PNR_EXE) -threads 4 -no_init -no_splash -exit

# $(call sim_four_state,TOP,FILE LIST,DEFINES,PARAMETERS)
# Four states from X, with the cell models' timing blocks left out
sim_four_state = $(SIM_EXE) sim --threads 4 -nospecify --top $(1) \
                   $(foreach define,$(3),-D $(define)) $(foreach parameter,$(4),-G $(parameter)) -f $(2)
