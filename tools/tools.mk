# Tool commands of the flow: synthesis (gatesyn), place and route (laypnr), equivalence (eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version

# Synthesis from RTL to a flat netlist, slow corner, registers kept by name.
# $(1) netlist, $(2) folder of inner stages for the equivalence check, $(3) SDC, $(4) RTL files
define synthesize
SYNTH_THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SYNTH_LIBS="$(SYNTH_LIBS)" \
SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TOP=$(TOP) SYNTH_FILES="$(4)" SYNTH_SDC=$(3) \
SYNTH_STAGES=$(2) SYNTH_NETLIST=$(1) $(GATESYN) $(TOOLS_DIR)synth.tcl
endef

# The layout flow, whose make file runs every step with the router in place of OpenROAD.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(shell command -v $(LAYPNR))

# The router's command line for a script of its commands, for recipes that read its output themselves.
layout_run = $(LAYPNR) -threads $(THREADS) -exit -no_splash

# A script of the router's commands on a saved layout.
# $(1) script, $(2) log
define layout_script
$(LAYPNR) -threads $(THREADS) -exit -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# The equivalence check of a netlist against the RTL; the job writer puts reference, netlist and job in
# one real folder, as the checker wants.
# $(1) folder, $(2) netlist, $(3) stages of its synthesis, $(4) RTL files, $(5) more options of the job writer
define prove_equivalent
python3 $(TOOLS_DIR)eqcheck_job.py --folder $(1) --netlist $(2) --stages $(3) --top $(TOP) \
    --libs "$(EQ_LIBS)" --rtl "$(4)" --threads $(THREADS) --gatesyn $(GATESYN) $(5) && \
    cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; \
    test $$status -eq 0; }
endef
