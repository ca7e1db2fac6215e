# Hand mutants of release 3.0's clock gates, each caught by the bench runs that its table entry names

GATE_MUTANTS ?= $(LP)/gate_mutants
GATE_MUTANT_TABLE ?= tests/cases/gate_mutants.txt
GATE_MUTANT_JOBS ?= 4

# $(1) table, $(2) folder
gate_mutants = python3 scripts/floor_mutants.py --table $(1) --out $(2) --design $(LP_DESIGN) \
    --rtl $(LP_SRC)/rtl --models $(METAL_CELL_MODELS) $(SRAM_MODELS) --verilator "$(VERILATE)" \
    --start "$(FLOOR_MUTANT_START)" --jobs $(GATE_MUTANT_JOBS) --build-threads $(FLOOR_BUILD_THREADS)

.PHONY: gate-mutants

gate-mutants: $(LP_DESIGN)
	@$(metal_cell_models)
	$(call gate_mutants,$(GATE_MUTANT_TABLE),$(GATE_MUTANTS))
