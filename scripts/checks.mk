# Our own checks of the targets that the sign-off command does not measure

TOP ?= corr_chip
BUILD ?= build/flow
THREADS ?= 4

# The level under check is a sign-off configuration's name: corr_chip for release 1.0, corr_chip_eco1 for the ECO
# of release 1.1, corr_chip_compact for release 2.0. A later level keeps its own folders, named by its suffix
# (build/checks-eco1, build/checks-compact).
LEVEL ?= $(TOP)
level_folder = $(1)$(if $(filter-out $(TOP),$(2)),-$(patsubst $(TOP)_%,%,$(2)))
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_OUT = build/signoff/$(LEVEL)
CHECKS = $(call level_folder,build/checks,$(LEVEL))

include tools/sim/sim.mk

# kit views, unless the including make file has them
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
MEMORIES ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIBS ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SYNTH_LIBS ?= $(CELL_LIBS) $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
LAYOUT_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
               $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the level's routed design, GDS and limits as its sign-off configuration names them, and the extraction of the
# sign-off run
level_file = $(shell python3 scripts/signoff_files.py $(SIGNOFF_CONFIG) $(1))
ROUTED_DEF ?= $(call level_file,def)
LEVEL_GDS ?= $(call level_file,gds)
LEVEL_LIMITS ?= $(call level_file,include)
SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CORNER_typ = typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C
upper = $(if $(filter typ,$(1)),TYP,FAST)
INSERTION_SDC ?= flow/constraints/func.sdc

# The final netlist is the one that sign-off writes. Until there is one, a level laid out by the flow takes its
# placed netlist, and an ECO level (LEVEL_ECO in its settings) the netlist that its ECO stage writes beside the
# routed DEF, as it does the chain report.
FINAL_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
ifeq ($(LEVEL_ECO),)
PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v
LAYOUT_NETLIST ?= $(PLACED_NETLIST)
CHAIN_REPORT ?= $(BUILD)/logs/ihp-sg13g2/$(TOP)/base/3_1_place_gp_skip_io.log
LEVEL_RTL_FILES ?= $(if $(filter $(TOP),$(LEVEL)),$(RTL_FILES),$(call level_file,rtl))
else
LAYOUT_NETLIST ?= $(ROUTED_DEF:.def=.v)
CHAIN_REPORT ?= $(dir $(ROUTED_DEF))chains.rpt
LEVEL_RTL_FILES ?= $(call level_file,rtl)
endif
NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST) $(LAYOUT_NETLIST)))

# simulation models: kit SRAMs, kit cells from their Verilog (four-state) or from Liberty (netlists)
SRAM_CORES = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MACRO_MODELS = $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
SRAM_MODELS = $(SRAM_CORES) $(SRAM_MACRO_MODELS)
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v tests/cells/bondpad_70x70.v
LATCH_CELLS = sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
LIBERTY_CELL_MODELS = $(CHECKS)/cells/sg13g2_cells.v tests/cells/sg13g2_latch_cells.v tests/cells/bondpad_70x70.v

VERILATE = verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique
RANDOM_START = +verilator+rand+reset+2 +verilator+seed+$(SEED)
SEED ?= 1

# A bench's run passes when it prints BENCH PASS and exits cleanly.
# $(1) log
bench_passed = grep -qx "BENCH PASS" $(1) || { tail -20 $(1); echo "FAIL: see $(1)"; exit 1; }

# A run that must fail shows its bench's own verdict, so it ran to the end.
# $(1) log
bench_failed = ! grep -qx "BENCH PASS" $(1) && grep -q "BENCH FAIL" $(1) || { tail -20 $(1); echo "FAIL: $(1) does not show the expected failure"; exit 1; }

# The netlist under test must exist.
# $(1) netlist
need_netlist = test -n "$(1)" && test -f "$(1)" || { echo "FAIL: no netlist; run the flow, or give NETLIST=FILE"; exit 1; }

# The level's RTL files must exist.
# $(1) files
need_rtl = test -n "$(1)" && ls $(1) > /dev/null || { echo "FAIL: no RTL of $(LEVEL); for an ECO level, run make eco-src"; exit 1; }

.PHONY: routed-eco-bad insertion-mark-bad insertion-compare insertion-compare-bad slew-margin slew-margin-bad
.PHONY: wide-space wide-space-bad
.PHONY: checks antenna-strict antenna-strict-bad antenna-strict-clean insertion insertion-corners grid-report \
        grid-report-bad power-fast grid-report-fast scan-shift scan-shift-broken xcheck bist-netlist bist-stuck

ANTENNA_CHECKS = antenna-strict antenna-strict-bad antenna-strict-clean
OTHER_CHECKS = insertion insertion-corners $(if $(MARK_INSERTION_slow),insertion-mark-bad) grid-report grid-report-bad \
               grid-report-fast scan-shift scan-shift-broken xcheck bist-netlist bist-stuck pad-order-bad \
               mark-multicycle mark-multicycle-bad $(if $(SPARE_PITCH),id-read id-read-bad) \
               $(if $(INSERTION_START),insertion-compare insertion-compare-bad) \
               $(if $(SPARE_TAKEN),check-floorplan-taken-bad) $(if $(SLEW_PINS_MAX),slew-margin slew-margin-bad) \
               $(if $(POWER_REPORT),power-report power-report-bad) $(if $(ROUTED_ECO_DELAYS),routed-eco-bad) \
               $(if $(LP_DEFECT_CHECKS),lp-defects lp-defects-before mend-mutants) wide-space wide-space-bad
checks: $(ANTENNA_CHECKS) $(OTHER_CHECKS)

# The time-mark register's insertion at each corner, where the level's settings name one (MARK_INSERTION_slow, _typ
# and _fast), must lie within MARK_TOLERANCE of it.
mark_target = MARK_TARGET=$(MARK_INSERTION_$(1)) MARK_TOLERANCE=$(MARK_TOLERANCE)

# clock insertion delay at the slow corner
insertion:
	mkdir -p $(CHECKS)
	TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" LIBS="$(SYNTH_LIBS)" DEF=$(ROUTED_DEF) SPEF=$(SLOW_SPEF) \
	    SDC=$(INSERTION_SDC) REPORT=$(CHECKS)/insertion.rpt SINKS=$(CHECKS)/insertion_sinks_slow.txt $(call mark_target,slow) \
	    openroad -exit -no_splash -threads $(THREADS) scripts/insertion.tcl > $(CHECKS)/insertion.log 2>&1; \
	    status=$$?; grep -v "^\[\|^read" $(CHECKS)/insertion.log | tail -25; exit $$status

# the same at the typical and fast corners, on sign-off's extraction of each, for the spread between chips
insertion-corners:
	mkdir -p $(CHECKS)
	$(foreach corner,typ fast,TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" LIBS="$($(call upper,$(corner))_LIBS)" \
	    DEF=$(ROUTED_DEF) SPEF=$(SIGNOFF_OUT)/parasitics/$(CORNER_$(corner)).spef SDC=$(INSERTION_SDC) \
	    REPORT=$(CHECKS)/insertion_$(corner).rpt SINKS=$(CHECKS)/insertion_sinks_$(corner).txt $(call mark_target,$(corner)) \
	    openroad -exit -no_splash -threads $(THREADS) scripts/insertion.tcl > $(CHECKS)/insertion_$(corner).log 2>&1 \
	    || { tail -20 $(CHECKS)/insertion_$(corner).log; exit 1; }; \
	    echo "$(corner): $$(grep -m1 '^worst' $(CHECKS)/insertion_$(corner).rpt)"; \
	    grep '^time mark register' $(CHECKS)/insertion_$(corner).rpt;)

# A metal-only change keeps its start level's clock tree, so every sink's arrival at each corner is compared with
# the start level's (INSERTION_START, that level's checks folder); changes above 5 ps are listed for the record.
INSERTION_CORNERS = slow typ fast

insertion-compare:
	@test -n "$(INSERTION_START)" || { echo "FAIL: the level $(LEVEL) names no start level's insertion"; exit 1; }
	python3 scripts/compare_insertion.py --report $(CHECKS)/insertion_compare.rpt \
	    $(foreach corner,$(INSERTION_CORNERS),--corner $(corner):$(INSERTION_START)/insertion_sinks_$(corner).txt:$(CHECKS)/insertion_sinks_$(corner).txt)

# the comparison against a start whose slow corner is 6 ps later at one sink, which must list that sink
insertion-compare-bad:
	mkdir -p $(CHECKS)/insertion_compare_bad
	awk 'NR == 1 {$$1 = sprintf("%.4f", $$1 + 0.006)} {print}' $(INSERTION_START)/insertion_sinks_slow.txt \
	    > $(CHECKS)/insertion_compare_bad/start_slow.txt
	python3 scripts/compare_insertion.py --report $(CHECKS)/insertion_compare_bad/compare.rpt \
	    --corner slow:$(CHECKS)/insertion_compare_bad/start_slow.txt:$(CHECKS)/insertion_sinks_slow.txt
	@grep -q "^slow: .*, [1-9][0-9]* above 5 ps" $(CHECKS)/insertion_compare_bad/compare.rpt \
	    || { echo "FAIL: the comparison did not list the moved sink"; exit 1; }
	@echo "insertion-compare-bad: the sink 6 ps off was listed"

# The same slow-corner check with the time mark's target moved by 0.2 ns, which must fail on the register.
insertion-mark-bad:
	@test -n "$(MARK_INSERTION_slow)" || { echo "FAIL: the level $(LEVEL) names no time-mark insertion"; exit 1; }
	mkdir -p $(CHECKS)/insertion_bad
	if TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" LIBS="$(SYNTH_LIBS)" DEF=$(ROUTED_DEF) SPEF=$(SLOW_SPEF) \
	    SDC=$(INSERTION_SDC) REPORT=$(CHECKS)/insertion_bad/insertion.rpt \
	    MARK_TARGET=$$(awk "BEGIN {print $(MARK_INSERTION_slow) + 0.2}") MARK_TOLERANCE=$(MARK_TOLERANCE) \
	    openroad -exit -no_splash -threads $(THREADS) scripts/insertion.tcl > $(CHECKS)/insertion_bad/insertion.log 2>&1; \
	then cat $(CHECKS)/insertion_bad/insertion.rpt; echo "FAIL: the check passed a time mark 0.2 ns off its target"; exit 1; fi
	grep -q "^FAIL: time mark register at" $(CHECKS)/insertion_bad/insertion.rpt \
	    || { tail -20 $(CHECKS)/insertion_bad/insertion.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "insertion-mark-bad: $$(grep '^FAIL: time mark' $(CHECKS)/insertion_bad/insertion.rpt)"

# static drop and current density at 1.25 times the workload's power
grid-report:
	mkdir -p $(CHECKS)
	python3 scripts/grid_report.py --ir $(SIGNOFF_OUT)/ir --figures $(SIGNOFF_OUT)/report.json \
	    --def $(ROUTED_DEF) --lef $(TECH_LEF) $(LAYOUT_LEFS) --out $(CHECKS)/grid.rpt

# A pad strap over its current limit, which the report must find.
grid-report-bad:
	mkdir -p $(CHECKS)
	case=tests/cases/grid/strap_overload; \
	if python3 scripts/grid_report.py --ir $$case --figures $$case/report.json --def $$case/layout.def \
	    --lef $(TECH_LEF) > $(CHECKS)/grid_bad.log 2>&1; then \
	    cat $(CHECKS)/grid_bad.log; echo "FAIL: $$case passed, but its pad strap is over the limit"; exit 1; \
	fi; \
	grep -q "pad connections: 1, 1 over the limit" $(CHECKS)/grid_bad.log && ! grep -q "cannot run" $(CHECKS)/grid_bad.log \
	    || { cat $(CHECKS)/grid_bad.log; echo "FAIL: $$case failed for another reason"; exit 1; }
	echo "grid-report-bad: the overloaded pad strap was found"

# The workload's power at the fast corner, from sign-off's activity and fast extraction. Sign-off computes it at
# the typical corner only, and the fast corner draws more.
power-fast:
	mkdir -p $(CHECKS)
	LIBS="$(FAST_LIBS)" ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$(CORNER_fast).spef \
	    PORTS=$(SIGNOFF_OUT)/power/ports.sdc ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
	    REPORT=$(CHECKS)/power_fast.rpt \
	    openroad -exit -no_splash -threads $(THREADS) scripts/power_corner.tcl > $(CHECKS)/power_fast.log 2>&1 \
	    || { tail -20 $(CHECKS)/power_fast.log; exit 1; }
	awk '$$1 == "Total" { printf "%.3f\n", $$5 * 1e3; found = 1 } END { exit !found }' $(CHECKS)/power_fast.rpt \
	    > $(CHECKS)/power_fast.mw || { echo "FAIL: no total in $(CHECKS)/power_fast.rpt"; exit 1; }
	echo "workload power at $(CORNER_fast): $$(cat $(CHECKS)/power_fast.mw) mW"

# drop and current density at 1.25 times the fast corner's power, on its 1.32 V supply
grid-report-fast: power-fast
	python3 scripts/grid_report.py --ir $(SIGNOFF_OUT)/ir --figures $(SIGNOFF_OUT)/report.json \
	    --def $(ROUTED_DEF) --lef $(TECH_LEF) $(LAYOUT_LEFS) --corner-power $$(cat $(CHECKS)/power_fast.mw) \
	    --corner-supply 1.32 --out $(CHECKS)/grid_fast.rpt

# cell models from Liberty, for netlists in Verilator; the latches come from tests/cells
$(CHECKS)/cells/sg13g2_cells.v: $(CELL_LIBS)
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) \
	    delete $(LATCH_CELLS); write_verilog -noattr $@"

# Scan shift through both chains at 25 MHz, with the lengths from the chain report.
# $(1) folder, $(2) netlist
define run_scan_shift
mkdir -p $(1)
@printf '%s\n' -DFUNCTIONAL $(LIBERTY_CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan/scan_shift_tb.sv > $(1)/files.f
$(VERILATE) --top-module scan_shift_tb -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }
lengths=$$(python3 scripts/scan_chains.py $(CHAIN_REPORT)) || exit 1; echo "$(2): $$lengths"; \
    $(1)/obj/Vscan_shift_tb $(RANDOM_START) $$lengths > $(1)/run.log 2>&1; grep "^chain" $(1)/run.log; true
endef

scan-shift: $(LIBERTY_CELL_MODELS)
	@$(call need_netlist,$(NETLIST))
	$(call run_scan_shift,$(CHECKS)/scan,$(NETLIST))
	@$(call bench_passed,$(CHECKS)/scan/run.log)

# the same on a copy of the netlist with the scan inputs of two flops swapped, which must fail
scan-shift-broken: $(LIBERTY_CELL_MODELS)
	@$(call need_netlist,$(NETLIST))
	mkdir -p $(CHECKS)/scan_broken
	python3 scripts/break_chain.py $(NETLIST) $(CHECKS)/scan_broken/$(TOP).v
	$(call run_scan_shift,$(CHECKS)/scan_broken,$(CHECKS)/scan_broken/$(TOP).v)
	@$(call bench_failed,$(CHECKS)/scan_broken/run.log)
	@echo "scan-shift-broken: the broken chain was found"

# four-state reset from unknown, on the RTL or, with XCHECK_DESIGN=netlist, on the netlist
XCHECK_DESIGN ?= rtl
XCHECK_FILES = $(if $(filter netlist,$(XCHECK_DESIGN)),$(NETLIST),$(LEVEL_RTL_FILES))

xcheck:
	@$(if $(filter netlist,$(XCHECK_DESIGN)),$(call need_netlist,$(NETLIST)),$(call need_rtl,$(XCHECK_FILES)))
	mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' -DFUNCTIONAL $(KIT_CELL_MODELS) $(SRAM_MODELS) $(XCHECK_FILES) tests/xcheck/xcheck_tb.sv \
	    > $(CHECKS)/xcheck/files.f
	$(call four_state_sim,$(CHECKS)/xcheck/files.f,xcheck_tb,$(CHECKS)/xcheck/run.log); \
	    status=$$?; grep -v "^ " $(CHECKS)/xcheck/run.log | tail -15; test $$status -eq 0
	@$(call bench_passed,$(CHECKS)/xcheck/run.log)

# Memory BIST through JTAG on the netlist, with the kit's models and with one accumulator bit stuck.
# BIST_DESIGN=rtl runs it on the RTL.
BIST_DESIGN ?= netlist
BIST_FILES = $(if $(filter rtl,$(BIST_DESIGN)),$(LEVEL_RTL_FILES),$(NETLIST))
STUCK_ACC ?= 3

# $(1) folder, $(2) SRAM models, $(3) defines
define run_bist
@$(if $(filter rtl,$(BIST_DESIGN)),$(call need_rtl,$(BIST_FILES)),$(call need_netlist,$(NETLIST)))
mkdir -p $(1)
@printf '%s\n' -DFUNCTIONAL $(LIBERTY_CELL_MODELS) $(2) $(BIST_FILES) tests/bist/bist_tb.sv > $(1)/files.f
$(VERILATE) $(3) --top-module bist_tb -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }
$(1)/obj/Vbist_tb $(RANDOM_START) > $(1)/run.log 2>&1; grep "IDCODE\|MBIST\|stuck\|expected" $(1)/run.log; true
@$(call bench_passed,$(1)/run.log)
endef

bist-netlist: $(LIBERTY_CELL_MODELS)
	$(call run_bist,$(CHECKS)/bist,$(SRAM_MODELS),)

bist-stuck: $(LIBERTY_CELL_MODELS)
	$(call run_bist,$(CHECKS)/bist_stuck,$(SRAM_CORES) tests/bist/stuck_sram_256x64.sv \
	    $(filter-out %/RM_IHPSG13_1P_256x64_c2_bm_bist.v,$(SRAM_MACRO_MODELS)),-DSTUCK_ACC=$(STUCK_ACC))
	@echo "bist-stuck: the BIST reported ACC$(STUCK_ACC) as failing"

# Antenna rules on the sealed, filled GDS, by a stricter reading of the kit's deck. The kit's deck takes a gate as
# protected when a diffusion is anywhere on its net, even one that only a higher metal joins, while the lower metal
# still charges the gate during manufacture. The edits count a layer's area only while no diffusion is joined up to
# that layer, hold every net to the limits without a diode, and point the copy at the kit's rule values. Each edit
# must change exactly one line, so that a new kit cannot turn the copy back into the kit's deck unnoticed.
KIT_ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_EDITS = 's/area(d) > 0.16 ? 1 : 0/0/' \
                's/{ var =>/{ "d" => diode, var =>/' \
                's/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
                "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|"
ANTENNA = $(CHECKS)/antenna
ANTENNA_GDS ?= $(LEVEL_GDS)
ANTENNA_TOP ?= $(TOP)
ANTENNA_TIMEOUT ?= 90m

# The deck would start a thread per core for its tiled steps, but its net evaluation runs on one, so it gets one.
# KLayout takes a relative report path from the deck's folder, and exits with 0 when it cannot write the report,
# so the paths are absolute and an ERROR line in the log fails the step.
antenna-strict:
	mkdir -p $(ANTENNA)
	rm -f $(ANTENNA)/strict.drc $(ANTENNA)/antenna.lyrdb
	test -f "$(ANTENNA_GDS)" || { echo "FAIL: $(ANTENNA_GDS) is missing"; exit 1; }
	cp $(KIT_ANTENNA_DECKS)/antenna.drc $(ANTENNA)/strict.drc
	@for edit in $(ANTENNA_EDITS); do \
	    cp $(ANTENNA)/strict.drc $(ANTENNA)/before.drc; \
	    sed -i -e "$$edit" $(ANTENNA)/strict.drc || exit 1; \
	    changed=$$(diff $(ANTENNA)/before.drc $(ANTENNA)/strict.drc | grep -c '^>'); \
	    test $$changed -eq 1 || { echo "FAIL: $$edit changed $$changed lines of the kit's antenna deck, not 1"; exit 1; }; \
	done; \
	rm $(ANTENNA)/before.drc; echo "derived $(ANTENNA)/strict.drc"
	start=$$(date +%s); \
	timeout -k 1m $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	    -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA))/antenna.lyrdb -rd threads=1 > $(ANTENNA)/antenna.log 2>&1; \
	status=$$?; echo "antenna deck: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { tail -20 $(ANTENNA)/antenna.log; echo "FAIL: the antenna deck ended with status $$status (124 is the time-out)"; exit 1; }; \
	! grep "^ERROR" $(ANTENNA)/antenna.log || { echo "FAIL: the antenna deck reported an error"; exit 1; }
	python3 scripts/antenna_report.py --top $(ANTENNA_TOP) $(ANTENNA)/antenna.lyrdb

# TopMetal2 space beside wide lines on the sealed, filled GDS: the kit's rule TM2.bR, read without the shielding
# that keeps the kit's deck from seeing a gap between two wide lines (scripts/wide_space.py), with the kit's values.
KIT_RULE_VALUES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
WIDE_SPACE_GDS ?= $(LEVEL_GDS)
WIDE_SPACE_REPORT ?= $(CHECKS)/wide_space.rpt
WIDE_SPACE_CASES = $(CHECKS)/wide_space_cases

wide-space:
	mkdir -p $(dir $(WIDE_SPACE_REPORT))
	test -f "$(WIDE_SPACE_GDS)" || { echo "FAIL: $(WIDE_SPACE_GDS) is missing"; exit 1; }
	klayout -b -r scripts/wide_space.py -rd gds=$(abspath $(WIDE_SPACE_GDS)) -rd rules=$(KIT_RULE_VALUES) \
	    -rd report=$(abspath $(WIDE_SPACE_REPORT))

# The cases of tests/cases/wide_space/lines.py: the bad one must fail with its two gaps, the clean one pass.
wide-space-bad:
	mkdir -p $(WIDE_SPACE_CASES)
	@for case in bad clean; do \
	    klayout -b -r tests/cases/wide_space/lines.py -rd case=$$case -rd output=$(WIDE_SPACE_CASES)/$$case.gds \
	        > $(WIDE_SPACE_CASES)/$$case.gds.log 2>&1 || { cat $(WIDE_SPACE_CASES)/$$case.gds.log; exit 1; }; \
	    $(MAKE) --no-print-directory wide-space WIDE_SPACE_GDS=$(WIDE_SPACE_CASES)/$$case.gds \
	        WIDE_SPACE_REPORT=$(WIDE_SPACE_CASES)/$$case.rpt > $(WIDE_SPACE_CASES)/$$case.log 2>&1; \
	done; true
	@! grep -q "^wide-space: 0 gaps" $(WIDE_SPACE_CASES)/bad.log && grep -q "^FAIL: 2 TopMetal2 gaps" $(WIDE_SPACE_CASES)/bad.log \
	    && grep -q "centre (100.00, 12.00)" $(WIDE_SPACE_CASES)/bad.log && grep -q "centre (100.00, 62.00)" $(WIDE_SPACE_CASES)/bad.log \
	    || { cat $(WIDE_SPACE_CASES)/bad.log; echo "FAIL: the wide-space step did not report the bad case's two gaps"; exit 1; }
	@grep -q "^wide-space: 0 gaps" $(WIDE_SPACE_CASES)/clean.log && ! grep -q "^FAIL" $(WIDE_SPACE_CASES)/clean.log \
	    || { cat $(WIDE_SPACE_CASES)/clean.log; echo "FAIL: the wide-space step did not pass the clean case"; exit 1; }
	@echo "wide-space-bad: the bad case failed with its 2 gaps, the clean case passed"

# One gate on 150 um of Metal1 and 150 um of Metal2, drawn by tests/cases/antenna/gate_wire.py. With no diode, or
# with one that only Metal3 joins, the step must fail on its markers. With the diode on the Metal1 it must pass.
ANTENNA_CASES = $(CHECKS)/antenna_cases

# The case's GDS, then the step on it, each with its log.
# $(1) diode of the case
define run_antenna_case
klayout -b -r tests/cases/antenna/gate_wire.py -rd diode=$(1) -rd output=$(ANTENNA_CASES)/diode_$(1).gds \
    > $(ANTENNA_CASES)/diode_$(1).gds.log 2>&1 || { cat $(ANTENNA_CASES)/diode_$(1).gds.log; exit 1; }; \
$(MAKE) --no-print-directory antenna-strict ANTENNA=$(ANTENNA_CASES)/diode_$(1) \
    ANTENNA_GDS=$(ANTENNA_CASES)/diode_$(1).gds ANTENNA_TOP=gate_wire > $(ANTENNA_CASES)/diode_$(1).log 2>&1
endef

antenna-strict-bad:
	mkdir -p $(ANTENNA_CASES)
	@for diode in none metal3; do \
	    log=$(ANTENNA_CASES)/diode_$$diode.log; \
	    if $(call run_antenna_case,$$diode); then \
	        cat $$log; echo "FAIL: the strict antenna step passed the gate with diode $$diode"; exit 1; \
	    fi; \
	    grep -q "^FAIL: [1-9][0-9]* antenna markers" $$log \
	        || { cat $$log; echo "FAIL: the case with diode $$diode failed for another reason"; exit 1; }; \
	    echo "antenna-strict-bad, diode $$diode: $$(grep '^FAIL' $$log)"; \
	done

antenna-strict-clean:
	mkdir -p $(ANTENNA_CASES)
	@log=$(ANTENNA_CASES)/diode_metal1.log; \
	$(call run_antenna_case,metal1) && grep -q "^antenna, strict reading: 0 markers" $$log \
	    || { cat $$log; echo "FAIL: the strict antenna step did not pass the gate with its diode on the Metal1"; exit 1; }; \
	echo "antenna-strict-clean, diode metal1: $$(tail -1 $$log)"

# Pins above SLEW_LIMIT of slew on the routed wires at the slow corner, on sign-off's extraction; a level with
# SLEW_PINS_MAX in its settings must keep to it. At 2.0 ns, 80% of the cells' 2.507 ns limit, release 2.1's wires
# (also release 2.2's) have 26 such pins, so the check run there with the bound of 0 must fail (slew-margin-bad).
SLEW_LIMIT ?= 2.0
SLEW_MARGIN_RUN = TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" LIBS="$(SYNTH_LIBS)" SPEF=$(SLOW_SPEF) \
    SDC=flow/constraints/func.sdc SLEW_LIMIT=$(SLEW_LIMIT) openroad -exit -no_splash -threads $(THREADS) \
    scripts/slew_margin.tcl

slew-margin: scripts/slew_margin.tcl
	mkdir -p $(CHECKS)
	DEF=$(ROUTED_DEF) REPORT=$(CHECKS)/slew_margin.rpt SLEW_PINS_MAX=$(SLEW_PINS_MAX) $(SLEW_MARGIN_RUN) \
	    > $(CHECKS)/slew_margin.log 2>&1; status=$$?; grep "^PASS\|^FAIL" $(CHECKS)/slew_margin.log \
	    || tail -5 $(CHECKS)/slew_margin.log; exit $$status

SLEW_BAD_LEVEL = $(TOP)_compact_eco1
SLEW_BAD_CHECKS = $(call level_folder,build/checks,$(SLEW_BAD_LEVEL))

slew-margin-bad: scripts/slew_margin.tcl
	mkdir -p $(CHECKS)/slew_margin_bad
	@if DEF=$$(python3 scripts/signoff_files.py signoff/$(SLEW_BAD_LEVEL).toml def) \
	    SPEF=build/signoff/$(SLEW_BAD_LEVEL)/parasitics/slow_1p08V_125C.spef REPORT=$(CHECKS)/slew_margin_bad/slew_margin.rpt \
	    SLEW_PINS_MAX=0 $(subst SPEF=$(SLOW_SPEF),,$(SLEW_MARGIN_RUN)) > $(CHECKS)/slew_margin_bad/slew_margin.log 2>&1; then \
	    tail -3 $(CHECKS)/slew_margin_bad/slew_margin.log; echo "FAIL: the check passed release 2.2's routed wires"; exit 1; fi
	@grep -q "^FAIL: [1-9][0-9]* pins above" $(CHECKS)/slew_margin_bad/slew_margin.log \
	    || { tail -5 $(CHECKS)/slew_margin_bad/slew_margin.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "slew-margin-bad: $$(grep '^FAIL' $(CHECKS)/slew_margin_bad/slew_margin.log)"
