# Release 3.0: power recovery on the compact die. The copy takes release 2.2's whole copy (RTL, bench, model, model
# tests and cases) and applies the patches in lp/ to its RTL alone, in name order; a patch that names a file
# outside rtl/ stops the build, since the bench, model and cases that judge this level are 2.2's.

LP = build/lp
LP_SRC = $(LP)/src
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_DESIGN = $(LP)/design.json
LP_NEW_FILES =
LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(RTL_FILES) $(MASK_NEW_FILES) $(METAL_NEW_FILES) $(LP_NEW_FILES))

.PHONY: lp-src

lp-src: $(LP_DESIGN)

$(LP_DESIGN): $(METAL_DESIGN) $(LP_PATCHES) scripts/metal_design.py
	@for patch in $(LP_PATCHES); do \
	    outside=$$(sed -n 's/^+++ [^/]*\/\([^[:space:]]*\).*/\1/p' $$patch | grep -v '^rtl/'); \
	    test -z "$$outside" || { echo "FAIL: $$patch touches $$outside, outside the RTL"; exit 1; }; \
	done
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -d $(LP_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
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
