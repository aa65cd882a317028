# Project checks that signoff does not make, included by the Makefile

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# inputs, the final databases unless named otherwise
CHECK_RTL ?= rtl
CHECK_SLICE_DB ?= $(BUILD)/dpi_slice/6_final.odb
CHECK_TOP_DB ?= $(BUILD)/lobelia_dpi/6_final.odb
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/dpi_slice/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/lobelia_dpi/report.json
CHECK_CORNERS ?= ss tt ff
CHECK_SLICE_TIMING ?= $(BUILD)/dpi_slice/abstract

# The checks have no file prerequisites, so that they never start a flow
# stage. A missing input fails the check.
.PHONY: checks check-xsim check-slvt check-utilization check-channels check-clock-tree \
  check-ir-sum check-scan-shift check-selftest
checks: check-xsim check-slvt check-utilization check-channels check-clock-tree check-ir-sum check-scan-shift

check-xsim:
	scripts/check_xsim.sh $(CHECK_RTL) $(CHECK_DIR)/xsim

check-slvt:
	SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-utilization:
	SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl

check-channels:
	TOP_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_channels.tcl

check-clock-tree:
	SLICE_TIMING=$(CHECK_SLICE_TIMING) scripts/check_clock_tree.py --slice-db $(CHECK_SLICE_DB) --top-db $(CHECK_TOP_DB) \
	  --corners "$(CHECK_CORNERS)" --threads $(CHECK_THREADS) --out-dir $(CHECK_DIR)/clock

check-ir-sum:
	scripts/check_ir_sum.py $(CHECK_SLICE_REPORT) $(CHECK_TOP_REPORT)

check-scan-shift:
	scripts/check_scan_shift.py --slice-db $(CHECK_SLICE_DB) --top-db $(CHECK_TOP_DB) \
	  --threads $(CHECK_THREADS) --out-dir $(CHECK_DIR)/scan

# Every check must fail on its bad input, for the reason named.
check-selftest:
	CHECK_DIR=$(CHECK_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_RTL=$(CHECK_RTL) \
	  CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) CHECK_SLICE_TIMING=$(CHECK_SLICE_TIMING) \
	  CHECK_SLICE_PLACED=$(BUILD)/dpi_slice/3_place.odb CHECK_TOP_PLACED=$(BUILD)/lobelia_dpi/3_place.odb \
	  scripts/check_selftest.sh
