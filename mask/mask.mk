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

# The trial metal-only change on the routed 2.1 database: version bit TRIAL_BIT moves to its partner, so that ID
# reads 0x03. It is a record of what a mask revision would take, not a release, and it is no part of make signoff.
# `make version-trial` routes it, writes its DEF, netlist and sealed, filled GDS, runs the sign-off command's frozen
# and routing checks on it against the 2.1 routed DEF, and reads ID on both netlists.
TRIAL = build/trial
TRIAL_BIT ?= 0
TRIAL_VERSION ?= 03
COMPACT_RESULTS = $(COMPACT_BUILD)/results/ihp-sg13g2/$(TOP)/base
TRIAL_RESULTS = $(TRIAL)/flow/results/ihp-sg13g2/$(TOP)/trial
TRIAL_LAYOUT_MAKE = $(subst WORK_HOME=$(abspath $(BUILD)),WORK_HOME=$(abspath $(TRIAL)/flow) FLOW_VARIANT=trial,$(LAYOUT_MAKE))

.PHONY: version-trial trial-layout

$(TRIAL)/layout/routed.odb: $(COMPACT_RESULTS)/6_final.def flow/eco/version_trial.tcl
	mkdir -p $(TRIAL)/layout
	@$(call timed,trial route,TRIAL_START_DB=$(COMPACT_RESULTS)/6_final.odb TRIAL_BIT=$(TRIAL_BIT) \
	    TRIAL_OUT=$(TRIAL)/layout PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 \
	    $(call layout_script,flow/eco/version_trial.tcl,$(TRIAL)/layout/route.log))
	grep "FLW-097\|violations" $(TRIAL)/layout/route.log | tail -4

# the flow's final report and stream take the trial as the fill stage of a variant of their own
$(TRIAL_RESULTS)/6_final.def: $(TRIAL)/layout/routed.odb
	mkdir -p $(TRIAL_RESULTS)
	cp $< $(TRIAL_RESULTS)/6_1_fill.odb
	cp $(COMPACT_RESULTS)/6_final.sdc $(TRIAL_RESULTS)/6_1_fill.sdc
	@$(call timed,trial final report,$(TRIAL_LAYOUT_MAKE) do-6_report > $(TRIAL)/layout/final_report.log 2>&1 \
	    || { tail -20 $(TRIAL)/layout/final_report.log; exit 1; })

$(TRIAL_RESULTS)/6_final.gds: $(TRIAL_RESULTS)/6_final.def
	@$(call timed,trial stream,$(TRIAL_LAYOUT_MAKE) do-gds > $(TRIAL)/layout/gds.log 2>&1 \
	    || { tail -20 $(TRIAL)/layout/gds.log; exit 1; })

# the seal ring is the 2.1 die's, and the fill is drawn again on the changed metal
$(TRIAL)/final/$(TOP).gds: $(TRIAL_RESULTS)/6_final.gds flow/finish/fill.py
	mkdir -p $(TRIAL)/final
	@$(call timed,trial fill,klayout -b -r flow/finish/fill.py -rd input=$< -rd seal=$(COMPACT_BUILD)/final/sealring.gds \
	    -rd feol=$(FEOL_FILL) -rd output=$@ > $(TRIAL)/final/fill.log 2>&1 || { tail -20 $(TRIAL)/final/fill.log; exit 1; })

trial-layout: $(TRIAL)/final/$(TOP).gds

version-trial:
	$(MAKE) trial-layout LEVEL=$(COMPACT_LEVEL)
	signoff run signoff/$(COMPACT_LEVEL)_trial.toml --only frozen,routing -j $(THREADS) --out build/signoff-trial
	$(MAKE) id-read LEVEL=$(COMPACT_LEVEL) NETLIST=$(TRIAL_RESULTS)/6_final.v VERSION=$(TRIAL_VERSION) \
	    CHECKS=$(TRIAL)/checks/trial
	$(MAKE) id-read LEVEL=$(COMPACT_LEVEL) NETLIST=$(COMPACT_RESULTS)/6_final.v VERSION=02 CHECKS=$(TRIAL)/checks/base
	$(MAKE) id-read-bad LEVEL=$(COMPACT_LEVEL) NETLIST=$(COMPACT_RESULTS)/6_final.v VERSION_BAD=$(TRIAL_VERSION) \
	    CHECKS=$(TRIAL)/checks/base

# pictures of the 2.1 layout for the run records: the spare cells red and the version field's pairs blue, over the
# die and around the pairs
.PHONY: spare-picture

spare-picture: $(COMPACT_RESULTS)/6_final.def scripts/eco_picture.py
	mkdir -p $(COMPACT_BUILD)/report
	grep -o 'u_core\.u_config\.u_version\.u_bit[0-9a-z_]*' $< | sort -u > $(COMPACT_BUILD)/report/version_cells.txt
	python3 scripts/eco_picture.py --def $< $(foreach lef,$(TECH_LEF) $(LAYOUT_LEFS),--lef $(lef)) \
	    --marked $(COMPACT_RESULTS)/spare_cells.txt --also $(COMPACT_BUILD)/report/version_cells.txt \
	    --png runs/corr_chip_compact_spares.png --zoom-png runs/corr_chip_compact_version_pairs.png
