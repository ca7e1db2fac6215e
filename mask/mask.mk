# Release 2.1: the version field set in metal, as a patch on a copy of release 1.1's patched sources. The copy holds
# the RTL alone; bench, model and cases stay 1.1's.

MASK = build/mask
MASK_SRC = $(MASK)/src
MASK_PATCHES = $(sort $(wildcard mask/*.patch))
MASK_DESIGN = $(MASK)/design.json
MASK_NEW_FILES = rtl/version_field.sv
MASK_RTL_FILES = $(addprefix $(MASK_SRC)/,$(RTL_FILES) $(MASK_NEW_FILES))

.PHONY: mask-src

mask-src: $(MASK_DESIGN)

$(MASK_DESIGN): $(ECO_DESIGN) $(MASK_PATCHES) scripts/mask_design.py
	rm -rf $(MASK_SRC) && mkdir -p $(MASK_SRC)
	cp -r $(ECO_SRC)/rtl $(MASK_SRC)/
	@for patch in $(MASK_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -s -d $(MASK_SRC) --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 scripts/mask_design.py --design $(ECO_DESIGN) --from-src $(ECO_SRC) --src $(MASK_SRC) \
	    $(addprefix --new ,$(MASK_NEW_FILES)) --out $@

$(MASK_RTL_FILES): $(MASK_DESIGN) ;
