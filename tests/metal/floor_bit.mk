# Hand mutants of release 2.2's floor bit, caught by the bench at the build's 12 taps, and the floor bit's unit
# bench at 12 and 17 taps

FLOOR_BIT_MUTANTS ?= $(METAL)/floor_bit_mutants
FLOOR_BIT_MUTANT_TABLE ?= tests/cases/floor_bit_mutants.txt

# The kit cells' models from Liberty, written by the checks' own rule into our folder.
METAL_CHECKS = $(METAL)/checks
METAL_CELL_MODELS = $(patsubst $(CHECKS)/%,$(METAL_CHECKS)/%,$(LIBERTY_CELL_MODELS))
metal_cell_models = $(MAKE) --no-print-directory CHECKS=$(METAL_CHECKS) $(filter $(METAL_CHECKS)/%,$(METAL_CELL_MODELS))

# four mutants at a time on two threads each, starting from zeros, as for release 1.1's floor mutants
# $(1) table, $(2) folder
floor_bit_mutants = python3 scripts/floor_mutants.py --table $(1) --out $(2) --design $(METAL_DESIGN) \
    --rtl $(METAL_SRC)/rtl --models $(METAL_CELL_MODELS) $(SRAM_MODELS) --verilator "$(VERILATE)" \
    --start "$(FLOOR_MUTANT_START)" --jobs $(FLOOR_MUTANT_JOBS) --build-threads $(FLOOR_BUILD_THREADS)

.PHONY: floor-bit-mutants floor-bit-mutants-bad flag-word-17

floor-bit-mutants: $(METAL_DESIGN)
	@$(metal_cell_models)
	$(call floor_bit_mutants,$(FLOOR_BIT_MUTANT_TABLE),$(FLOOR_BIT_MUTANTS))

# A table of one mutant that only adds a comment, which the check must fail and name as the survivor. The real
# table has just run in floor-bit-mutants, so it is not built again here.
FLOOR_BIT_BAD = $(FLOOR_BIT_MUTANTS)/bad
FLOOR_BIT_BAD_RUNS = reset_chip time_mark epochs_strobe max_rate

floor-bit-mutants-bad: $(METAL_DESIGN)
	@$(metal_cell_models)
	mkdir -p $(FLOOR_BIT_BAD)
	printf '%s\n' '[comment_only]' 'runs: $(FLOOR_BIT_BAD_RUNS)' 'file: flag_word.sv' '<<<' \
	    'floor_q <= below_floor;' '===' 'floor_q <= below_floor;  // floor bit' '>>>' > $(FLOOR_BIT_BAD)/table.txt
	@if $(call floor_bit_mutants,$(FLOOR_BIT_BAD)/table.txt,$(FLOOR_BIT_BAD)) > $(FLOOR_BIT_BAD)/check.log 2>&1; then \
	    cat $(FLOOR_BIT_BAD)/check.log; echo "FAIL: the check passed a table with a mutant that changes nothing"; exit 1; \
	fi; \
	cat $(FLOOR_BIT_BAD)/check.log; \
	grep -qx "floor mutants: [0-9]* of [0-9]* caught, survived: comment_only" $(FLOOR_BIT_BAD)/check.log \
	    || { echo "FAIL: the check failed for another reason than the comment_only mutant"; exit 1; }; \
	echo "floor-bit-mutants-bad: comment_only was found as the one survivor"

# flag_word on a copy of the package at 17 taps and at 12. At each, the bench passes with that tap count's
# expectation (+built=0 at 17, +built=1 at 12) and fails with the other, and the synthesized netlist holds exactly
# the registers of that expectation, none at 17 and g_floor_bit.floor_q at 12, and not those of the other.
FLAG_WORD = $(METAL)/flag_word
FLAG_WORD_SDC = tests/metal/flag_word.sdc

flag-word-17: TOP = flag_word
flag-word-17: $(METAL_DESIGN) $(FLAG_WORD_SDC) tests/metal/flag_word_tb.sv
	@for setting in 17:0 12:1; do \
	    taps=$${setting%:*}; built=$${setting#*:}; other=$$((1 - built)); folder=$(FLAG_WORD)/taps$$taps; \
	    rm -rf $$folder && mkdir -p $$folder; \
	    sed "s/NUM_TAPS = [0-9]*;/NUM_TAPS = $$taps;/" $(METAL_SRC)/rtl/corr_pkg.sv > $$folder/corr_pkg.sv; \
	    grep -q "NUM_TAPS = $$taps;" $$folder/corr_pkg.sv || { echo "FAIL: no NUM_TAPS in the package"; exit 1; }; \
	    printf '%s\n' $$folder/corr_pkg.sv $(METAL_SRC)/rtl/flag_word.sv tests/metal/flag_word_tb.sv > $$folder/files.f; \
	    $(VERILATE) --top-module flag_word_tb -Mdir $$folder/obj -f $$folder/files.f > $$folder/build.log 2>&1 \
	        || { tail -20 $$folder/build.log; exit 1; }; \
	    $$folder/obj/Vflag_word_tb +built=$$built > $$folder/run.log 2>&1; \
	    $(call bench_passed,$$folder/run.log); \
	    $$folder/obj/Vflag_word_tb +built=$$other > $$folder/run_other.log 2>&1; \
	    $(call bench_failed,$$folder/run_other.log); \
	    echo "$$taps taps: $$(grep '^flag_word' $$folder/run.log), BENCH PASS"; \
	    echo "$$taps taps: +built=$$other, $$(grep -m1 'BENCH FAIL' $$folder/run_other.log)"; \
	    $(call synthesize,$$folder/flag_word.v,$$folder/stages,$(FLAG_WORD_SDC),$$folder/corr_pkg.sv \
	        $(METAL_SRC)/rtl/flag_word.sv) > $$folder/synth.log 2>&1 || { tail -30 $$folder/synth.log; exit 1; }; \
	    registers=$$(grep -c '^ *sg13g2_[a-z0-9]*df[a-z0-9_]* ' $$folder/flag_word.v); \
	    floor=$$(grep -c '^ *sg13g2_[a-z0-9]*df[a-z0-9_]* .*g_floor_bit[.]floor_q' $$folder/flag_word.v); \
	    echo "$$taps taps: $$registers registers in the netlist, $$floor of them g_floor_bit.floor_q, where" \
	        "$$built is expected and the other tap count's $$other fails"; \
	    test $$registers -eq $$built -a $$floor -eq $$built \
	        || { echo "FAIL: the netlist at $$taps taps does not hold $$built floor register"; exit 1; }; \
	    test $$registers -ne $$other \
	        || { echo "FAIL: the netlist at $$taps taps also meets the other expectation"; exit 1; }; \
	done
	@echo "flag-word-17: the floor bit is built at 12 taps and not at 17"
