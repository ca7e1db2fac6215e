# Lock-step simulation of release 3.0's RTL beside release 2.2's under the bench's runs

LOCKSTEP_REF ?= build/compact_eco1/design.json
LOCKSTEP_NEW ?= build/lp/design.json
LOCKSTEP_OUT ?= build/lockstep
LOCKSTEP_HELD ?= tests/lp/held_registers.txt
LOCKSTEP_MENDED ?= tests/lp/mended_registers.txt
LOCKSTEP_BAD_EDIT ?= accum_strip.sv=tests/cases/lockstep/entry_gate_off.sed

# the sample buffer's two-port memory as sign-off simulates it, the other macros by the kit's models
LOCKSTEP_MODELS = $(LIBERTY_CELL_MODELS) $(SRAM_CORES) \
                  $(filter-out %/RM_IHPSG13_2P_256x32_c2_bm_bist.v,$(SRAM_MACRO_MODELS)) \
                  tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# $(1) folder, $(2) more options of the generator
define lockstep_build
python3 scripts/lockstep.py generate --ref $(LOCKSTEP_REF) --new $(LOCKSTEP_NEW) --out $(1) \
    --models $(LOCKSTEP_MODELS) --liberty $(SYNTH_LIBS) $(2)
$(VERILATE) -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
@! grep "MODDUP" $(1)/build.log || { echo "FAIL: a module is defined twice in $(1)/files.f"; exit 1; }
endef

.PHONY: lockstep lockstep-bad

# Runs start from all zeros, as the sign-off bench's do, so that both copies start alike.
lockstep: $(LIBERTY_CELL_MODELS) $(LOCKSTEP_REF) $(LOCKSTEP_NEW)
	@mkdir -p $(LOCKSTEP_OUT)
	$(call lockstep_build,$(LOCKSTEP_OUT),)
	python3 scripts/lockstep.py run --out $(LOCKSTEP_OUT) --held $(LOCKSTEP_HELD) --mended $(LOCKSTEP_MENDED) \
	    --jobs $(THREADS)
	@for patch in $$(awk '!/^#/ && NF {print $$2}' $(LOCKSTEP_MENDED) | sort -u); do \
	    test -f $$patch || { echo "FAIL: the mended list names $$patch, which is no patch of 3.0"; exit 1; }; \
	done; echo "lockstep: every mended register names a patch of 3.0"
	@for label in $$(awk '!/^#/ && NF {sub(/.*\./, "", $$2); print $$2}' $(LOCKSTEP_HELD) | sort -u); do \
	    grep -q "^ *$$label : assert property" $(LP_SRC)/rtl/*.sv \
	        || { echo "FAIL: the held list names $$label, which is no assertion of the RTL"; exit 1; }; \
	done; echo "lockstep: every held register names an assertion of the RTL"

# The same with the entry gate of every accumulator strip held off in the new copy, so the outputs must differ.
lockstep-bad: $(LIBERTY_CELL_MODELS) $(LOCKSTEP_REF) $(LOCKSTEP_NEW)
	@mkdir -p $(LOCKSTEP_OUT)/bad
	$(call lockstep_build,$(LOCKSTEP_OUT)/bad,--new-edit $(LOCKSTEP_BAD_EDIT))
	python3 scripts/lockstep.py run --out $(LOCKSTEP_OUT)/bad --held $(LOCKSTEP_HELD) --jobs $(THREADS) \
	    --expect-output-difference > $(LOCKSTEP_OUT)/bad/run.log; \
	    status=$$?; tail -1 $(LOCKSTEP_OUT)/bad/run.log; exit $$status
