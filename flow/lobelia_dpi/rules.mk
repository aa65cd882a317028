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

# Back end
# The slice views are named in the signatures only. As prerequisites they
# would bring in the slice's own stage rules.
SLICE_GDS := $(BUILD)/dpi_slice/6_final.gds
lobelia_dpi_BACKEND = $(FLOW_LIB) flow/lib/clock.tcl $(lobelia_dpi_SETUP) \
  $(addprefix $(SLICE_ABSTRACT)/dpi_slice,.lef _SS.lib _TT.lib _FF.lib) \
  $(addprefix flow/lib/,route.tcl top_open.tcl top_checks.tcl top_clock.tcl top_pins.tcl)

$(lobelia_dpi_DIR)/4_cts.sig: $(lobelia_dpi_DIR)/3_place.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/3_place.odb $(lobelia_dpi_BACKEND) flow/lobelia_dpi/clock.tcl \
	  flow/lobelia_dpi/shift_hold.tcl constraints/lobelia_dpi.shift.sdc,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/4_cts.odb: $(lobelia_dpi_DIR)/4_cts.sig
	@echo "clock tree: lobelia_dpi, log in $(@D)/logs/4_cts.log"
	$(lobelia_dpi_ENV) $(OPENROAD) flow/lobelia_dpi/clock.tcl > $(@D)/logs/4_cts.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/4_cts.log | tail -20; exit 1; }
	@grep '^clock: \(ss\|ff\) [0-9s]\|^cells:\|^timing:\|^hold:' $(@D)/logs/4_cts.log
	@echo "shift hold: lobelia_dpi, log in $(@D)/logs/4_2_shift_hold.log"
	$(lobelia_dpi_ENV) $(OPENROAD) flow/lobelia_dpi/shift_hold.tcl > $(@D)/logs/4_2_shift_hold.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/4_2_shift_hold.log | tail -20; exit 1; }
	@grep '^timing:\|^hold:' $(@D)/logs/4_2_shift_hold.log

$(lobelia_dpi_DIR)/5_1_grt.sig: $(lobelia_dpi_DIR)/4_cts.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/4_cts.odb $(lobelia_dpi_BACKEND) flow/lobelia_dpi/route.tcl \
	  flow/lobelia_dpi/congestion_image.tcl,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/5_1_grt.odb: $(lobelia_dpi_DIR)/5_1_grt.sig
	@echo "global route: lobelia_dpi, log in $(@D)/logs/5_1_grt.log"
	$(lobelia_dpi_ENV) ROUTE_STEP=global $(OPENROAD) flow/lobelia_dpi/route.tcl > $(@D)/logs/5_1_grt.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/5_1_grt.log | tail -20; exit 1; }
	@grep '^timing:\|^cells:\|^hold:' $(@D)/logs/5_1_grt.log

$(lobelia_dpi_DIR)/5_route.sig: $(lobelia_dpi_DIR)/5_1_grt.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/5_1_grt.odb $(lobelia_dpi_BACKEND) flow/lobelia_dpi/route.tcl,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/5_route.odb: $(lobelia_dpi_DIR)/5_route.sig
	@echo "detailed route: lobelia_dpi, log in $(@D)/logs/5_route.log"
	$(lobelia_dpi_ENV) ROUTE_STEP=detail $(OPENROAD) flow/lobelia_dpi/route.tcl > $(@D)/logs/5_route.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/5_route.log | tail -20; exit 1; }
	@grep '^timing:\|^clock: \(ss\|ff\) [0-9s]\|DRT-0199' $(@D)/logs/5_route.log

# hold repair on the routed top, a round for each mode
$(lobelia_dpi_DIR)/5_2_hold_shift.sig: $(lobelia_dpi_DIR)/5_route.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/5_route.odb $(lobelia_dpi_BACKEND) flow/lobelia_dpi/hold_eco.tcl \
	  constraints/lobelia_dpi.shift.sdc,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/5_2_hold_shift.odb: $(lobelia_dpi_DIR)/5_2_hold_shift.sig
	@echo "hold repair, shift: lobelia_dpi, log in $(@D)/logs/5_2_hold_shift.log"
	$(lobelia_dpi_ENV) ECO_MODE=shift ECO_STAGE=5_2_hold_shift ECO_IN=$(@D)/5_route.odb ECO_SPEF=$(@D)/5_route.spef \
	  ECO_MARKERS=$(@D)/reports/5_route_drc.rpt \
	  $(OPENROAD) flow/lobelia_dpi/hold_eco.tcl > $(@D)/logs/5_2_hold_shift.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/5_2_hold_shift.log | tail -20; exit 1; }
	@grep '^timing:\|^eco:\|DRT-0199' $(@D)/logs/5_2_hold_shift.log

$(lobelia_dpi_DIR)/5_3_hold_func.sig: $(lobelia_dpi_DIR)/5_2_hold_shift.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/5_2_hold_shift.odb $(lobelia_dpi_BACKEND) flow/lobelia_dpi/hold_eco.tcl,$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/5_3_hold_func.odb: $(lobelia_dpi_DIR)/5_3_hold_func.sig
	@echo "hold repair, func: lobelia_dpi, log in $(@D)/logs/5_3_hold_func.log"
	$(lobelia_dpi_ENV) ECO_MODE=func ECO_STAGE=5_3_hold_func ECO_IN=$(@D)/5_2_hold_shift.odb ECO_SPEF=$(@D)/5_2_hold_shift.spef \
	  ECO_MARKERS=$(@D)/reports/5_2_hold_shift_drc.rpt \
	  $(OPENROAD) flow/lobelia_dpi/hold_eco.tcl > $(@D)/logs/5_3_hold_func.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/5_3_hold_func.log | tail -20; exit 1; }
	@grep '^timing:\|^eco:\|DRT-0199' $(@D)/logs/5_3_hold_func.log

$(lobelia_dpi_DIR)/6_final.sig: $(lobelia_dpi_DIR)/5_3_hold_func.odb FORCE
	$(call signature,$(lobelia_dpi_DIR)/5_3_hold_func.odb $(lobelia_dpi_BACKEND) flow/lobelia_dpi/final.tcl \
	  $(wildcard $(SLICE_GDS)),$(OPENROAD_VERSION))
$(lobelia_dpi_DIR)/6_final.odb: $(lobelia_dpi_DIR)/6_final.sig
	@echo "final: lobelia_dpi, log in $(@D)/logs/6_final.log"
	$(lobelia_dpi_ENV) $(OPENROAD) flow/lobelia_dpi/final.tcl > $(@D)/logs/6_final.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $(@D)/logs/6_final.log | tail -20; exit 1; }
	@grep '^final:\|^timing:\|^clock: \(ss\|ff\) [0-9s]' $(@D)/logs/6_final.log

# Without the slice's layout, its cell stays empty in the GDS, as a black
# box of the slice's outline.
lobelia_dpi_EMPTY := $(if $(wildcard $(SLICE_GDS)),fake.*,fake.*|dpi_slice)
$(lobelia_dpi_DIR)/6_final.gds: $(lobelia_dpi_DIR)/6_final.odb flow/lib/gds.py
	@echo "gds: lobelia_dpi, log in $(@D)/logs/6_gds.log"
	$(PYTHON_EXE) flow/lib/gds.py --def $(@D)/6_final.def --views $(@D)/6_final.views \
	  --top lobelia_dpi --allow-empty '$(lobelia_dpi_EMPTY)' --out $@.tmp > $(@D)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/6_gds.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -2 $(@D)/logs/6_gds.log

.PHONY: cts-lobelia_dpi route-global-lobelia_dpi route-lobelia_dpi final-lobelia_dpi gds-lobelia_dpi
cts-lobelia_dpi: $(lobelia_dpi_DIR)/4_cts.odb
route-global-lobelia_dpi: $(lobelia_dpi_DIR)/5_1_grt.odb
route-lobelia_dpi: $(lobelia_dpi_DIR)/5_route.odb
final-lobelia_dpi: $(lobelia_dpi_DIR)/6_final.odb
gds-lobelia_dpi: $(lobelia_dpi_DIR)/6_final.gds
