# lobelia-dpi build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
BUILD ?= build
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF := signoff

YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
PYTHON_EXE ?= python3
ABSTRACT_SOURCE ?= 6_final

FLOW_LIB := $(addprefix flow/lib/,kit.tcl open.tcl checks.tcl report.tcl scan.tcl pins.tcl pdn.tcl) \
  scripts/layout_image.py /opt/signoff/sdc.tcl

# helpers of the clock tree and routing stages only
CLOCK_LIB := $(addprefix flow/lib/,clock.tcl hold.tcl)
ROUTE_LIB := $(CLOCK_LIB) flow/lib/route.tcl

.PHONY: help
help:
	@echo "make synth-LEVEL floorplan-LEVEL place-global-LEVEL place-LEVEL cts-LEVEL"
	@echo "     route-global-LEVEL route-LEVEL final-LEVEL gds-LEVEL"
	@echo "                               one stage, after those before it whose inputs changed"
	@echo "make check-floorplan-LEVEL     floorplan and scan targets on the placed database"
	@echo "make ci-LEVEL                  flow through global placement with its checks"
	@echo "make early-LEVEL               signoff --early on the placed database"
	@echo "make abstract-LEVEL            LEF and Liberty views of a hardened level"
	@echo "     ABSTRACT_SOURCE=3_place   the same from the placed database"
	@echo "make signoff                   every level to GDS, signoff run on each, and the own checks"
	@echo "     REVISIONS='final 1g'      the revisions built beside the base (default both)"
	@echo "make signoff-1g                the same for the base and the 1.0 GHz speed grade only"
	@echo "     RELEASE=1                 signoff run --release, under which an open item fails"
	@echo "     RECORD=1                  signoff run --record, which writes runs/signoff.csv"
	@echo "make ci                        the checks that CI runs"
	@echo "levels: dpi_slice lobelia_dpi dpi_slice_final lobelia_dpi_final dpi_slice_1g lobelia_dpi_1g"

# whole builds
.PHONY: signoff ci
signoff:
	THREADS=$(THREADS) RELEASE=$(RELEASE) RECORD=$(RECORD) REVISIONS="$(REVISIONS)" bash scripts/signoff_all.sh

# the base revision and the 1.0 GHz speed grade only
.PHONY: signoff-1g
signoff-1g:
	THREADS=$(THREADS) RELEASE=$(RELEASE) RECORD=$(RECORD) REVISIONS=1g bash scripts/signoff_all.sh

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# A stage reruns when the content of one of its inputs changes, never for a
# new date alone. Its signature file is rewritten only when the hash of its
# inputs differs, and make sees no newer prerequisite otherwise.
define signature
@set -o pipefail; mkdir -p $(@D)/logs; \
new=$$( { echo "$(2)"; sha256sum $(1); } | sha256sum | cut -d' ' -f1 ) || exit 1; \
if [ "$$(cat $@ 2>/dev/null)" != "$$new" ]; then echo $$new > $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Routing, final database and GDS of a level, for a level name. The rules
# use the level's NAME_DIR, NAME_ENV and NAME_SETUP, and its scripts
# flow/NAME/route.tcl and flow/NAME/final.tcl.
define route_rules
$$($(1)_DIR)/5_1_grt.sig: $$($(1)_DIR)/4_cts.odb FORCE
	$$(call signature,$$($(1)_DIR)/4_cts.odb $$(FLOW_LIB) $$(ROUTE_LIB) $$($(1)_SETUP) flow/$(1)/route.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/5_1_grt.sig
	@echo "global route: $(1), log in $$(@D)/logs/5_1_grt.log"
	$$($(1)_ENV) ROUTE_STEP=global $$(OPENROAD) flow/$(1)/route.tcl > $$(@D)/logs/5_1_grt.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/5_1_grt.log | tail -20; exit 1; }
	@grep '^timing:\|^cells:\|^hold: .*elsewhere' $$(@D)/logs/5_1_grt.log

$$($(1)_DIR)/5_route.sig: $$($(1)_DIR)/5_1_grt.odb FORCE
	$$(call signature,$$($(1)_DIR)/5_1_grt.odb $$(FLOW_LIB) $$(ROUTE_LIB) $$($(1)_SETUP) flow/$(1)/route.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.sig
	@echo "detailed route: $(1), log in $$(@D)/logs/5_route.log"
	$$($(1)_ENV) ROUTE_STEP=detail $$(OPENROAD) flow/$(1)/route.tcl > $$(@D)/logs/5_route.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/5_route.log | tail -20; exit 1; }
	@grep '^timing:\|^clock: .* skew\|DRT-0199' $$(@D)/logs/5_route.log

$$($(1)_DIR)/6_final.sig: $$($(1)_DIR)/5_route.odb FORCE
	$$(call signature,$$($(1)_DIR)/5_route.odb $$(FLOW_LIB) $$(ROUTE_LIB) $$($(1)_SETUP) flow/$(1)/final.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.sig
	@echo "final: $(1), log in $$(@D)/logs/6_final.log"
	$$($(1)_ENV) $$(OPENROAD) flow/$(1)/final.tcl > $$(@D)/logs/6_final.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/6_final.log | tail -20; exit 1; }
	@grep '^final:\|^timing:\|^clock: .* skew' $$(@D)/logs/6_final.log

# The cells' GDS is merged into the DEF's wiring by KLayout. Macros
# without a layout in the kit stay empty cells.
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/lib/gds.py
	@echo "gds: $(1), log in $$(@D)/logs/6_gds.log"
	$$(PYTHON_EXE) flow/lib/gds.py --def $$($(1)_DIR)/6_final.def --views $$($(1)_DIR)/6_final.views \
	  --top $$($(1)_DESIGN) --allow-empty 'fake.*' --out $$@.tmp > $$(@D)/logs/6_gds.log 2>&1 \
	  || { tail -20 $$(@D)/logs/6_gds.log; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@tail -2 $$(@D)/logs/6_gds.log

.PHONY: route-global-$(1) route-$(1) final-$(1) gds-$(1)
route-global-$(1): $$($(1)_DIR)/5_1_grt.odb
route-$(1): $$($(1)_DIR)/5_route.odb
final-$(1): $$($(1)_DIR)/6_final.odb
gds-$(1): $$($(1)_DIR)/6_final.gds
endef

# Stage rules of one hardened level, for a level name.
define level_rules
$(1)_DIR := $$(BUILD)/$(1)
$(1)_DESIGN ?= $(1)
$(1)_JSON ?= designs/$(1).json
$(1)_RTL = $$(shell test -f $$($(1)_JSON) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(1)_JSON))
$(1)_SETUP ?= flow/$(1)/setup.tcl constraints/$(1).func.sdc
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) THREADS=$$(THREADS)

$$($(1)_DIR)/1_synth.sig: $$($(1)_SOURCES) FORCE
	$$(call signature,flow/lib/synth.tcl flow/lib/kit.tcl $$(filter %.tcl,$$($(1)_SETUP)) $$($(1)_JSON) $$($(1)_RTL),$$(YOSYS_VERSION))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.sig
	@mkdir -p $$(@D)/logs
	@echo "synth: $(1), log in $$(@D)/logs/1_synth.log"
	LEVEL=$(1) OUT_DIR=$$(@D) DESIGN_JSON=$$($(1)_JSON) $$(YOSYS) -c flow/lib/synth.tcl > $$(@D)/logs/1_synth.log 2>&1 \
	  || { tail -20 $$(@D)/logs/1_synth.log; exit 1; }
	@tail -1 $$(@D)/logs/1_synth.log

$$($(1)_DIR)/2_floorplan.sig: $$($(1)_DIR)/1_synth.v FORCE
	$$(call signature,$$($(1)_DIR)/1_synth.v $$(FLOW_LIB) $$($(1)_SETUP) flow/$(1)/floorplan.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.sig
	@echo "floorplan: $(1), log in $$(@D)/logs/2_floorplan.log"
	$$($(1)_ENV) $$(OPENROAD) flow/$(1)/floorplan.tcl > $$(@D)/logs/2_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/2_floorplan.log | tail -20; exit 1; }

$$($(1)_DIR)/3_1_place_global.sig: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call signature,$$($(1)_DIR)/2_floorplan.odb $$(FLOW_LIB) $$($(1)_SETUP) flow/$(1)/place.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/3_1_place_global.odb: $$($(1)_DIR)/3_1_place_global.sig
	@echo "global placement: $(1), log in $$(@D)/logs/3_1_place_global.log"
	$$($(1)_ENV) PLACE_STEP=global $$(OPENROAD) flow/$(1)/place.tcl > $$(@D)/logs/3_1_place_global.log 2>&1 \
	  || { grep -v '^\[INFO\|^ \|^\[NesterovSolve' $$(@D)/logs/3_1_place_global.log | tail -20; exit 1; }

$$($(1)_DIR)/3_place.sig: $$($(1)_DIR)/3_1_place_global.odb FORCE
	$$(call signature,$$($(1)_DIR)/3_1_place_global.odb $$(FLOW_LIB) $$($(1)_SETUP) flow/$(1)/place.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.sig
	@echo "placement: $(1), log in $$(@D)/logs/3_place.log"
	$$($(1)_ENV) PLACE_STEP=detail $$(OPENROAD) flow/$(1)/place.tcl > $$(@D)/logs/3_place.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/3_place.log | tail -20; exit 1; }
	@grep '^cells:\|^timing:' $$(@D)/logs/3_place.log

$$($(1)_DIR)/4_cts.sig: $$($(1)_DIR)/3_place.odb FORCE
	$$(call signature,$$($(1)_DIR)/3_place.odb $$(FLOW_LIB) $$(CLOCK_LIB) $$($(1)_SETUP) flow/$(1)/clock.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.sig
	@echo "clock tree: $(1), log in $$(@D)/logs/4_cts.log"
	$$($(1)_ENV) $$(OPENROAD) flow/$(1)/clock.tcl > $$(@D)/logs/4_cts.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(@D)/logs/4_cts.log | tail -20; exit 1; }
	@grep '^cells:\|^timing:\|^clock: .* skew\|^hold: .*cells\|^worst slack\|^tns' $$(@D)/logs/4_cts.log

.PHONY: synth-$(1) floorplan-$(1) place-global-$(1) place-$(1) cts-$(1)
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
place-global-$(1): $$($(1)_DIR)/3_1_place_global.odb
place-$(1): $$($(1)_DIR)/3_place.odb
cts-$(1): $$($(1)_DIR)/4_cts.odb

$$(eval $$(call route_rules,$(1)))

# floorplan and scan targets, on the placed database or after global placement
.PHONY: check-floorplan-$(1) check-floorplan-global-$(1) check-floorplan-fails-$(1)
check-floorplan-$(1): $$($(1)_DIR)/3_place.odb
	$$($(1)_ENV) DATABASE=$$< $$(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-global-$(1): $$($(1)_DIR)/3_1_place_global.odb
	$$($(1)_ENV) DATABASE=$$< UNLEGALIZED=1 $$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one macro turned over.
check-floorplan-fails-$(1): $$($(1)_DIR)/3_1_place_global.odb
	@echo "check_floorplan: expecting a failure on a flipped macro"
	@if $$($(1)_ENV) DATABASE=$$< UNLEGALIZED=1 FLIP_MACRO=1 $$(OPENROAD) scripts/check_floorplan.tcl > $$($(1)_DIR)/logs/check_floorplan_fails.log 2>&1; then \
	  echo "check_floorplan: passed a flipped macro"; exit 1; \
	elif grep 'check_floorplan: FAIL macros' $$($(1)_DIR)/logs/check_floorplan_fails.log; then \
	  echo "check_floorplan: failed as expected"; \
	else \
	  tail -5 $$($(1)_DIR)/logs/check_floorplan_fails.log; echo "check_floorplan: failed for another reason"; exit 1; \
	fi

# LEF and one Liberty view a corner, each corner in a session of its own,
# from the routed database or the stage that ABSTRACT_SOURCE names
$$($(1)_DIR)/abstract.sig: $$($(1)_DIR)/$$(ABSTRACT_SOURCE).odb FORCE
	$$(call signature,$$($(1)_DIR)/$$(ABSTRACT_SOURCE).odb $$(FLOW_LIB) $$($(1)_SETUP) flow/lib/abstract.tcl,$$(OPENROAD_VERSION))
$$($(1)_DIR)/abstract/$$($(1)_DESIGN).lef: $$($(1)_DIR)/abstract.sig
	@mkdir -p $$(@D)
	@for corner in ss tt ff; do \
	  echo "abstract: $(1) $$$$corner, log in $$($(1)_DIR)/logs/abstract_$$$$corner.log"; \
	  $$($(1)_ENV) CORNER=$$$$corner DATABASE=$$($(1)_DIR)/$$(ABSTRACT_SOURCE).odb $$(OPENROAD) flow/lib/abstract.tcl > $$($(1)_DIR)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_DIR)/logs/abstract_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
.PHONY: abstract-$(1)
abstract-$(1): $$($(1)_DIR)/abstract/$$($(1)_DESIGN).lef

# ECO round on a stage's database with a patch script of netlist edits
ECO_BASE ?= 3_place.odb
.PHONY: eco-$(1)
eco-$(1):
	@test -n "$$(ECO_PATCH)" || { echo "eco: name the patch, ECO_PATCH=FILE"; exit 1; }
	@mkdir -p $$($(1)_DIR)/eco
	$$($(1)_ENV) ECO_BASE=$$($(1)_DIR)/$$(ECO_BASE) ECO_PATCH=$$(ECO_PATCH) $$(OPENROAD) flow/$(1)/eco.tcl \
	  > $$($(1)_DIR)/logs/eco.log 2>&1 || { grep -v '^\[INFO\|^ ' $$($(1)_DIR)/logs/eco.log | tail -20; exit 1; }
	@grep '^eco:\|^cells:\|^timing:\|^stage:' $$($(1)_DIR)/logs/eco.log

.PHONY: ci-$(1) early-$(1) clean-$(1)
ci-$(1): place-global-$(1) check-floorplan-global-$(1) check-floorplan-fails-$(1)

early-$(1): $$($(1)_DIR)/3_place.odb
	$$(SIGNOFF) run signoff/$(1).toml --early $$< --out $$(BUILD)/signoff_early_$(1)

clean-$(1):
	rm -rf $$($(1)_DIR)
endef

$(eval $(call level_rules,dpi_slice))

# The final revision's slice is built from the patched sources, in the
# base's outline, pins and power grid, which its floorplan reads from the
# base's routed slice.
dpi_slice_final_DESIGN := dpi_slice
dpi_slice_final_SOURCES := $(BUILD)/final/design.json
dpi_slice_final_JSON := $(BUILD)/final/designs/dpi_slice.json
dpi_slice_final_SETUP := flow/dpi_slice_final/setup.tcl flow/dpi_slice/setup.tcl constraints/dpi_slice.func.sdc \
  $(addprefix flow/dpi_slice/,place.tcl clock.tcl route.tcl final.tcl) $(BUILD)/dpi_slice/6_final.odb \
  $(BUILD)/dpi_slice/reports/6_loop.rpt
$(eval $(call level_rules,dpi_slice_final))

-include flow/lobelia_dpi/rules.mk
include flow/checks.mk
include flow/flat.mk
include flow/handoff.mk
include flow/final.mk
include flow/speed_1g.mk
