# Unit testbenches of single blocks, each built by Verilator in a folder of its own

UNIT ?= $(CHECKS)/unit
UNIT_SOURCES ?= tests/unit
UNIT_BENCHES ?= $(patsubst $(UNIT_SOURCES)/%_tb.sv,%,$(wildcard $(UNIT_SOURCES)/*_tb.sv))
UNIT_FILES = -DFUNCTIONAL $(LIBERTY_CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES)

# more build options and plusargs, e.g. UNIT_OPTIONS=-GSTRIP=0 for the strip with three words
UNIT_OPTIONS ?=
UNIT_PLUSARGS ?=

# A bench passes when it prints BENCH PASS and exits cleanly. Verilator stops a bench at its first $error, so a
# failing run often ends without the bench's own verdict and the log's errors are shown instead. To run it on to
# the verdict, give UNIT_PLUSARGS=+verilator+error+limit+100.
# $(1) bench
define run_unit_bench
{ folder=$(UNIT)/$(1); mkdir -p $$folder; rm -f $$folder/build.log $$folder/run.log; \
  printf '%s\n' $(UNIT_FILES) $(UNIT_SOURCES)/$(1)_tb.sv > $$folder/files.f; \
  if ! $(VERILATE) $(UNIT_OPTIONS) --top-module $(1)_tb -Mdir $$folder/obj -f $$folder/files.f \
      > $$folder/build.log 2>&1; then \
      tail -20 $$folder/build.log; echo "$(1): FAIL, the bench does not build, see $$folder/build.log"; false; \
  else \
      $$folder/obj/V$(1)_tb $(RANDOM_START) $(UNIT_PLUSARGS) > $$folder/run.log 2>&1; code=$$?; \
      if test $$code -eq 0 && grep -qx "BENCH PASS" $$folder/run.log; then \
          echo "$(1): pass, $$(grep -B1 -x 'BENCH PASS' $$folder/run.log | head -1)"; \
      else \
          grep "%Error\|BENCH" $$folder/run.log | head -20; \
          echo "$(1): FAIL, exit status $$code, see $$folder/run.log"; false; \
      fi; \
  fi; }
endef

.PHONY: unit-tests $(addprefix unit-,$(UNIT_BENCHES))

# Every bench runs even when an earlier one fails, and the target fails if any did.
unit-tests: $(LIBERTY_CELL_MODELS)
	@test -n "$(UNIT_BENCHES)" || { echo "FAIL: no bench in $(UNIT_SOURCES)"; exit 1; }
	@failed=""; \
	$(foreach bench,$(UNIT_BENCHES),$(call run_unit_bench,$(bench)) || failed="$$failed $(bench)";) \
	test -z "$$failed" || { echo "unit-tests: FAIL:$$failed"; exit 1; }; \
	echo "unit-tests: $(words $(UNIT_BENCHES)) benches pass"

# one bench alone, e.g. `make unit-ring`
$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(LIBERTY_CELL_MODELS)
	@$(call run_unit_bench,$*)
