# Release 3.0: power recovery on the compact die. The copy takes release 2.2's whole copy (RTL, bench, model and
# model tests) and applies the patches in lp/ in name order. The bench patch adds the runs of the defects that 3.0
# mends and may touch the bench, model and model tests alone; every other patch touches the RTL alone. The copy's
# generator then writes the cases, and the bench's 12 runs must get exactly 2.2's, since they judge this level, but
# for those listed in LP_CASES_CHANGED.

LP = build/lp
LP_SRC = $(LP)/src
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_DESIGN = $(LP)/design.json
LP_NEW_FILES =
LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(RTL_FILES) $(MASK_NEW_FILES) $(METAL_NEW_FILES) $(LP_NEW_FILES))

.PHONY: lp-src

lp-src: $(LP_DESIGN)

LP_BENCH_PATCH = lp/bench.patch
LP_BENCH_PLACES = ^tb/\|^model/\|^tests/model/
LP_BENCH_RUNS = $(shell sed -n 's/^ *"\([a-z_]*\)": run_[a-z_]*,$$/\1/p' $(METAL_SRC)/tb/gen_cases.py 2>/dev/null)

# 2.2's time_mark run makes its second mark 92 core cycles after the first record has started to leave and expects
# it dropped, which is the mark defect that 3.0 mends. Here that mark comes one block earlier, while the first mark
# is still being taken, so it is dropped at every release.
LP_CASES_CHANGED = time_mark

$(LP_DESIGN): $(METAL_DESIGN) $(LP_PATCHES) scripts/metal_design.py
	@for patch in $(LP_PATCHES); do \
	    if [ $$patch = $(LP_BENCH_PATCH) ]; then places='$(LP_BENCH_PLACES)'; kind="the bench, model and model tests"; \
	    else places='^rtl/'; kind="the RTL"; fi; \
	    outside=$$(sed -n 's/^+++ [^/]*\/\([^[:space:]]*\).*/\1/p' $$patch | grep -v "$$places"); \
	    test -z "$$outside" || { echo "FAIL: $$patch touches $$outside, outside $$kind"; exit 1; }; \
	done
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/tests
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(LP_SRC)/ && cp -r $(METAL_SRC)/tests/model $(LP_SRC)/tests/
	@for patch in $(LP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 $(LP_SRC)/tb/gen_cases.py --out $(LP_SRC)/tests/cases > $(LP)/cases.log \
	    || { tail -20 $(LP)/cases.log; exit 1; }
	@test -n "$(LP_BENCH_RUNS)" || { echo "FAIL: no runs found in 2.2's generator"; exit 1; }
	@for run in $(filter-out $(LP_CASES_CHANGED),$(LP_BENCH_RUNS)); do \
	    diff -rq $(METAL_SRC)/tests/cases/$$run $(LP_SRC)/tests/cases/$$run \
	        || { echo "FAIL: the copy's case $$run differs from 2.2's"; exit 1; }; \
	done; echo "lp-src: $(words $(filter-out $(LP_CASES_CHANGED),$(LP_BENCH_RUNS))) of the bench's runs have 2.2's cases"
	python3 scripts/metal_design.py --design $(METAL_DESIGN) --from-src $(METAL_SRC) --src $(LP_SRC) \
	    $(addprefix --new ,$(LP_NEW_FILES)) --out $@

$(LP_RTL_FILES): $(LP_DESIGN) ;

# CI of release 3.0 on the copy: the sign-off command's design and bench checks
.PHONY: signoff-function-lp

signoff-function-lp: $(LP_DESIGN)
	signoff run signoff/$(TOP)_compact_lp.toml --only design,bench -j $(THREADS) \
	    --out $(call level_folder,build/signoff-function,$(TOP)_compact_lp)

# picture of the routed layout with the clock gates marked: the design's gates in red, the spare clusters' in blue
LP_RESULTS = build/compact_lp/results/ihp-sg13g2/$(TOP)/base
LP_GATES = $(LP)/picture

.PHONY: lp-picture

lp-picture: $(LP_RESULTS)/6_final.def scripts/eco_picture.py
	mkdir -p $(LP_GATES)
	awk '$$1 == "-" && $$3 == "sg13g2_slgcp_1" {print $$2}' $< | grep -v '^spare_' > $(LP_GATES)/gates.txt
	awk '$$1 == "-" && $$3 == "sg13g2_slgcp_1" {print $$2}' $< | grep '^spare_' > $(LP_GATES)/spare_gates.txt
	python3 scripts/eco_picture.py --def $< $(foreach lef,$(TECH_LEF) $(LAYOUT_LEFS),--lef $(lef)) \
	    --marked $(LP_GATES)/gates.txt --also $(LP_GATES)/spare_gates.txt --png runs/$(TOP)_compact_lp_gates.png

# the clock gates' enable setup at the slow corner with 5% on-chip variation, after the level's sign-off run
LP_SIGNOFF_OUT = build/signoff/$(TOP)_compact_lp

.PHONY: gate-paths

gate-paths: flow/scripts/gate_paths.tcl
	mkdir -p $(LP_GATES)
	TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" LIBS="$(SYNTH_LIBS)" DEF=$(LP_RESULTS)/6_final.def \
	    SPEF=$(LP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=flow/constraints/func.sdc CORNER=slow_1p08V_125C \
	    REPORT=$(LP_GATES)/gate_paths.rpt openroad -exit -no_splash -threads $(THREADS) flow/scripts/gate_paths.tcl \
	    > $(LP_GATES)/gate_paths.log 2>&1 || { tail -20 $(LP_GATES)/gate_paths.log; exit 1; }
	head -12 $(LP_GATES)/gate_paths.rpt

# the copy's model tests, which the bench patch extends with the bank rule of a new integration
.PHONY: lp-model-tests

lp-model-tests: $(LP_DESIGN)
	cd $(LP_SRC) && python3 -m pytest -q tests/model
