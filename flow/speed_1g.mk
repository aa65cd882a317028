# 1.0 GHz speed grade sources and levels, included by the Makefile

# The speed grade is the final revision at a core period of 1000 ps. Its
# sources are a copy with the final revision's patches, then those of
# eco/1g: RTL first, then the bench and testbench, then any other by name.
SPEED_DIR := $(BUILD)/1g
SPEED_SRC := $(SPEED_DIR)/src
SPEED_FIRST := $(addprefix eco/1g/,rtl.patch bench.patch)
SPEED_PATCHES = $(FINAL_PATCHES) $(wildcard $(SPEED_FIRST)) \
  $(filter-out $(SPEED_FIRST),$(sort $(wildcard eco/1g/*.patch)))

$(SPEED_DIR)/src.sig: FORCE
	$(call signature,$(FINAL_INPUTS) $(SPEED_PATCHES) flow/final.mk flow/speed_1g.mk,$(SPEED_PATCHES))
$(SPEED_DIR)/design.json: $(SPEED_DIR)/src.sig
	@echo "1g-src: copying the sources to $(SPEED_SRC)"
	@rm -rf $(SPEED_SRC).new $(SPEED_SRC).old
	@mkdir -p $(SPEED_SRC).new
	@cp -r $(FINAL_COPY) $(SPEED_SRC).new/
	@for patch in $(SPEED_PATCHES); do \
	  echo "1g-src: applying $$patch"; \
	  patch -p1 -d $(SPEED_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "1g-src: $$patch does not apply"; exit 1; }; \
	done
	@if [ -d $(SPEED_SRC) ]; then mv $(SPEED_SRC) $(SPEED_SRC).old; fi
	@mv $(SPEED_SRC).new $(SPEED_SRC)
	@rm -rf $(SPEED_SRC).old
	@python3 -c "$$final_json" $(SPEED_SRC) $(SPEED_DIR)

.PHONY: 1g-src
1g-src: $(SPEED_DIR)/design.json

# The slice is built from the speed grade's sources in the base's outline,
# pins and power grid, as the final revision's is, with the stage scripts
# of the final revision.
dpi_slice_1g_DESIGN := dpi_slice
dpi_slice_1g_SOURCES := $(SPEED_DIR)/design.json
dpi_slice_1g_JSON := $(SPEED_DIR)/designs/dpi_slice.json
dpi_slice_1g_SETUP := flow/dpi_slice_1g/setup.tcl flow/dpi_slice_final/setup.tcl flow/dpi_slice/setup.tcl \
  constraints/speed_1g.sdc constraints/dpi_slice.func.sdc flow/dpi_slice_final/floorplan.tcl \
  $(addprefix flow/dpi_slice_final/,place.tcl clock.tcl route.tcl final.tcl) \
  $(addprefix flow/dpi_slice/,place.tcl clock.tcl route.tcl final.tcl) $(BUILD)/dpi_slice/6_final.odb \
  $(BUILD)/dpi_slice/reports/6_loop.rpt
$(eval $(call level_rules,dpi_slice_1g))

# The top is rebuilt in the base's floorplan with its pins, as the final
# revision's is, around the speed grade's slice.
lobelia_dpi_1g_JSON := $(SPEED_DIR)/design.json
lobelia_dpi_1g_SOURCES := $(SPEED_DIR)/design.json
lobelia_dpi_1g_SETUP := flow/lobelia_dpi_1g/setup.tcl flow/lobelia_dpi/setup.tcl constraints/speed_1g.sdc \
  constraints/lobelia_dpi.func.sdc $(BUILD)/lobelia_dpi/3_1_place_global.odb
lobelia_dpi_1g_SLICE_ABSTRACT := $(BUILD)/dpi_slice_1g/abstract
lobelia_dpi_1g_SLICE_GDS := $(BUILD)/dpi_slice_1g/6_final.gds
$(eval $(call top_rules,lobelia_dpi_1g))
