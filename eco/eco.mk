# Release 1.1: the prompt floor, applied as patches to a copy of the 1.0 sources in the build folder.
# The 1.0 sources stay as they are; every patch in eco/ applies to the copy, in name order.

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

# the copy: 1.0's RTL, bench, model and model tests, patched, with the bench's cases written by the patched generator
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/* model/*.py tests/model/*.py) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/model $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/tb/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO)/cases.log \
	    || { tail -20 $(ECO)/cases.log; exit 1; }
	python3 scripts/eco_design.py --src $(ECO_SRC) --out $@

# the patched RTL with 1.0's synthesis settings: the sign-off reference of the ECO
ECO_SYNTH = $(ECO)/synth/$(TOP).v

.PHONY: eco-synth eco-patch

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DESIGN) $(wildcard flow/constraints/*) tools/synth.tcl
	mkdir -p $(ECO)/synth
	$(call synthesize,$@,$(ECO)/synth/stages,flow/constraints/func.sdc,$(ECO_RTL_FILES)) \
	    > $(ECO)/synth/synth.log 2>&1 || { tail -30 $(ECO)/synth/synth.log; exit 1; }
	grep -A3 "^area\|^wns" $(ECO)/synth/synth.log | head -2

# the change alone, as cells to add to the 1.0 layout
ECO_PATCH = $(ECO)/patch/floor_patch.v

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): TOP = floor_patch
$(ECO_PATCH): eco/floor_patch.sv rtl/clock_gate.sv flow/eco/floor_patch.sdc tools/synth.tcl
	mkdir -p $(ECO)/patch
	$(call synthesize,$@,$(ECO)/patch/stages,flow/eco/floor_patch.sdc,rtl/clock_gate.sv eco/floor_patch.sv) \
	    > $(ECO)/patch/synth.log 2>&1 || { tail -30 $(ECO)/patch/synth.log; exit 1; }
	grep -A3 "^area\|^wns" $(ECO)/patch/synth.log | head -2

# The 1.0 synthesized netlist with the patch spliced in, proved equal to the patched RTL before the layout is
# touched. The layout then takes exactly these cells.
ECO_CELLS = $(ECO)/patch/cells.tcl
ECO_SPLICED = $(ECO)/patch/$(TOP)_spliced.v

.PHONY: eco-prove

$(ECO_CELLS) $(ECO_SPLICED) &: $(ECO_PATCH) $(SYNTHESIZED) flow/eco/patch_ports.txt scripts/eco_patch.py
	python3 scripts/eco_patch.py --patch $(ECO_PATCH) --ports flow/eco/patch_ports.txt --tcl $(ECO_CELLS) \
	    --netlist $(SYNTHESIZED) --out $(ECO_SPLICED)

eco-prove: $(ECO_SPLICED) $(ECO_DESIGN)
	@$(call prove_equivalent,$(ECO)/prove,$(ECO_SPLICED),$(STAGES),$(ECO_RTL_FILES),--before-scan)
