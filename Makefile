# corr_chip: synthesis, the layout through routing to GDS, and the checks that CI runs on them

TOP = corr_chip
THREADS ?= 4

# kit views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MEMORIES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SYNTH_LIBS = $(CELL_LIBS) $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
LAYOUT_LEFS = $(SC_LEF) $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
              $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
EQ_LIBS = $(SYNTH_LIBS)

# RTL, as design.json lists it, else every file in rtl/ with the package first
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
RTL_FILES ?= $(wildcard rtl/corr_pkg.sv) $(filter-out rtl/corr_pkg.sv,$(wildcard rtl/*.sv))
endif

# The level: corr_chip (release 1.0), corr_chip_eco1 (release 1.1, an ECO on 1.0's routed database) or
# corr_chip_compact (release 2.0, laid out anew). Its settings file in flow/levels gives what differs by level: the
# build folder, the RTL and netlist that the layout starts from, and the layout's own settings.
LEVEL ?= $(TOP)
export LEVEL_SETTINGS = $(abspath flow/levels/$(LEVEL).mk)
include $(LEVEL_SETTINGS)
BUILD ?= $(LEVEL_BUILD)

include tools/tools.mk

# The level's routed DEF and GDS come from its sign-off configuration, and the rules below need them.
include scripts/checks.mk

RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/base
SYNTHESIZED = $(LEVEL_SYNTH)/$(TOP).v
STAGES = $(LEVEL_SYNTH)/stages
PLACED = $(BUILD)/place
RUNTIME = $(abspath $(BUILD))/runtime.txt

# Runs a recipe line and notes its wall time.
timed = start=$$(date +%s); $(2); status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RUNTIME); exit $$status

.PHONY: all synth floorplan place cts grt route route-report gds place-report channels picture check-floorplan \
        check-floorplan-case check-floorplan-routed check-floorplan-taken-bad equivalence signoff-early ci ci-flow signoff-function model-tests signoff handoff pad-order routed-picture clean-flow versions \
        signoff-level signoff-function-eco ci-flow-eco mark-multicycle mark-multicycle-bad ci-flow-compact pad-order-bad \
        signoff-function-compact ci-lp ci-flow-lp

all: place-report picture

synth: $(SYNTHESIZED)

# A level whose netlist lies in its own build folder synthesizes it here; the compact level takes the patched
# RTL's synthesis that the ECO level's sign-off reads (eco/eco.mk).
ifeq ($(LEVEL_SYNTH),$(LEVEL_BUILD)/synth)
$(SYNTHESIZED): $(LEVEL_RTL) $(wildcard flow/constraints/*) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	@$(call timed,synthesis,$(call synthesize,$@,$(STAGES),flow/constraints/func.sdc,$(LEVEL_RTL)) \
	    > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; })
	grep -A3 "^area\|^wns\|^tns" $(BUILD)/synth/synth.log | head -3
endif

# floorplan: pad ring, macros, scan flops, rows and power grid
floorplan: $(RESULTS)/2_floorplan.odb

# An ECO level's settings include its start level's, and its own entries don't touch that level's layout.
$(RESULTS)/2_floorplan.odb: $(SYNTHESIZED) flow/config.mk $(if $(LEVEL_ECO),,$(LEVEL_SETTINGS)) $(wildcard flow/floorplan/*.tcl) \
                            flow/scan/replace.tcl
	mkdir -p $(RESULTS)
	cp $(SYNTHESIZED) $(RESULTS)/1_2_yosys.v
	cp flow/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	@$(call timed,floorplan,$(LAYOUT_MAKE) do-1_synth do-floorplan)

# placement: first global placement, scan stitching, global placement, repair and detailed placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan/stitch.tcl $(wildcard flow/place/*.tcl)
	@$(call timed,placement,$(LAYOUT_MAKE) do-place)

# After placement: clock tree, global route, detailed route and the final report, each stage saved as a
# database and a DEF in $(RESULTS). `make route` runs them all; `make gds` adds the stream, seal ring and fill.
ROUTED_STAGES = 4_cts 5_1_grt 5_route

cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(wildcard flow/cts/*.tcl)
	@$(call timed,clock tree,$(LAYOUT_MAKE) do-cts)

grt: $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/floorplan/layers.tcl $(wildcard flow/route/*.tcl)
	@$(call timed,global route,$(LAYOUT_MAKE) do-5_1_grt)

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(wildcard tools/hooks/*.tcl)
	@$(call timed,detailed route,$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc)

# The routed database that the final stage reads: the router's, or, where the level lists ROUTED_ECO_DELAYS, the
# routed ECO's (flow/eco/routed_delay.tcl), which puts delay cells ahead of those register pins for misses in
# shift mode, which the routed repair round does not read, or, where the level sets RING_MOVE, the ring step's.
ifneq ($(RING_MOVE),)
$(if $(ROUTED_ECO_DELAYS),$(error a level sets both RING_MOVE and ROUTED_ECO_DELAYS, and the ring step reads the router's database))

# The ring step: the inner ring's TopMetal2 sides move RING_MOVE um toward the core on the router's database, in
# metal alone (scripts/ring_space.py, on its DEF), with the ring's TopVia2 arrays, port shapes and pad strap ends,
# and the edited DEF is read back with the database's dont_touch marks. The compact floorplan's grid has the counts
# below; the step fails on any other. It does not look at signal wires: on release 3.0's routed layout one lengthened
# pad strap came 1.34 um from a signal's TopMetal1 wire, under that layer's 1.64 um, so no level sets RING_MOVE now.
RING = $(RESULTS)/ring
RING_COUNTS = 52 TopVia2 arrays moved, 4 pad straps lengthened, 2 port shapes moved

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb scripts/ring_space.py flow/eco/ring_out.tcl flow/eco/ring_db.tcl
	mkdir -p $(RING)
	DB=$< DEF=$(RING)/routed.def KEEP=$(RING)/dont_touch.txt \
	    $(call layout_script,flow/eco/ring_out.tcl,$(RING)/out.log)
	python3 scripts/ring_space.py --def $(RING)/routed.def --out $(RING)/ringed.def --net VSS --move $(RING_MOVE) \
	    | tee $(RING)/ring.log
	grep -q "$(RING_COUNTS)" $(RING)/ring.log || { echo "FAIL: the ring step moved other shapes than the ring holds"; exit 1; }
	RING_DEF=$(RING)/ringed.def KEEP=$(RING)/dont_touch.txt RING_DB=$@ LEFS="$(TECH_LEF) $(LAYOUT_LEFS)" \
	    $(call layout_script,flow/eco/ring_db.tcl,$(RING)/db.log)
	grep "FLW-093" $(RING)/out.log $(RING)/db.log
else ifeq ($(ROUTED_ECO_DELAYS),)
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb
	cp $< $@
else
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb flow/eco/routed_delay.tcl flow/floorplan/layers.tcl \
                        flow/route/layers.tcl flow/constraints/shift.sdc flow/constraints/pads.tcl
	@$(call timed,routed ECO,ECO_IN=$< ECO_OUT=$(RESULTS)/5_4_eco.odb ECO_OUT_DIR=$(RESULTS) \
	    ECO_DELAYS="$(ROUTED_ECO_DELAYS)" ECO_DELAY_CELL=$(ROUTED_ECO_CELL) ECO_MODE_SDC=flow/constraints/shift.sdc \
	    PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" SLOW_LIBS="$(SYNTH_LIBS)" \
	    FAST_LIBS="$(FAST_LIBS)" $(call layout_script,flow/eco/routed_delay.tcl,$(RESULTS)/5_4_eco.log))
	grep "FLW-084" $(RESULTS)/5_4_eco.log
	mv $(RESULTS)/5_4_eco.odb $@
endif

# The routed ECO on faulty lists, each of which must stop it before it changes the layout: a pattern that
# matches no register, and pins that lie on two nets (the two stages' clock pins).
ROUTED_ECO_BAD_CASES = no_match:u_core.no_such_register*:RESET_B:FLW-0841 \
                       two_nets:u_core.u_tap_reset_sync.stage?_q?_DFF_PN0_:CLK:FLW-0842
routed-eco-bad: $(RESULTS)/5_3_fillcell.odb flow/eco/routed_delay.tcl
	mkdir -p $(CHECKS)/routed_eco_bad
	@$(foreach case,$(ROUTED_ECO_BAD_CASES),$(call routed_eco_bad,$(subst :, ,$(case)))) \
	echo "routed-eco-bad: both faulty lists stopped the ECO"

# $(1) name, pattern, pin and expected message of one case
define routed_eco_bad
set -- $(1); dir=$(CHECKS)/routed_eco_bad/$$1; mkdir -p $$dir; \
if ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$$dir/eco.odb ECO_OUT_DIR=$$dir ECO_DELAYS="$$2:$$3" \
    ECO_DELAY_CELL=$(ROUTED_ECO_CELL) ECO_MODE_SDC=flow/constraints/shift.sdc PROJECT_DIR=$(CURDIR) \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    FILL_CELLS="sg13g2_fill_1" SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
    $(layout_run) flow/eco/routed_delay.tcl > $$dir/eco.log 2>&1; \
then echo "FAIL: the routed ECO ran on the list $$2:$$3"; exit 1; fi; \
grep -q "$$4" $$dir/eco.log || { tail -5 $$dir/eco.log; echo "FAIL: the list $$2:$$3 did not stop with $$4"; exit 1; }; \
test ! -e $$dir/eco.odb || { echo "FAIL: the list $$2:$$3 left a database"; exit 1; }; \
echo "$$1: stopped with $$4";
endef

# the routed design as DEF, netlist and parasitics, as sign-off reads it
route: $(RESULTS)/6_final.def $(foreach stage,3_place $(ROUTED_STAGES),$(RESULTS)/$(stage).def)

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	@$(call timed,final report,$(LAYOUT_MAKE) do-finish)

$(RESULTS)/%.def: $(RESULTS)/%.odb flow/scripts/write_def.tcl
	DB=$< DEF=$@ $(call layout_script,flow/scripts/write_def.tcl,$(RESULTS)/$*.def.log)

# timing of the routed design at the slow and the fast corner, on the flow's extraction
ROUTE_REPORT = $(BUILD)/report
FAST_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

route-report: $(ROUTE_REPORT)/timing.rpt

$(ROUTE_REPORT)/timing.rpt: $(RESULTS)/6_final.def flow/scripts/route_report.tcl
	mkdir -p $(ROUTE_REPORT)
	ROUTED_DB=$(RESULTS)/6_final.odb ROUTED_SDC=$(RESULTS)/6_final.sdc SPEF_SLOW=$(RESULTS)/6_final.spef \
	    SPEF_FAST=$(RESULTS)/6_final.spef SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" REPORT_DIR=$(ROUTE_REPORT) \
	    $(call layout_script,flow/scripts/route_report.tcl,$(ROUTE_REPORT)/report.log)
	head -2 $@

# GDS: the stream with pads, bond pads and SRAMs, then the kit's seal ring and our fill in its top cell
FINAL = $(BUILD)/final
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds: $(FINAL)/$(TOP).gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	@$(call timed,stream,$(LAYOUT_MAKE) do-gds > $(RESULTS)/6_final.gds.log 2>&1 \
	    || { tail -20 $(RESULTS)/6_final.gds.log; exit 1; })

$(FINAL)/sealring.gds: $(RESULTS)/6_final.def
	mkdir -p $(FINAL)
	side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$side -rd height=$$side -rd output=$@ > $(FINAL)/sealring.log 2>&1 \
	    || { cat $(FINAL)/sealring.log; exit 1; }

$(FINAL)/$(TOP).gds: $(RESULTS)/6_final.gds $(FINAL)/sealring.gds flow/finish/fill.py
	@$(call timed,fill,klayout -b -r flow/finish/fill.py -rd input=$< -rd seal=$(FINAL)/sealring.gds -rd feol=$(FEOL_FILL) \
	    $(if $(FILL_SHAPED),-rd shaped=$(FILL_SHAPED)) -rd output=$@ \
	    > $(FINAL)/fill.log 2>&1 || { tail -20 $(FINAL)/fill.log; exit 1; })
	tail -1 $(FINAL)/fill.log

# timing at the slow corner, the placed DEF and netlist
place-report: $(PLACED)/$(TOP).def

$(PLACED)/$(TOP).def: $(RESULTS)/3_place.odb flow/scripts/place_report.tcl
	mkdir -p $(PLACED)
	@$(call timed,report,PLACED_DB=$< PLACED_DIR=$(PLACED) RESULTS_DIR=$(RESULTS) SLOW_LIBS="$(SYNTH_LIBS)" \
	    $(call layout_script,flow/scripts/place_report.tcl,$(PLACED)/report.log))
	grep -A2 "^slow " $(PLACED)/timing.rpt | head -20

# global route of the placed design, for congestion in the accumulator channels (outside CI)
channels: $(PLACED)/$(TOP).def flow/scripts/congestion.tcl
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 PLACED_DB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACED) \
	    $(call layout_script,flow/scripts/congestion.tcl,$(PLACED)/congestion.log)
	cat $(PLACED)/channels.rpt

picture: $(PLACED)/$(TOP).png

$(PLACED)/$(TOP).png: $(PLACED)/$(TOP).def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" \
	    openroad -exit -no_splash flow/scripts/picture.tcl > $(PLACED)/picture.log 2>&1
	mkdir -p runs && cp $@ runs/$(LEVEL)_placed.png

# floorplan and scan targets on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk --config $(LEVEL_SETTINGS) \
    --limits $(LEVEL_LIMITS) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(if $(SPARE_PITCH),--spares $(SPARE_LIST)) \
    $(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN))

# the spare cells that placement inserted, at a level that has them
SPARE_LIST = $(RESULTS)/spare_cells.txt

check-floorplan: $(PLACED)/$(TOP).def
	$(CHECK_FLOORPLAN) --def $<

# the same check on the level's routed design, after the clock tree and the repairs, or after the ECO
check-floorplan-routed: $(ROUTED_DEF)
	$(CHECK_FLOORPLAN) --routed --def $<

# the check on the routed ECO layout with a list of taken spares that names one by the wrong type, which must fail
check-floorplan-taken-bad: $(ROUTED_DEF)
	mkdir -p $(CHECKS)/floorplan_taken_bad
	@if $(CHECK_FLOORPLAN) --routed --def $< --taken tests/cases/spares/taken_wrong_type.txt \
	    > $(CHECKS)/floorplan_taken_bad/check.log; then \
	    cat $(CHECKS)/floorplan_taken_bad/check.log; echo "FAIL: the check passed a wrong list of taken spares"; exit 1; fi
	@grep -q "^FAIL taken spares are listed spares of their type" $(CHECKS)/floorplan_taken_bad/check.log \
	    || { grep "^FAIL" $(CHECKS)/floorplan_taken_bad/check.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "check-floorplan-taken-bad: $$(grep '^FAIL' $(CHECKS)/floorplan_taken_bad/check.log | head -1)"

# Each case edits the placed DEF into a fault that the check must find; its first line names the failure. A level
# with spare cells adds its own cases.
CHECK_CASES ?= $(wildcard tests/cases/floorplan_*.sed)

check-floorplan-case: $(PLACED)/$(TOP).def
	mkdir -p $(BUILD)/cases
	for case in $(CHECK_CASES); do \
	    name=$$(basename $$case .sed); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    sed -f $$case $< > $(BUILD)/cases/$$name.def; \
	    if $(CHECK_FLOORPLAN) --def $(BUILD)/cases/$$name.def > $(BUILD)/cases/$$name.log; then \
	        echo "$$name: the check passed a faulty layout"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expected" $(BUILD)/cases/$$name.log || { echo "$$name: no FAIL $$expected"; exit 1; }; \
	    echo "$$name: $$(grep "^FAIL" $(BUILD)/cases/$$name.log | head -1)"; \
	done

# The time mark's multicycle in every saved stage of the layout, each stage's database with the SDC that the flow
# wrote beside it; the stages that are built are checked, and placement at least. MARK_STAGES names others.
# An ECO level adds the databases of its own stage (MARK_EXTRA_STAGES, each a path without .odb and .sdc).
MARK_STAGES ?= 2_floorplan 3_place $(if $(wildcard $(RESULTS)/6_final.odb),4_cts 5_1_grt 5_route 6_final)
MARK_STAGE_PATHS = $(addprefix $(RESULTS)/,$(MARK_STAGES)) $(MARK_EXTRA_STAGES)
MARK_CHECK = SLOW_LIBS="$(SYNTH_LIBS)" PERIOD=7.405
MARK_LOGS = $(if $(LEVEL_ECO),$(CHECKS),$(BUILD))/mark

mark-multicycle: $(RESULTS)/3_place.odb flow/scripts/mark_multicycle.tcl
	mkdir -p $(MARK_LOGS)
	@for path in $(MARK_STAGE_PATHS); do \
	    case $$path in $(RESULTS)/*) stage=$$(basename $$path) ;; *) stage=eco_$$(basename $$path) ;; esac; \
	    $(MARK_CHECK) STAGE=$$stage DB=$$path.odb SDC=$$path.sdc \
	        $(layout_run) flow/scripts/mark_multicycle.tcl \
	        > $(MARK_LOGS)/$$stage.log 2>&1; status=$$?; \
	    grep "^PASS\|^FAIL" $(MARK_LOGS)/$$stage.log || tail -5 $(MARK_LOGS)/$$stage.log; \
	    test $$status -eq 0 || exit 1; \
	done

# the same on the placed stage with its SDC stripped of the multicycle, which must fail
mark-multicycle-bad: $(RESULTS)/3_place.odb flow/scripts/mark_multicycle.tcl tests/cases/mark_multicycle/drop.sed
	mkdir -p $(BUILD)/mark
	sed -f tests/cases/mark_multicycle/drop.sed $(RESULTS)/3_place.sdc > $(BUILD)/mark/dropped.sdc
	@if $(MARK_CHECK) STAGE=3_place DB=$(RESULTS)/3_place.odb SDC=$(BUILD)/mark/dropped.sdc \
	    $(layout_run) flow/scripts/mark_multicycle.tcl > $(BUILD)/mark/dropped.log 2>&1; \
	then cat $(BUILD)/mark/dropped.log; echo "FAIL: the check passed a stage without the multicycle"; exit 1; fi
	@grep -q "^FAIL 3_place: .* (1 cycles)" $(BUILD)/mark/dropped.log \
	    || { tail -5 $(BUILD)/mark/dropped.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "mark-multicycle-bad: $$(grep '^FAIL' $(BUILD)/mark/dropped.log)"

equivalence: $(PLACED)/$(TOP).def
	@$(call timed,equivalence,$(call prove_equivalent,$(BUILD)/equivalence,$(PLACED)/$(TOP).v,$(STAGES),$(LEVEL_RTL)))

signoff-early: $(PLACED)/$(TOP).def
	@$(call timed,signoff-early,signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< \
	    --out $(call level_folder,build/signoff-early,$(LEVEL)))

# CI: the sign-off command's function checks, the model's tests, the unit benches and the flow through placement,
# then the function checks of the ECO level, the hand-made mutants of the floor logic and the ECO through placement,
# then the compact level through placement. The compact level's function is the ECO level's, on the same patched
# sources and bench, so its function checks are not run twice.
ECO_LEVEL = $(TOP)_eco1
COMPACT_LEVEL = $(TOP)_compact
METAL_LEVEL = $(TOP)_compact_eco1
LP_LEVEL = $(TOP)_compact_lp

ci: signoff-function model-tests unit-tests ci-flow signoff-function-eco eco-floor-mutants ci-flow-eco \
    signoff-function-compact ci-flow-compact ci-metal ci-lp wide-space-bad

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(call level_folder,build/signoff-function,$(LEVEL))

model-tests:
	python3 -m pytest -q tests/model

ci-flow:
	rm -rf $(BUILD) && mkdir -p $(BUILD)
	$(MAKE) place-report picture
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) mark-multicycle mark-multicycle-bad
	$(MAKE) equivalence
	$(MAKE) signoff-early
	cat $(RUNTIME)

ci-flow-compact:
	$(MAKE) mask-src
	$(MAKE) ci-flow LEVEL=$(COMPACT_LEVEL)

# Release 2.1's sources differ from 1.1's by the version field, so its design file and bench run on their own; the
# coverage and mutants of the one changed module run in its sign-off.
# Release 3.0 in CI: its copy's design and bench checks and model tests, the runs of the mended defects with and
# without the mends, the gates' hand mutants, the lock-step run beside 2.2 with its failing case, and the level's
# layout through placement with the floorplan, multicycle and equivalence checks.
ci-lp: signoff-function-lp lp-model-tests lp-defects lp-defects-before mend-mutants gate-mutants lockstep lockstep-bad ci-flow-lp

ci-flow-lp:
	$(MAKE) lp-src
	$(MAKE) ci-flow LEVEL=$(LP_LEVEL)

signoff-function-compact:
	$(MAKE) mask-src
	signoff run signoff/$(COMPACT_LEVEL).toml --only design,bench -j $(THREADS) \
	    --out $(call level_folder,build/signoff-function,$(COMPACT_LEVEL))

signoff-function-eco:
	$(MAKE) eco-src
	$(MAKE) signoff-function LEVEL=$(ECO_LEVEL)

# The ECO starts from the routed database of release 1.0, so the flow's placement is routed first.
ci-flow-eco:
	$(MAKE) $(RESULTS)/6_final.def
	$(MAKE) eco-place
	@$(call timed,signoff-early-eco,signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS) \
	    --early $(ECO)/layout/placed.def --out $(call level_folder,build/signoff-early,$(ECO_LEVEL)))
	cat $(RUNTIME)

# The whole sign-off from a clean checkout: release 1.0 from RTL to the sealed GDS, then the ECO of release 1.1
# on its routed database, then the compact die of release 2.1 from its own copy of the sources, then release 2.2's
# metal-only change on the routed 2.1 database, then release 3.0's gated compact die from its own copy. Each level has its layout, the sign-off command, then our own
# checks of the targets that it does not measure, and its hand-off views. Each step runs even when an earlier one fails, and the target fails if any did. The layout stages
# keep THREADS, so that a rebuild repeats the layout; the sign-off command may take more cores (SIGNOFF_THREADS).
# SIGNOFF_ARGS goes to every level's run, unless ECO_SIGNOFF_ARGS, COMPACT_SIGNOFF_ARGS, METAL_SIGNOFF_ARGS or
# LP_SIGNOFF_ARGS is given for that level.
# With --record, each run replaces the rows of its own configuration's name in runs/signoff.csv; a level without
# rows fails the record check, so a level's first run is the one that records it. The strict antenna deck runs on
# one core for about 20 minutes, so it starts beside the sign-off command as soon as the GDS is written, and its log
# is printed once both have ended.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
COMPACT_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
METAL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
COMPACT_BUILD = build/compact
LP_BUILD = build/compact_lp

signoff:
	rm -rf $(BUILD) $(ECO) $(MASK) $(COMPACT_BUILD) $(METAL) $(LP) $(LP_BUILD)
	status=0; \
	$(MAKE) signoff-level LEVEL=$(TOP) || status=1; \
	$(MAKE) eco LEVEL=$(TOP) || status=1; \
	$(MAKE) signoff-level LEVEL=$(ECO_LEVEL) SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) signoff-level LEVEL=$(COMPACT_LEVEL) SIGNOFF_ARGS="$(COMPACT_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) metal-eco || status=1; \
	$(MAKE) signoff-level LEVEL=$(METAL_LEVEL) SIGNOFF_ARGS="$(METAL_SIGNOFF_ARGS)" || status=1; \
	$(MAKE) lp-src || status=1; \
	$(MAKE) signoff-level LEVEL=$(LP_LEVEL) SIGNOFF_ARGS="$(LP_SIGNOFF_ARGS)" || status=1; \
	exit $$status

# One level: its layout (the flow's stages for releases 1.0 and 2.0, checks of the ECO's layout that make eco
# wrote), the sign-off command with the antenna deck beside it, the checks and the hand-off. The checks run with -k, so that
# one failure leaves the others' results. `make signoff-level LEVEL=corr_chip_eco1` signs off the ECO again.
# Never try these two targets with make -n: their lines call make, so a dry run still starts the sign-off command,
# which empties its folder.
ifneq ($(LEVEL_ECO),)
LEVEL_LAYOUT = check-floorplan-routed pad-order
else
LEVEL_LAYOUT = gds route-report routed-picture check-floorplan-routed pad-order
endif

signoff-level:
	rm -rf $(SIGNOFF_OUT) $(CHECKS)
	mkdir -p $(CHECKS)
	status=0; \
	$(MAKE) $(LEVEL_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory $(ANTENNA_CHECKS) > $(CHECKS)/antenna_steps.log 2>&1 & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$antenna || status=1; \
	cat $(CHECKS)/antenna_steps.log; \
	$(MAKE) -k $(OTHER_CHECKS) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Hand-off views of the signed-off layout, in $(HANDOFF): GDS, DEF, netlist, the sign-off extraction at each
# corner, a LEF abstract, an SDC for each mode, the pad order, and the reports of the grid and the BIST netlist
# simulations from `make checks`. It needs the sign-off run and the checks. A packaged chip needs no timing model,
# and the one that the router writes leaves out exceptions given with -through or -to, so none is handed off.
HANDOFF = $(call level_folder,build/handoff,$(LEVEL))
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
           $(foreach m,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_REPORTS = $(CHECKS)/grid.rpt $(CHECKS)/grid_fast.rpt $(CHECKS)/power_fast.rpt $(CHECKS)/bist/run.log \
                  $(CHECKS)/bist_stuck/run.log
SIGNOFF_PARASITICS = $(SIGNOFF_OUT)/parasitics

# The pad order from the routed DEF, as a table and as the hand-off notes' reStructuredText, which sign-off
# compares with the committed copy in doc/. An ECO level writes it among its checks.
PAD_ORDER = $(if $(LEVEL_ECO),$(CHECKS)/pad_order,$(BUILD)/pad_order)
# Every level keeps the pads, edges and order of release 1.0's committed table; the compact die's positions differ.
pad-order: $(ROUTED_DEF) scripts/pad_order.py
	mkdir -p $(PAD_ORDER)
	python3 scripts/pad_order.py --def $(ROUTED_DEF) --out $(PAD_ORDER)/pad_order.csv \
	    --rst $(PAD_ORDER)/pad_order.rst --same-order-as doc/pad_order.rst

# the comparison on a copy of the routed DEF in which two west pads trade places, which must fail
pad-order-bad: $(ROUTED_DEF) scripts/pad_order.py tests/cases/pad_order_swap.py
	mkdir -p $(PAD_ORDER)/bad
	python3 tests/cases/pad_order_swap.py $(ROUTED_DEF) $(PAD_ORDER)/bad/swapped.def 'u_pads.pad_adc_i_0' 'u_pads.pad_adc_i_1'
	@if python3 scripts/pad_order.py --def $(PAD_ORDER)/bad/swapped.def --out $(PAD_ORDER)/bad/pad_order.csv \
	    --same-order-as doc/pad_order.rst > $(PAD_ORDER)/bad/compare.log; then \
	    cat $(PAD_ORDER)/bad/compare.log; echo "FAIL: the comparison passed two swapped pads"; exit 1; fi
	@grep -q "^FAIL: 2 of 52 pads differ" $(PAD_ORDER)/bad/compare.log \
	    || { cat $(PAD_ORDER)/bad/compare.log; echo "FAIL: the comparison failed for another reason"; exit 1; }
	@echo "pad-order-bad: $$(tail -1 $(PAD_ORDER)/bad/compare.log)"

# The layout writes its netlist and database beside the routed DEF: 6_final.v of the flow, corr_chip.v of the ECO.
handoff: $(LEVEL_GDS) $(ROUTED_DEF) flow/scripts/handoff_views.tcl pad-order
	@for file in $(HANDOFF_REPORTS) $(foreach c,$(HANDOFF_CORNERS),$(SIGNOFF_PARASITICS)/$(c).spef); do \
	    test -f $$file || { echo "FAIL: $$file is missing; run make signoff first"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/reports
	cp $(LEVEL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(ROUTED_DEF) $(HANDOFF)/$(TOP).def
	cp $(ROUTED_DEF:.def=.v) $(HANDOFF)/$(TOP).v
	$(if $(SPARE_PITCH),cp $(SPARE_LIST) $(HANDOFF)/spare_cells.txt)
	$(if $(SPARE_TAKEN),cp $(SPARE_TAKEN) $(HANDOFF)/spare_cells_taken.txt)
	$(if $(SPARE_PITCH),awk '$$2 ~ /^u_core[.]u_config[.]u_version[.]/ && $$3 ~ /^sg13g2_tie/ {print $$2 " " $$3 " " $$7 / 1000 " " $$8 / 1000 " " $$10}' \
	    $(ROUTED_DEF) > $(HANDOFF)/version_cells.txt)
	$(foreach c,$(HANDOFF_CORNERS),cp $(SIGNOFF_PARASITICS)/$(c).spef $(HANDOFF)/$(TOP)_$(c).spef;)
	ROUTED_DB=$(ROUTED_DEF:.def=.odb) HANDOFF_DIR=$(HANDOFF) CORNER_LIBS="$(SYNTH_LIBS)" \
	    MODE_SDCS="func flow/constraints/func.sdc shift flow/constraints/shift.sdc mbist flow/constraints/mbist.sdc" \
	    PORT_SDC=flow/constraints/pads.tcl \
	    $(call layout_script,flow/scripts/handoff_views.tcl,$(HANDOFF)/reports/abstract.log)
	cp $(PAD_ORDER)/pad_order.csv $(HANDOFF)/
	cp $(CHECKS)/grid.rpt $(HANDOFF)/reports/grid.rpt
	cp $(CHECKS)/grid_fast.rpt $(HANDOFF)/reports/grid_fast.rpt
	cp $(CHECKS)/power_fast.rpt $(HANDOFF)/reports/power_fast.rpt
	cp $(CHECKS)/bist/run.log $(HANDOFF)/reports/bist_netlist.log
	cp $(CHECKS)/bist_stuck/run.log $(HANDOFF)/reports/bist_stuck.log
	ls $(HANDOFF) $(HANDOFF)/reports

# picture of the routed design for the README and the run records
routed-picture: $(RESULTS)/6_final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(ROUTE_REPORT)/$(TOP)_routed.png TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" \
	    openroad -exit -no_splash flow/scripts/picture.tcl > $(ROUTE_REPORT)/picture.log 2>&1
	mkdir -p runs && cp $(ROUTE_REPORT)/$(TOP)_routed.png runs/$(LEVEL)_routed.png

versions:
	@$(TOOL_VERSIONS)

include eco/eco.mk
include mask/mask.mk
include metal/metal.mk
include lp/lp.mk
include tests/eco/floor_mutants.mk
include tests/unit/unit.mk
include tests/version/version.mk
include tests/power/power.mk
include tests/lp/gate_mutants.mk
include tests/lp/lockstep.mk
include tests/lp/defects.mk
include metal/layout.mk

clean-flow:
	rm -rf $(BUILD)
