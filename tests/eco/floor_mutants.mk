# Hand mutants of the metric floor of release 1.1, each of which the ECO bench must catch

FLOOR_MUTANTS ?= build/checks-eco1/floor_mutants
FLOOR_MUTANT_TABLE ?= tests/cases/floor_mutants.txt

# Four mutants are built at a time on two threads each, which keeps the check within eight threads.
FLOOR_MUTANT_JOBS ?= 4
FLOOR_BUILD_THREADS ?= 2

# Runs start from zeros as in sign-off's bench step. FLOOR_MUTANT_START='$(RANDOM_START)' starts them at random.
FLOOR_MUTANT_START ?=

# $(1) table, $(2) folder
floor_mutants = python3 scripts/floor_mutants.py --table $(1) --out $(2) --design $(ECO_DESIGN) --rtl $(ECO_SRC)/rtl \
    --models $(LIBERTY_CELL_MODELS) $(SRAM_MODELS) --verilator "$(VERILATE)" --start "$(FLOOR_MUTANT_START)" \
    --jobs $(FLOOR_MUTANT_JOBS) --build-threads $(FLOOR_BUILD_THREADS)

.PHONY: eco-floor-mutants eco-floor-mutants-bad

eco-floor-mutants: eco-src $(LIBERTY_CELL_MODELS)
	$(call floor_mutants,$(FLOOR_MUTANT_TABLE),$(FLOOR_MUTANTS))

# The table again with one more mutant that only adds a comment. No run can catch it, so the check must fail
# and name it as the one survivor.
FLOOR_BAD = $(FLOOR_MUTANTS)/bad
FLOOR_BAD_RUNS = reset_chip reset_tap reset_capture reset_datapath ring time_mark epochs_strobe max_rate

eco-floor-mutants-bad: eco-src $(LIBERTY_CELL_MODELS)
	mkdir -p $(FLOOR_BAD)
	cp $(FLOOR_MUTANT_TABLE) $(FLOOR_BAD)/table.txt
	printf '%s\n' '' '[comment_only]' 'runs: $(FLOOR_BAD_RUNS)' 'file: metric_unit.sv' '<<<' \
	    'below_floor_q <= metric_q < metric_floor;' '===' 'below_floor_q <= metric_q < metric_floor;  // floor' \
	    '>>>' >> $(FLOOR_BAD)/table.txt
	@if $(call floor_mutants,$(FLOOR_BAD)/table.txt,$(FLOOR_BAD)) > $(FLOOR_BAD)/check.log 2>&1; then \
	    cat $(FLOOR_BAD)/check.log; echo "FAIL: the check passed a table with a mutant that changes nothing"; exit 1; \
	fi; \
	cat $(FLOOR_BAD)/check.log; \
	grep -qx "floor mutants: [0-9]* of [0-9]* caught, survived: comment_only" $(FLOOR_BAD)/check.log \
	    || { echo "FAIL: the check failed for another reason than the comment_only mutant"; exit 1; }; \
	echo "eco-floor-mutants-bad: comment_only was found as the one survivor"
