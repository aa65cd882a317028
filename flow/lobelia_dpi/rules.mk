# Top level stage rules, included by the Makefile

# Rules of a top level, for its level name. The level names its sources
# (NAME_JSON, NAME_SOURCES), settings (NAME_SETUP) and the slice's views
# and layout (NAME_SLICE_ABSTRACT, NAME_SLICE_GDS). Both revisions share
# the stage scripts in flow/lobelia_dpi.
define top_rules
$(1)_DIR := $$(BUILD)/$(1)
$(1)_RTL = $$(shell test -f $$($(1)_JSON) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(1)_JSON))

$(1)_SLICE := $$($(1)_SLICE_ABSTRACT)/dpi_slice.lef $$($(1)_SLICE_ABSTRACT)/dpi_slice_SS.lib
$(1)_ENV = QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) THREADS=$$(THREADS) SLICE_ABSTRACT=$$($(1)_SLICE_ABSTRACT)

# Synthesis needs no slice views: the slice stays a black box.
$$($(1)_DIR)/1_synth.sig: $$($(1)_SOURCES) FORCE
	$$(call signature,flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/top_open.tcl $$(filter %.tcl,$$($(1)_SETUP)) \
	  flow/lobelia_dpi/synth_slices.tcl $$($(1)_JSON) $$($(1)_RTL),$$(YOSYS_VERSION))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.sig
	@mkdir -p $$(@D)/logs
	@echo "synth: $(1), log in $$(@D)/logs/1_synth.log"
	$$($(1)_ENV) OUT_DIR=$$(@D) DESIGN_JSON=$$($(1)_JSON) $$(YOSYS) -c flow/lib/synth.tcl > $$(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $$(@D)/logs/1_synth.log; exit 1; }
	tclsh flow/lobelia_dpi/synth_slices.tcl $$@ >> $$(@D)/logs/1_synth.log
	@tail -1 $$(@D)/logs/1_synth.log

$$($(1)_DIR)/2_floorplan.sig: $$($(1)_DIR)/1_synth.v $$($(1)_SLICE) FORCE
	$$(call signature,$$($(1)_DIR)/1_synth.v $$($(1)_SLICE) $$(FLOW_LIB) $$($(1)_SETUP) \
	  flow/lobelia_dpi/floorplan.tcl flow/lobelia_dpi/pdn.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.sig
	@echo "floorplan: $(1), log in $$(@D)/logs/2_floorplan.log"
	$$($(1)_ENV) $$(OPENROAD) flow/lobelia_dpi/floorplan.tcl > $$(@D)/logs/2_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/2_floorplan.log | tail -20; exit 1; }
	@grep '^floorplan:\|^check_' $$(@D)/logs/2_floorplan.log

$$($(1)_DIR)/3_1_place_global.sig: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call signature,$$($(1)_DIR)/2_floorplan.odb $$($(1)_SLICE) $$(FLOW_LIB) $$($(1)_SETUP) \
	  flow/lobelia_dpi/place.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/3_1_place_global.odb: $$($(1)_DIR)/3_1_place_global.sig
	@echo "global placement: $(1), log in $$(@D)/logs/3_1_place_global.log"
	$$($(1)_ENV) PLACE_STEP=global $$(OPENROAD) flow/lobelia_dpi/place.tcl > $$(@D)/logs/3_1_place_global.log 2>&1 \
	  || { grep -v '^\[INFO\|^ \|^\[NesterovSolve' $$(@D)/logs/3_1_place_global.log | tail -20; exit 1; }
	@grep '^scan:\|^check_' $$(@D)/logs/3_1_place_global.log

$$($(1)_DIR)/3_place.sig: $$($(1)_DIR)/3_1_place_global.odb FORCE
	$$(call signature,$$($(1)_DIR)/3_1_place_global.odb $$($(1)_SLICE) $$(FLOW_LIB) $$($(1)_SETUP) \
	  flow/lobelia_dpi/place.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.sig
	@echo "placement: $(1), log in $$(@D)/logs/3_place.log"
	$$($(1)_ENV) PLACE_STEP=detail $$(OPENROAD) flow/lobelia_dpi/place.tcl > $$(@D)/logs/3_place.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/3_place.log | tail -20; exit 1; }
	@grep '^cells:\|^timing:\|^congestion:' $$(@D)/logs/3_place.log

.PHONY: synth-$(1) floorplan-$(1) place-global-$(1) place-$(1) early-$(1)
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
place-global-$(1): $$($(1)_DIR)/3_1_place_global.odb
place-$(1): $$($(1)_DIR)/3_place.odb

# constraints of the synthesized netlist, as CI judges them
early-$(1): $$($(1)_DIR)/1_synth.v
	$$(SIGNOFF) run signoff/$(1).toml --early $$< --out $$(BUILD)/signoff_early_$(1)

# Back end
# The slice views are named in the signatures only. As prerequisites they
# would bring in the slice's own stage rules.
$(1)_BACKEND = $$(FLOW_LIB) flow/lib/clock.tcl $$($(1)_SETUP) \
  $$(addprefix $$($(1)_SLICE_ABSTRACT)/dpi_slice,.lef _SS.lib _TT.lib _FF.lib) \
  $$(addprefix flow/lib/,route.tcl top_open.tcl top_checks.tcl top_clock.tcl top_pins.tcl)

$$($(1)_DIR)/4_cts.sig: $$($(1)_DIR)/3_place.odb FORCE
	$$(call signature,$$($(1)_DIR)/3_place.odb $$($(1)_BACKEND) flow/lobelia_dpi/clock.tcl \
	  flow/lobelia_dpi/shift_hold.tcl constraints/lobelia_dpi.shift.sdc,$$(OPENROAD_VERSION))
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.sig
	@echo "clock tree: $(1), log in $$(@D)/logs/4_cts.log"
	$$($(1)_ENV) $$(OPENROAD) flow/lobelia_dpi/clock.tcl > $$(@D)/logs/4_cts.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/4_cts.log | tail -20; exit 1; }
	@grep '^clock: \(ss\|ff\) [0-9s]\|^cells:\|^timing:\|^hold:' $$(@D)/logs/4_cts.log
	@echo "shift hold: $(1), log in $$(@D)/logs/4_2_shift_hold.log"
	$$($(1)_ENV) $$(OPENROAD) flow/lobelia_dpi/shift_hold.tcl > $$(@D)/logs/4_2_shift_hold.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/4_2_shift_hold.log | tail -20; exit 1; }
	@grep '^timing:\|^hold:' $$(@D)/logs/4_2_shift_hold.log

$$($(1)_DIR)/5_1_grt.sig: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call signature,$$($(1)_DIR)/4_cts.odb $$($(1)_BACKEND) flow/lobelia_dpi/route.tcl \
	  flow/lobelia_dpi/congestion_image.tcl $$(wildcard flow/$(1)/static_inputs.tcl),$$(OPENROAD_VERSION))
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.sig
	@echo "global route: $(1), log in $$(@D)/logs/5_1_grt.log"
	$$($(1)_ENV) ROUTE_STEP=global $$(OPENROAD) flow/lobelia_dpi/route.tcl > $$(@D)/logs/5_1_grt.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/5_1_grt.log | tail -20; exit 1; }
	@grep '^timing:\|^cells:\|^hold:' $$(@D)/logs/5_1_grt.log

$$($(1)_DIR)/5_route.sig: $$($(1)_DIR)/5_1_grt.odb FORCE
	$$(call signature,$$($(1)_DIR)/5_1_grt.odb $$($(1)_BACKEND) flow/lobelia_dpi/route.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.sig
	@echo "detailed route: $(1), log in $$(@D)/logs/5_route.log"
	$$($(1)_ENV) ROUTE_STEP=detail $$(OPENROAD) flow/lobelia_dpi/route.tcl > $$(@D)/logs/5_route.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/5_route.log | tail -20; exit 1; }
	@grep '^timing:\|^clock: \(ss\|ff\) [0-9s]\|DRT-0199' $$(@D)/logs/5_route.log

# hold repair on the routed top, a round for each mode
# The round routes its changes in a session of its own that holds every
# other wire (flow/lib/eco_route.tcl).
ECO_ROUTE_FILES := flow/lib/hold_wires.tcl flow/lib/eco_route.tcl flow/lib/eco_check.tcl flow/lib/def_wires.py
# The trunk is trimmed first, by threshold flavour, which changes no wire.
$$($(1)_DIR)/5_2_hold_shift.sig: $$($(1)_DIR)/5_route.odb FORCE
	$$(call signature,$$($(1)_DIR)/5_route.odb $$($(1)_BACKEND) flow/lobelia_dpi/trunk_trim.tcl flow/lobelia_dpi/hold_eco.tcl \
	  flow/lobelia_dpi/hold_rounds.sh $$(ECO_ROUTE_FILES) constraints/lobelia_dpi.shift.sdc,$$(OPENROAD_VERSION))
$$($(1)_DIR)/5_2_hold_shift.odb: $$($(1)_DIR)/5_2_hold_shift.sig
	@echo "trunk trim: $(1), log in $$(@D)/logs/5_2_trunk_trim.log"
	$$($(1)_ENV) TRIM_IN=$$(@D)/5_route.odb TRIM_SPEF=$$(@D)/5_route.spef TRIM_OUT=$$(@D)/5_2_trunk_trim.odb \
	  $$(OPENROAD) flow/lobelia_dpi/trunk_trim.tcl > $$(@D)/logs/5_2_trunk_trim.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/5_2_trunk_trim.log | tail -20; exit 1; }
	@grep '^trim:' $$(@D)/logs/5_2_trunk_trim.log
	@echo "hold repair, shift: $(1), log in $$(@D)/logs/5_2_hold_shift.log"
	$$($(1)_ENV) ECO_MODE=shift OPENROAD="$$(OPENROAD)" PYTHON_EXE="$$(PYTHON_EXE)" flow/lobelia_dpi/hold_rounds.sh 5_2_hold_shift \
	  $$(@D)/5_2_trunk_trim.odb $$(@D)/5_route.spef $$(@D)/reports/5_route_drc.rpt > $$(@D)/logs/5_2_hold_shift.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/5_2_hold_shift.log | tail -20; exit 1; }
	@grep '^timing:\|^eco:\|DRT-0199' $$(@D)/logs/5_2_hold_shift.log

$$($(1)_DIR)/5_3_hold_func.sig: $$($(1)_DIR)/5_2_hold_shift.odb FORCE
	$$(call signature,$$($(1)_DIR)/5_2_hold_shift.odb $$($(1)_BACKEND) flow/lobelia_dpi/hold_eco.tcl \
	  flow/lobelia_dpi/hold_rounds.sh $$(ECO_ROUTE_FILES) $$(wildcard flow/$(1)/static_inputs.tcl),$$(OPENROAD_VERSION))
$$($(1)_DIR)/5_3_hold_func.odb: $$($(1)_DIR)/5_3_hold_func.sig
	@echo "hold repair, func: $(1), log in $$(@D)/logs/5_3_hold_func.log"
	$$($(1)_ENV) ECO_MODE=func OPENROAD="$$(OPENROAD)" PYTHON_EXE="$$(PYTHON_EXE)" flow/lobelia_dpi/hold_rounds.sh 5_3_hold_func \
	  $$(@D)/5_2_hold_shift.odb $$(@D)/5_2_hold_shift.spef $$(@D)/reports/5_2_hold_shift_drc.rpt \
	  > $$(@D)/logs/5_3_hold_func.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/5_3_hold_func.log | tail -20; exit 1; }
	@grep '^timing:\|^eco:\|DRT-0199' $$(@D)/logs/5_3_hold_func.log

$$($(1)_DIR)/6_final.sig: $$($(1)_DIR)/5_3_hold_func.odb FORCE
	$$(call signature,$$($(1)_DIR)/5_3_hold_func.odb $$($(1)_BACKEND) flow/lobelia_dpi/final.tcl \
	  $$(wildcard $$($(1)_SLICE_GDS)),$$(OPENROAD_VERSION))
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.sig
	@echo "final: $(1), log in $$(@D)/logs/6_final.log"
	$$($(1)_ENV) $$(OPENROAD) flow/lobelia_dpi/final.tcl > $$(@D)/logs/6_final.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/6_final.log | tail -20; exit 1; }
	@grep '^final:\|^timing:\|^clock: \(ss\|ff\) [0-9s]' $$(@D)/logs/6_final.log

# Without the slice's layout, its cell stays empty in the GDS, as a black
# box of the slice's outline.
$(1)_EMPTY := $$(if $$(wildcard $$($(1)_SLICE_GDS)),fake.*,fake.*|dpi_slice)
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/lib/gds.py
	@echo "gds: $(1), log in $$(@D)/logs/6_gds.log"
	$$(PYTHON_EXE) flow/lib/gds.py --def $$(@D)/6_final.def --views $$(@D)/6_final.views \
	  --top lobelia_dpi --allow-empty '$$($(1)_EMPTY)' --out $$@.tmp > $$(@D)/logs/6_gds.log 2>&1 \
	  || { tail -20 $$(@D)/logs/6_gds.log; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@tail -2 $$(@D)/logs/6_gds.log

.PHONY: cts-$(1) route-global-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1): $$($(1)_DIR)/4_cts.odb
route-global-$(1): $$($(1)_DIR)/5_1_grt.odb
route-$(1): $$($(1)_DIR)/5_route.odb
final-$(1): $$($(1)_DIR)/6_final.odb
gds-$(1): $$($(1)_DIR)/6_final.gds
endef

# base revision
# SLICE_ABSTRACT may name another folder that holds the slice's views.
SLICE_ABSTRACT ?= $(BUILD)/dpi_slice/abstract
lobelia_dpi_JSON := design.json
lobelia_dpi_SETUP := flow/lobelia_dpi/setup.tcl constraints/lobelia_dpi.func.sdc
lobelia_dpi_SLICE_ABSTRACT := $(SLICE_ABSTRACT)
lobelia_dpi_SLICE_GDS := $(BUILD)/dpi_slice/6_final.gds
$(eval $(call top_rules,lobelia_dpi))

# final revision, rebuilt in the same floorplan from the patched sources
lobelia_dpi_final_JSON := $(BUILD)/final/design.json
lobelia_dpi_final_SOURCES := $(BUILD)/final/design.json
lobelia_dpi_final_SETUP := flow/lobelia_dpi_final/setup.tcl flow/lobelia_dpi/setup.tcl constraints/lobelia_dpi.func.sdc \
  $(BUILD)/lobelia_dpi/3_1_place_global.odb
lobelia_dpi_final_SLICE_ABSTRACT := $(BUILD)/dpi_slice_final/abstract
lobelia_dpi_final_SLICE_GDS := $(BUILD)/dpi_slice_final/6_final.gds
$(eval $(call top_rules,lobelia_dpi_final))
