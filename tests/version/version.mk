# ID read through the register ring on a netlist, against the version byte in VERSION

VERSION ?= $(or $(ID_VERSION),02)
VERSION_BAD ?= $(or $(ID_VERSION_BAD),03)

.PHONY: id-read id-read-bad

# $(1) folder, $(2) expected version
define run_id_read
@$(call need_netlist,$(NETLIST))
mkdir -p $(1)
@printf '%s\n' -DFUNCTIONAL $(LIBERTY_CELL_MODELS) $(SRAM_MODELS) $(NETLIST) tests/version/id_read_tb.sv > $(1)/files.f
$(VERILATE) --top-module id_read_tb -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }
$(1)/obj/Vid_read_tb $(RANDOM_START) +version=$(2) > $(1)/run.log 2>&1; grep "^ID\|expected\|BENCH" $(1)/run.log; true
endef

id-read: $(LIBERTY_CELL_MODELS)
	$(call run_id_read,$(CHECKS)/id_read,$(VERSION))
	@$(call bench_passed,$(CHECKS)/id_read/run.log)

# The same read against a version that the netlist must not hold. Only a version mismatch may fail it.
id-read-bad: $(LIBERTY_CELL_MODELS)
	$(call run_id_read,$(CHECKS)/id_read_bad,$(VERSION_BAD))
	@$(call bench_failed,$(CHECKS)/id_read_bad/run.log)
	@grep -qx "BENCH FAIL: version" $(CHECKS)/id_read_bad/run.log \
	    || { echo "FAIL: $(CHECKS)/id_read_bad/run.log fails for another reason than the version"; exit 1; }
	@echo "id-read-bad: the read did not match version $(VERSION_BAD)"
