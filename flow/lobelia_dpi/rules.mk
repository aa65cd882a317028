# lobelia_dpi stage rules, included by the Makefile

lobelia_dpi_DIR := $(BUILD)/lobelia_dpi
lobelia_dpi_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
lobelia_dpi_SETUP := flow/lobelia_dpi/setup.tcl constraints/lobelia_dpi.func.sdc

# The slice views come from its abstract. SLICE_ABSTRACT may name another
# folder that holds the same files.
SLICE_ABSTRACT ?= $(BUILD)/dpi_slice/abstract
lobelia_dpi_SLICE := $(SLICE_ABSTRACT)/dpi_slice.lef $(SLICE_ABSTRACT)/dpi_slice_SS.lib
lobelia_dpi_ENV = QT_QPA_PLATFORM=offscreen LEVEL=lobelia_dpi BUILD_DIR=$(lobelia_dpi_DIR) THREADS=$(THREADS) SLICE_ABSTRACT=$(SLICE_ABSTRACT)

# Synthesis needs no slice views: the slice stays a black box.
$(lobelia_dpi_DIR)/1_synth.sig: FORCE
	$(call signature,flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/top_open.tcl flow/lobelia_dpi/setup.tcl \
	  flow/lobelia_dpi/synth_slices.tcl design.json $(lobelia_dpi_RTL),$(YOSYS_VERSION))
$(lobelia_dpi_DIR)/1_synth.v: $(lobelia_dpi_DIR)/1_synth.sig
	@mkdir -p $(@D)/logs
	@echo "synth: lobelia_dpi, log in $(@D)/logs/1_synth.log"
	$(lobelia_dpi_ENV) OUT_DIR=$(@D) DESIGN_JSON=design.json $(YOSYS) -c flow/lib/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	tclsh flow/lobelia_dpi/synth_slices.tcl $@ >> $(@D)/logs/1_synth.log
	@tail -1 $(@D)/logs/1_synth.log

$(lobelia_dpi_DIR)/2_floorplan.sig: $(lobelia_dpi_DIR)/1_synth.v $(lobelia_dpi_SLICE) FORCE
	$(call signature,$(lobelia_dpi_DIR)/1_synth.v $(lobelia_dpi_SLICE) $(FLOW_LIB) $(lobelia_dpi_SETUP) \
	  flow/lobelia_dpi/floorplan.tcl flow/lobelia_dpi/pdn.tcl,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/2_floorplan.odb: $(lobelia_dpi_DIR)/2_floorplan.sig
	@echo "floorplan: lobelia_dpi, log in $(@D)/logs/2_floorplan.log"
	$(lobelia_dpi_ENV) $(OPENROAD) flow/lobelia_dpi/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/2_floorplan.log | tail -20; exit 1; }
	@grep '^floorplan:\|^check_' $(@D)/logs/2_floorplan.log

$(lobelia_dpi_DIR)/3_1_place_global.sig: $(lobelia_dpi_DIR)/2_floorplan.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/2_floorplan.odb $(lobelia_dpi_SLICE) $(FLOW_LIB) $(lobelia_dpi_SETUP) \
	  flow/lobelia_dpi/place.tcl,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/3_1_place_global.odb: $(lobelia_dpi_DIR)/3_1_place_global.sig
	@echo "global placement: lobelia_dpi, log in $(@D)/logs/3_1_place_global.log"
	$(lobelia_dpi_ENV) PLACE_STEP=global $(OPENROAD) flow/lobelia_dpi/place.tcl > $(@D)/logs/3_1_place_global.log 2>&1 \
	  || { grep -v '^\[INFO\|^ \|^\[NesterovSolve' $(@D)/logs/3_1_place_global.log | tail -20; exit 1; }
	@grep '^scan:\|^check_' $(@D)/logs/3_1_place_global.log

$(lobelia_dpi_DIR)/3_place.sig: $(lobelia_dpi_DIR)/3_1_place_global.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/3_1_place_global.odb $(lobelia_dpi_SLICE) $(FLOW_LIB) $(lobelia_dpi_SETUP) \
	  flow/lobelia_dpi/place.tcl,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/3_place.odb: $(lobelia_dpi_DIR)/3_place.sig
	@echo "placement: lobelia_dpi, log in $(@D)/logs/3_place.log"
	$(lobelia_dpi_ENV) PLACE_STEP=detail $(OPENROAD) flow/lobelia_dpi/place.tcl > $(@D)/logs/3_place.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/3_place.log | tail -20; exit 1; }
	@grep '^cells:\|^timing:\|^congestion:' $(@D)/logs/3_place.log

.PHONY: synth-lobelia_dpi floorplan-lobelia_dpi place-global-lobelia_dpi place-lobelia_dpi early-lobelia_dpi
synth-lobelia_dpi: $(lobelia_dpi_DIR)/1_synth.v
floorplan-lobelia_dpi: $(lobelia_dpi_DIR)/2_floorplan.odb
place-global-lobelia_dpi: $(lobelia_dpi_DIR)/3_1_place_global.odb
place-lobelia_dpi: $(lobelia_dpi_DIR)/3_place.odb

# constraints of the synthesized netlist, as CI judges them
early-lobelia_dpi: $(lobelia_dpi_DIR)/1_synth.v
	$(SIGNOFF) run signoff/lobelia_dpi.toml --early $< --out $(BUILD)/signoff_early_top
