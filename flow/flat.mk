# Flat timing of the top with every slice copy, included by the Makefile

FLAT_DIR ?= $(BUILD)/flat
FLAT_JOBS ?= 2
FLAT_ENV = BUILD=$(BUILD) FLAT_DIR=$(FLAT_DIR) FLAT_JOBS=$(FLAT_JOBS)

# Inputs are the sign-off run folders unless FLAT_INPUTS=views, or unless
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_NETLIST or FLAT_SLICE_SPEF
# name a file. Like the project's checks, these targets never start a flow
# stage, and a missing input fails.
export FLAT_INPUTS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF
export FLAT_VIEW_DIR FLAT_TOP_DB FLAT_SLICE_DB FLAT_MODES FLAT_CORNERS FLAT_TIMEOUT FLAT_PERIOD_SDC

.PHONY: flat-timing flat-timing-views flat-timing-fails
flat-timing:
	$(FLAT_ENV) scripts/flat_timing.sh run

# netlists and SPEF from the flow's final databases, for FLAT_INPUTS=views
flat-timing-views:
	$(FLAT_ENV) scripts/flat_timing.sh views

# The script must fail on a missing slice SPEF and on an unlinked slice copy.
flat-timing-fails:
	$(FLAT_ENV) scripts/flat_timing.sh fails

# final revision, from its own sign-off run folders
FLAT_FINAL_ENV = BUILD=$(BUILD) FLAT_DIR=$(BUILD)/flat_final FLAT_JOBS=$(FLAT_JOBS) \
  FLAT_TOP_NETLIST=$(BUILD)/signoff/lobelia_dpi_final/layout/final.v \
  FLAT_TOP_SPEF=$(BUILD)/signoff/lobelia_dpi_final/parasitics/{corner}.spef \
  FLAT_SLICE_NETLIST=$(BUILD)/signoff/dpi_slice_final/layout/final.v \
  FLAT_SLICE_SPEF=$(BUILD)/signoff/dpi_slice_final/parasitics/{corner}.spef

.PHONY: flat-timing-final flat-timing-fails-final
flat-timing-final:
	$(FLAT_FINAL_ENV) scripts/flat_timing.sh run

flat-timing-fails-final:
	$(FLAT_FINAL_ENV) scripts/flat_timing.sh fails

# 1.0 GHz speed grade, from its own sign-off run folders, with its period
FLAT_1G_ENV = BUILD=$(BUILD) FLAT_DIR=$(BUILD)/flat_1g FLAT_JOBS=$(FLAT_JOBS) \
  FLAT_PERIOD_SDC=constraints/speed_1g.sdc \
  FLAT_TOP_NETLIST=$(BUILD)/signoff/lobelia_dpi_1g/layout/final.v \
  FLAT_TOP_SPEF=$(BUILD)/signoff/lobelia_dpi_1g/parasitics/{corner}.spef \
  FLAT_SLICE_NETLIST=$(BUILD)/signoff/dpi_slice_1g/layout/final.v \
  FLAT_SLICE_SPEF=$(BUILD)/signoff/dpi_slice_1g/parasitics/{corner}.spef

.PHONY: flat-timing-1g flat-timing-fails-1g
flat-timing-1g:
	$(FLAT_1G_ENV) scripts/flat_timing.sh run

flat-timing-fails-1g:
	$(FLAT_1G_ENV) scripts/flat_timing.sh fails
