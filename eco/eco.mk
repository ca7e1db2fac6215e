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

# The ECO on the routed 1.0 database that make has just rebuilt: placement with every 1.0 cell locked, then
# routing of the new and changed nets, then fill cells, the stream, seal ring and fill as in 1.0.
ECO_LAYOUT = $(ECO)/layout

.PHONY: eco-place

eco-place: $(ECO_LAYOUT)/placed.def

$(ECO_LAYOUT)/placed.def: $(RESULTS)/6_final.def $(ECO_CELLS) flow/eco/place.tcl $(wildcard flow/constraints/*)
	mkdir -p $(ECO_LAYOUT)
	@$(call timed,eco placement,ECO_START_DB=$(RESULTS)/6_final.odb ECO_CELLS=$(ECO_CELLS) ECO_OUT=$(ECO_LAYOUT) \
	    ECO_SDC=flow/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	    $(call layout_script,flow/eco/place.tcl,$(ECO_LAYOUT)/place.log))
	grep "FLW-08" $(ECO_LAYOUT)/place.log

$(ECO_LAYOUT)/routed.odb: $(ECO_LAYOUT)/placed.def flow/eco/route.tcl flow/floorplan/layers.tcl flow/route/layers.tcl
	@$(call timed,eco route,ECO_OUT=$(ECO_LAYOUT) PROJECT_DIR=$(CURDIR) MIN_ROUTING_LAYER=Metal2 \
	    MAX_ROUTING_LAYER=TopMetal2 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	    $(call layout_script,flow/eco/route.tcl,$(ECO_LAYOUT)/route.log))
	grep "FLW-08\|violations" $(ECO_LAYOUT)/route.log | tail -6

# The flow's final report and stream take the routed ECO as the fill stage of a variant of their own, with the
# constraints of 1.0.
ECO_RESULTS = $(ECO)/flow/results/ihp-sg13g2/$(TOP)/eco1
ECO_LAYOUT_MAKE = $(subst WORK_HOME=$(abspath $(BUILD)),WORK_HOME=$(abspath $(ECO)/flow) FLOW_VARIANT=eco1,$(LAYOUT_MAKE))

$(ECO_RESULTS)/6_final.def: $(ECO_LAYOUT)/routed.odb
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAYOUT)/routed.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@$(call timed,eco final report,$(ECO_LAYOUT_MAKE) do-6_report > $(ECO_LAYOUT)/final_report.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/final_report.log; exit 1; })

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	@$(call timed,eco stream,$(ECO_LAYOUT_MAKE) do-gds > $(ECO_LAYOUT)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; })

# the views that sign-off and the checks read
$(ECO_LAYOUT)/$(TOP).def: $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.v $(ECO_LAYOUT)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LAYOUT)/$(TOP).odb

ECO_FINAL = $(ECO)/final

$(ECO_FINAL)/sealring.gds: $(ECO_LAYOUT)/$(TOP).def
	mkdir -p $(ECO_FINAL)
	side=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$side -rd height=$$side -rd output=$@ > $(ECO_FINAL)/sealring.log 2>&1 \
	    || { cat $(ECO_FINAL)/sealring.log; exit 1; }

$(ECO_FINAL)/$(TOP).gds: $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/sealring.gds flow/finish/fill.py
	@$(call timed,eco fill,klayout -b -r flow/finish/fill.py -rd input=$< -rd seal=$(ECO_FINAL)/sealring.gds \
	    -rd output=$@ > $(ECO_FINAL)/fill.log 2>&1 || { tail -20 $(ECO_FINAL)/fill.log; exit 1; })
	tail -1 $(ECO_FINAL)/fill.log

# the layout with its sources and the patched RTL's synthesis, which sign-off compares it with
.PHONY: eco
eco: $(ECO_DESIGN) $(ECO_SYNTH) $(ECO_LAYOUT)/$(TOP).def $(ECO_FINAL)/$(TOP).gds

# pictures of the ECO layout with its new cells in red, whole and around them, for the run records
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/$(TOP).def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< $(foreach lef,$(TECH_LEF) $(LAYOUT_LEFS),--lef $(lef)) \
	    --marked $(ECO_LAYOUT)/new_cells.txt --png $(ECO_LAYOUT)/$(TOP)_eco1.png --zoom-png $(ECO_LAYOUT)/$(TOP)_eco1_zoom.png
	mkdir -p runs && cp $(ECO_LAYOUT)/$(TOP)_eco1.png $(ECO_LAYOUT)/$(TOP)_eco1_zoom.png runs/

# the worst paths through the new cells, on sign-off's extraction, setup at slow and hold at fast
.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_LAYOUT)
	$(foreach corner,slow_1p08V_125C:SYNTH fast_1p32V_m40C:FAST,TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" \
	    LIBS="$($(word 2,$(subst :, ,$(corner)))_LIBS)" DEF=$(ECO_LAYOUT)/$(TOP).def \
	    SPEF=build/signoff/$(TOP)_eco1/parasitics/$(word 1,$(subst :, ,$(corner))).spef SDC=flow/constraints/func.sdc \
	    NEW_CELLS=$(ECO_LAYOUT)/new_cells.txt CORNER=$(word 1,$(subst :, ,$(corner))) \
	    REPORT=$(ECO_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).rpt \
	    openroad -exit -no_splash -threads $(THREADS) flow/eco/paths.tcl \
	    > $(ECO_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).log; exit 1; }; \
	    head -1 $(ECO_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).rpt;)
