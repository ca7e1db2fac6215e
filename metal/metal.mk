# Release 2.2: the floor bit in the epoch record's flags word, with ID version 0x03, as a metal-only revision of
# the compact die. The copy takes release 2.1's RTL and release 1.1's bench, model and model tests, because 2.1's
# copy holds the RTL alone. Every patch in metal/ then applies to it, in name order.

METAL = build/compact_eco1
METAL_SRC = $(METAL)/src
METAL_PATCHES = $(sort $(wildcard metal/*.patch))
METAL_DESIGN = $(METAL)/design.json
METAL_NEW_FILES = rtl/flag_word.sv
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES) $(MASK_NEW_FILES) $(METAL_NEW_FILES))
METAL_SYNTH = $(METAL)/synth/$(TOP).v

.PHONY: metal-src metal-synth

metal-src: $(METAL_DESIGN)

# the copy, patched, with the bench's cases written again by the patched generator
$(METAL_DESIGN): $(MASK_DESIGN) $(ECO_DESIGN) $(METAL_PATCHES) scripts/metal_design.py
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)/tests
	cp -r $(MASK_SRC)/rtl $(METAL_SRC)/
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(METAL_SRC)/ && cp -r $(ECO_SRC)/tests/model $(METAL_SRC)/tests/
	@for patch in $(METAL_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -d $(METAL_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 $(METAL_SRC)/tb/gen_cases.py --out $(METAL_SRC)/tests/cases > $(METAL)/cases.log \
	    || { tail -20 $(METAL)/cases.log; exit 1; }
	python3 scripts/metal_design.py --design $(MASK_DESIGN) --from-src $(MASK_SRC) --from-src $(ECO_SRC) \
	    --src $(METAL_SRC) $(addprefix --new ,$(METAL_NEW_FILES)) --out $@

$(METAL_RTL_FILES): $(METAL_DESIGN) ;

# the patched RTL with 2.1's synthesis settings, which the sign-off equivalence compares with the metal-only layout
metal-synth: $(METAL_SYNTH)

$(METAL_SYNTH): $(METAL_DESIGN) $(wildcard flow/constraints/*) tools/synth.tcl
	mkdir -p $(METAL)/synth
	$(call synthesize,$@,$(METAL)/synth/stages,flow/constraints/func.sdc,$(METAL_RTL_FILES)) \
	    > $(METAL)/synth/synth.log 2>&1 || { tail -30 $(METAL)/synth/synth.log; exit 1; }
	grep -A3 "^area\|^wns" $(METAL)/synth/synth.log | head -2

# CI of release 2.2 on the copy: the sign-off command's design and bench checks, the model's tests, the floor bit's
# mutants with their failing table, and the floor bit's unit bench at 12 and 17 taps
.PHONY: ci-metal signoff-function-metal metal-model-tests

ci-metal: signoff-function-metal metal-model-tests floor-bit-mutants floor-bit-mutants-bad flag-word-17

signoff-function-metal: $(METAL_DESIGN)
	signoff run signoff/$(TOP)_compact_eco1.toml --only design,bench -j $(THREADS) \
	    --out $(call level_folder,build/signoff-function,$(TOP)_compact_eco1)

metal-model-tests: $(METAL_DESIGN)
	python3 -m pytest -q $(METAL_SRC)/tests/model

include tests/metal/floor_bit.mk
