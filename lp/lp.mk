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
