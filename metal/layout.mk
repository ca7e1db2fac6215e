# Release 2.2 layout: the change list of metal/ on release 2.1's routed database, and the inner ring's TopMetal2
# sides moved, in metal alone. The rules run at LEVEL=corr_chip_compact, whose results are 2.1's; `make metal-eco`
# calls them so.

METAL_CHANGES = metal/changes.txt
METAL_LAYOUT = $(METAL)/layout
METAL_RESULTS = $(METAL)/flow/results/ihp-sg13g2/$(TOP)/metal
METAL_LAYOUT_MAKE = $(subst WORK_HOME=$(abspath $(BUILD)),WORK_HOME=$(abspath $(METAL)/flow) FLOW_VARIANT=metal,$(LAYOUT_MAKE))
METAL_ENV = METAL_OUT=$(METAL_LAYOUT) PROJECT_DIR=$(CURDIR) LEFS="$(TECH_LEF) $(LAYOUT_LEFS)" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2

.PHONY: metal-eco metal-layout metal-picture metal-paths ring-picture

metal-eco:
	$(MAKE) metal-src metal-synth metal-layout LEVEL=$(COMPACT_LEVEL)

# Only at the start level: elsewhere the ECO's files are taken as they stand, and its checks never rebuild them.
ifeq ($(LEVEL),$(COMPACT_LEVEL))

# the change on a copy of the database, the changed nets without wires
$(METAL_LAYOUT)/patched.def: $(COMPACT_RESULTS)/6_final.def $(METAL_CHANGES) flow/eco/metal_apply.tcl
	mkdir -p $(METAL_LAYOUT)
	@$(call timed,metal change,METAL_START_DB=$(COMPACT_RESULTS)/6_final.odb METAL_CHANGES=$(METAL_CHANGES) \
	    METAL_OUT=$(METAL_LAYOUT) $(call layout_script,flow/eco/metal_apply.tcl,$(METAL_LAYOUT)/apply.log))
	grep "FLW-0988" $(METAL_LAYOUT)/apply.log

# the changed nets routed with every other net held, then taken into the patched DEF
$(METAL_LAYOUT)/routed_changes.def: $(METAL_LAYOUT)/patched.def flow/eco/metal_route.tcl flow/floorplan/layers.tcl \
                                    flow/route/layers.tcl
	@$(call timed,metal route,$(METAL_ENV) $(call layout_script,flow/eco/metal_route.tcl,$(METAL_LAYOUT)/route.log))
	grep "FLW-099\|GRT-0012\|GRT-0302\|violations\|^Total wire length" $(METAL_LAYOUT)/route.log

$(METAL_LAYOUT)/spliced.def: $(METAL_LAYOUT)/routed_changes.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --into $(METAL_LAYOUT)/patched.def --routed $< \
	    --nets $(METAL_LAYOUT)/changed_nets.txt --out $@

# The inner ring's TopMetal2 sides move 1 um toward the core, so that the two rings stand 5 um apart, the kit's
# space beside a TopMetal2 line wider than 5 um (TM2.bR); the ring's vias, port shapes and pad straps follow.
$(METAL_LAYOUT)/ringed.def: $(METAL_LAYOUT)/spliced.def scripts/ring_space.py
	python3 scripts/ring_space.py --def $< --out $@ --net VSS --move 1.0 | tee $(METAL_LAYOUT)/ring.log
	grep -q "52 TopVia2 arrays moved, 4 pad straps lengthened, 2 port shapes moved" $(METAL_LAYOUT)/ring.log \
	    || { echo "FAIL: the ring step moved other shapes than the ring holds"; exit 1; }

$(METAL_LAYOUT)/routed.odb: $(METAL_LAYOUT)/ringed.def flow/eco/metal_db.tcl
	$(METAL_ENV) $(call layout_script,flow/eco/metal_db.tcl,$(METAL_LAYOUT)/db.log)

# The flow's final report and stream take it as the fill stage of a variant of their own, with 2.1's constraints.
$(METAL_RESULTS)/6_final.def: $(METAL_LAYOUT)/routed.odb
	mkdir -p $(METAL_RESULTS)
	cp $< $(METAL_RESULTS)/6_1_fill.odb
	cp $(COMPACT_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	@$(call timed,metal final report,$(METAL_LAYOUT_MAKE) do-6_report > $(METAL_LAYOUT)/final_report.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT)/final_report.log; exit 1; })

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	@$(call timed,metal stream,$(METAL_LAYOUT_MAKE) do-gds > $(METAL_LAYOUT)/gds.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT)/gds.log; exit 1; })

# The views that sign-off and the checks read. The scan chains are 2.1's, so its chain report stands.
$(METAL_LAYOUT)/$(TOP).def: $(METAL_RESULTS)/6_final.def
	cp $(METAL_RESULTS)/6_final.v $(METAL_LAYOUT)/$(TOP).v
	cp $(METAL_RESULTS)/6_final.odb $(METAL_LAYOUT)/$(TOP).odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	cp $(COMPACT_BUILD)/logs/ihp-sg13g2/$(TOP)/base/3_1_place_gp_skip_io.log $(METAL_LAYOUT)/chains.rpt
	cp $(METAL_RESULTS)/6_final.def $@

# Seal ring and base-layer fill are 2.1's; the metal fill is drawn again on the changed metal.
$(METAL)/final/$(TOP).gds: $(METAL_RESULTS)/6_final.gds $(COMPACT_BUILD)/final/$(TOP).gds flow/finish/fill.py
	mkdir -p $(METAL)/final
	@$(call timed,metal fill,klayout -b -r flow/finish/fill.py -rd input=$< -rd seal=$(COMPACT_BUILD)/final/sealring.gds \
	    -rd feol_from=$(COMPACT_BUILD)/final/$(TOP).gds -rd output=$@ > $(METAL)/final/fill.log 2>&1 \
	    || { tail -20 $(METAL)/final/fill.log; exit 1; })
	tail -1 $(METAL)/final/fill.log

metal-layout: $(METAL_LAYOUT)/$(TOP).def $(METAL)/final/$(TOP).gds
endif

# the worst paths through the taken spares, on sign-off's extraction, setup at slow and hold at fast
METAL_SIGNOFF_OUT ?= build/signoff/$(METAL_LEVEL)
METAL_TAKEN_NAMES = $(METAL_LAYOUT)/taken_names.txt

metal-paths:
	awk '{print $$1}' $(METAL_LAYOUT)/taken_cells.txt > $(METAL_TAKEN_NAMES)
	$(foreach corner,slow_1p08V_125C:SYNTH fast_1p32V_m40C:FAST,TECH_LEF=$(TECH_LEF) LEFS="$(LAYOUT_LEFS)" \
	    LIBS="$($(word 2,$(subst :, ,$(corner)))_LIBS)" DEF=$(METAL_LAYOUT)/$(TOP).def \
	    SPEF=$(METAL_SIGNOFF_OUT)/parasitics/$(word 1,$(subst :, ,$(corner))).spef SDC=flow/constraints/func.sdc \
	    NEW_CELLS=$(METAL_TAKEN_NAMES) CORNER=$(word 1,$(subst :, ,$(corner))) \
	    REPORT=$(METAL_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).rpt \
	    openroad -exit -no_splash -threads $(THREADS) flow/eco/paths.tcl \
	    > $(METAL_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).log; exit 1; }; \
	    head -1 $(METAL_LAYOUT)/paths_$(word 1,$(subst :, ,$(corner))).rpt;)

# The core ring's south side beside a VSS pad strap, on the GDS of 2.1, 2.2 and 3.0, for the run records: the VSS
# ring (upper band) 4 um from the VDD ring (lower band) at 2.1, 5 um at 2.2 (VSS moved up) and at 3.0 (VDD moved
# down).
RING_WINDOW = 1090,325,1150,365

ring-picture:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/ring_picture.py --gds $(COMPACT_BUILD)/final/$(TOP).gds \
	    --window $(RING_WINDOW) --png runs/corr_chip_compact_ring.png
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/ring_picture.py --gds $(METAL)/final/$(TOP).gds \
	    --window $(RING_WINDOW) --png runs/corr_chip_compact_eco1_ring.png
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/ring_picture.py --gds $(LP_BUILD)/final/$(TOP).gds \
	    --window $(RING_WINDOW) --png runs/corr_chip_compact_lp_ring.png

# pictures of the 2.2 layout for the run records: the taken spares red and the version bit's pair blue, over the
# die and around the change
metal-picture:
	awk '{print $$1}' $(METAL_LAYOUT)/taken_cells.txt > $(METAL_TAKEN_NAMES)
	printf '%s\n' u_core.u_config.u_version.u_bit0 u_core.u_config.u_version.u_bit0_partner > $(METAL_LAYOUT)/version_bit0.txt
	python3 scripts/eco_picture.py --def $(METAL_LAYOUT)/$(TOP).def $(foreach lef,$(TECH_LEF) $(LAYOUT_LEFS),--lef $(lef)) \
	    --marked $(METAL_TAKEN_NAMES) --also $(METAL_LAYOUT)/version_bit0.txt --png runs/corr_chip_compact_eco1.png
	python3 scripts/eco_picture.py --def $(METAL_LAYOUT)/$(TOP).def $(foreach lef,$(TECH_LEF) $(LAYOUT_LEFS),--lef $(lef)) \
	    --marked $(METAL_TAKEN_NAMES) --png $(METAL_LAYOUT)/taken.png --zoom-png runs/corr_chip_compact_eco1_zoom.png
