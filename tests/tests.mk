# ----------------------------------------------------------------------
# tests.mk    Structural checks of the test access logic
# ----------------------------------------------------------------------

TESTS_LOG ?= build/tests

.PHONY: check-scan-mode

check-scan-mode:
	@mkdir -p $(TESTS_LOG)
	@if yosys -q -c tests/check_scan_mode.tcl > $(TESTS_LOG)/check_scan_mode.log 2>&1 \
	    && grep -qx "Scan mode: PASS" $(TESTS_LOG)/check_scan_mode.log; then \
	    echo "Scan mode: PASS"; \
	else \
	    grep "^Scan mode: FAIL" $(TESTS_LOG)/check_scan_mode.log \
	        || echo "Scan mode: FAIL no verdict, see $(TESTS_LOG)/check_scan_mode.log"; \
	    exit 1; \
	fi
