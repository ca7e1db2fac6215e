# Workload power by unit and class, release 2.2 before and 3.0 after

POWER_BEFORE ?= build/signoff/corr_chip_compact_eco1
POWER_AFTER ?= build/signoff/corr_chip_compact_lp
POWER_OUT ?= build/power_report

.PHONY: power-report power-report-bad

power-report:
	mkdir -p $(POWER_OUT)
	@python3 scripts/power_report.py --before-run $(POWER_BEFORE) --after-run $(POWER_AFTER) --before-name 2.2 \
	    --after-name 3.0 --csv $(POWER_OUT)/power.csv --rst $(POWER_OUT)/power.rst > $(POWER_OUT)/power.log \
	    || { cat $(POWER_OUT)/power.log; exit 1; }
	@cat $(POWER_OUT)/power.log

# The 2.2 run twice spoiled: once with an instance that no rule places, once with 0.1 mW more in its table than
# sign-off reports. Each must fail, and for that reason alone.
POWER_BAD = $(POWER_OUT)/bad

power-report-bad:
	mkdir -p $(POWER_BAD)
	@for fault in stray total; do \
	    python3 tests/cases/power/bad_run.py $(POWER_BEFORE) $(POWER_BAD)/$$fault $$fault || exit 1; \
	    if python3 scripts/power_report.py --before-run $(POWER_BAD)/$$fault > $(POWER_BAD)/$$fault.log 2>&1; then \
	        cat $(POWER_BAD)/$$fault.log; echo "FAIL: the power report passed the $$fault fault"; exit 1; \
	    fi; \
	done
	@grep -qx "FAIL: no rule places the instance stray_buffer_1 (sg13g2_buf_1) in a unit" $(POWER_BAD)/stray.log \
	    || { cat $(POWER_BAD)/stray.log; echo "FAIL: the stray instance was not the reason"; exit 1; }
	@grep -qx "FAIL: $(POWER_BAD)/total: the table's instances add up to [0-9.]* mW, and sign-off reports [0-9.]* mW" \
	    $(POWER_BAD)/total.log || { cat $(POWER_BAD)/total.log; echo "FAIL: the total was not the reason"; exit 1; }
	@echo "power-report-bad: the stray instance and the excess over the sign-off figure were each found"
