# Project checks that signoff does not make, included by the Makefile

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# inputs, the final databases unless named otherwise
CHECK_SOURCE ?= .
CHECK_RTL ?= rtl
CHECK_SLICE_DB ?= $(BUILD)/dpi_slice/6_final.odb
CHECK_TOP_DB ?= $(BUILD)/lobelia_dpi/6_final.odb
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/dpi_slice/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/lobelia_dpi/report.json
CHECK_CORNERS ?= ss tt ff
CHECK_SLICE_TIMING ?= $(BUILD)/dpi_slice/abstract
CHECK_SLICE_PLACED ?= $(BUILD)/dpi_slice/3_place.odb
CHECK_TOP_PLACED ?= $(BUILD)/lobelia_dpi/3_place.odb

# The checks have no file prerequisites, so that they never start a flow
# stage. A missing input fails the check.
.PHONY: checks check-xsim check-slvt check-utilization check-channels check-clock-tree \
  check-ir-sum check-scan-shift check-selftest
checks: check-xsim check-slvt check-utilization check-channels check-clock-tree check-ir-sum check-scan-shift

check-xsim:
	scripts/check_xsim.sh $(CHECK_RTL) $(CHECK_DIR)/xsim $(CHECK_SOURCE)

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
	scripts/check_scan_shift.py --slice-db $(CHECK_SLICE_DB) --top-db $(CHECK_TOP_DB) --source $(CHECK_SOURCE) \
	  --threads $(CHECK_THREADS) --out-dir $(CHECK_DIR)/scan

# Every check must fail on its bad input, for the reason named.
check-selftest:
	CHECK_DIR=$(CHECK_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_SOURCE=$(CHECK_SOURCE) CHECK_RTL=$(CHECK_RTL) \
	  CHECK_SLICE_DB=$(CHECK_SLICE_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) CHECK_SLICE_TIMING=$(CHECK_SLICE_TIMING) \
	  CHECK_SLICE_PLACED=$(CHECK_SLICE_PLACED) CHECK_TOP_PLACED=$(CHECK_TOP_PLACED) \
	  scripts/check_selftest.sh

# final revision
# Each check runs again in a make of its own, on the patched sources, the
# final databases and the final sign-off reports. The simulation and the
# self-test bring the patched sources up to date first, as the final
# revision's flow does.
CHECK_FINAL := CHECK_DIR=$(BUILD)/checks_final CHECK_SOURCE=$(BUILD)/final/src CHECK_RTL=$(BUILD)/final/src/rtl \
  CHECK_SLICE_DB=$(BUILD)/dpi_slice_final/6_final.odb CHECK_TOP_DB=$(BUILD)/lobelia_dpi_final/6_final.odb \
  CHECK_SLICE_REPORT=$(BUILD)/signoff/dpi_slice_final/report.json \
  CHECK_TOP_REPORT=$(BUILD)/signoff/lobelia_dpi_final/report.json \
  CHECK_SLICE_TIMING=$(BUILD)/dpi_slice_final/abstract \
  CHECK_SLICE_PLACED=$(BUILD)/dpi_slice_final/3_place.odb CHECK_TOP_PLACED=$(BUILD)/lobelia_dpi_final/3_place.odb
CHECKS_FINAL := $(addsuffix -final,check-xsim check-slvt check-utilization check-channels check-clock-tree \
  check-ir-sum check-scan-shift)

.PHONY: checks-final check-selftest-final $(CHECKS_FINAL)
checks-final: $(CHECKS_FINAL)

check-xsim-final check-selftest-final: final-src
$(CHECKS_FINAL) check-selftest-final: %-final:
	@$(MAKE) --no-print-directory $(CHECK_FINAL) $*

# Equivalence proofs of the sign-off mutant survivors (doc/verification.rst)
.PHONY: mutant-proofs mutant-proofs-final mutant-proofs-1g
mutant-proofs:
	scripts/check_mutant_proofs.sh $(BUILD)/mutant_proofs

# the same proofs on the patched RTL of the final revision
mutant-proofs-final: final-src
	scripts/check_mutant_proofs.sh --rtl $(BUILD)/final/src/rtl $(BUILD)/mutant_proofs_final

# and on the patched RTL of the 1.0 GHz speed grade, whose credit proofs
# drive the port resets of the pin gates from one free input
mutant-proofs-1g: 1g-src
	scripts/check_mutant_proofs.sh --rtl $(BUILD)/1g/src/rtl $(BUILD)/mutant_proofs_1g

# 1.0 GHz speed grade, as the final revision, on its own sources, databases
# and sign-off reports
CHECK_1G := CHECK_DIR=$(BUILD)/checks_1g CHECK_SOURCE=$(BUILD)/1g/src CHECK_RTL=$(BUILD)/1g/src/rtl \
  CHECK_SLICE_DB=$(BUILD)/dpi_slice_1g/6_final.odb CHECK_TOP_DB=$(BUILD)/lobelia_dpi_1g/6_final.odb \
  CHECK_SLICE_REPORT=$(BUILD)/signoff/dpi_slice_1g/report.json \
  CHECK_TOP_REPORT=$(BUILD)/signoff/lobelia_dpi_1g/report.json \
  CHECK_SLICE_TIMING=$(BUILD)/dpi_slice_1g/abstract \
  CHECK_SLICE_PLACED=$(BUILD)/dpi_slice_1g/3_place.odb CHECK_TOP_PLACED=$(BUILD)/lobelia_dpi_1g/3_place.odb
CHECKS_1G := $(addsuffix -1g,check-xsim check-slvt check-utilization check-channels check-clock-tree \
  check-ir-sum check-scan-shift)

.PHONY: checks-1g check-selftest-1g $(CHECKS_1G)
checks-1g: $(CHECKS_1G)

check-xsim-1g check-selftest-1g: 1g-src
$(CHECKS_1G) check-selftest-1g: %-1g:
	@$(MAKE) --no-print-directory $(CHECK_1G) $*
