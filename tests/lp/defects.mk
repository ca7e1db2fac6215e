# Runs of the defects that release 3.0 mends: on the mended copy each must pass, and on a copy made without the
# mend patches each must fail with its own symptom (tests/lp/defect_runs.txt gives both). A run fails when it
# prints BENCH FAIL or stops with a nonzero exit, as a failed assertion stops it, and never prints BENCH PASS.

LP_DEFECT_TABLE = tests/lp/defect_runs.txt
LP_DEFECT_RUNS = $(shell awk '!/^\#/ && NF {print $$1}' $(LP_DEFECT_TABLE))
LP_MEND_PATCHES = $(filter lp/mend_%,$(LP_PATCHES))
LP_DEFECTS = $(LP)/defects
LP_BEFORE_SRC = $(LP_DEFECTS)/before/src

# the sample buffer's two-port memory as sign-off simulates it, the other macros by the kit's models
LP_DEFECT_MODELS = $(LIBERTY_CELL_MODELS) $(SRAM_CORES) \
                   $(filter-out %/RM_IHPSG13_2P_256x32_c2_bm_bist.v,$(SRAM_MACRO_MODELS)) \
                   tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# $(1) folder, $(2) source copy
define lp_defect_bench
mkdir -p $(1)
{ printf '%s\n' $(LP_DEFECT_MODELS); \
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $(LP_DESIGN) \
      | sed "s#^$(LP_SRC)/#$(2)/#"; \
  echo $(2)/tb/corr_chip_tb.sv; } > $(1)/files.f
$(VERILATE) --top-module corr_chip_tb -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: lp-defects lp-defects-before

lp-defects: $(LP_DESIGN) $(LIBERTY_CELL_MODELS) $(LP_DEFECT_TABLE)
	@test -n "$(LP_DEFECT_RUNS)" || { echo "FAIL: no runs in $(LP_DEFECT_TABLE)"; exit 1; }
	$(call lp_defect_bench,$(LP_DEFECTS)/mended,$(LP_SRC))
	@status=0; for run in $(LP_DEFECT_RUNS); do \
	    $(LP_DEFECTS)/mended/obj/Vcorr_chip_tb +test=$$run +cases=$(LP_SRC)/tests/cases \
	        > $(LP_DEFECTS)/mended/$$run.log 2>&1; \
	    if grep -qx "BENCH PASS" $(LP_DEFECTS)/mended/$$run.log; then echo "lp-defects: $$run passes"; \
	    else tail -5 $(LP_DEFECTS)/mended/$$run.log; echo "FAIL: $$run on the mended copy"; status=1; fi; \
	done; exit $$status

# The copy as lp-src makes it, but without the mend patches, and with only the defects' cases.
lp-defects-before: $(LP_DESIGN) $(LIBERTY_CELL_MODELS) $(LP_DEFECT_TABLE)
	@test -n "$(LP_MEND_PATCHES)" || { echo "FAIL: no mend patches in lp/"; exit 1; }
	rm -rf $(LP_BEFORE_SRC) && mkdir -p $(LP_BEFORE_SRC)/tests
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(LP_BEFORE_SRC)/ && cp -r $(METAL_SRC)/tests/model $(LP_BEFORE_SRC)/tests/
	@for patch in $(filter-out $(LP_MEND_PATCHES),$(LP_PATCHES)); do \
	    patch -p1 -s -d $(LP_BEFORE_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 $(LP_BEFORE_SRC)/tb/gen_cases.py --out $(LP_BEFORE_SRC)/tests/cases $(LP_DEFECT_RUNS) \
	    > $(LP_DEFECTS)/before/cases.log || { tail -20 $(LP_DEFECTS)/before/cases.log; exit 1; }
	$(call lp_defect_bench,$(LP_DEFECTS)/before,$(LP_BEFORE_SRC))
	@status=0; while read -r run symptom; do \
	    case "$$run" in ''|\#*) continue;; esac; \
	    log=$(LP_DEFECTS)/before/$$run.log; \
	    $(LP_DEFECTS)/before/obj/Vcorr_chip_tb +test=$$run +cases=$(LP_BEFORE_SRC)/tests/cases > $$log 2>&1; \
	    code=$$?; \
	    if ! grep -qx "BENCH PASS" $$log && { grep -q "^BENCH FAIL" $$log || [ $$code -ne 0 ]; } \
	        && grep -qF -- "$$symptom" $$log; then \
	        echo "lp-defects-before: $$run fails without the mend: $$(grep -m1 -F -- "$$symptom" $$log)"; \
	    else tail -5 $$log; echo "FAIL: $$run did not fail with \"$$symptom\" without the mend"; status=1; fi; \
	done < $(LP_DEFECT_TABLE); exit $$status

# Hand mutants of the mends that the sign-off draw left alive, each caught by the runs that its entry names
MEND_MUTANTS ?= $(LP)/mend_mutants
MEND_MUTANT_TABLE ?= tests/cases/mend_mutants.txt

.PHONY: mend-mutants

mend-mutants: $(LP_DESIGN)
	@$(metal_cell_models)
	python3 scripts/floor_mutants.py --table $(MEND_MUTANT_TABLE) --out $(MEND_MUTANTS) --design $(LP_DESIGN) \
	    --rtl $(LP_SRC)/rtl --models $(METAL_CELL_MODELS) $(SRAM_MODELS) --verilator "$(VERILATE)" \
	    --start "$(FLOOR_MUTANT_START)" --jobs $(GATE_MUTANT_JOBS) --build-threads $(FLOOR_BUILD_THREADS) \
	    --more-runs $(LP_DEFECT_RUNS)
