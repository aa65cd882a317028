# Hand-off views, included by the Makefile

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := dpi_slice lobelia_dpi
HANDOFF_SCRIPTS := $(FLOW_LIB) $(addprefix flow/lib/,top_open.tcl handoff.tcl handoff_sdc.tcl) constraints/speed_1g.sdc

# One OpenROAD session for a corner, for the revision, level and corner. The
# slow session also writes the LEF and the netlist.
define handoff_corner
@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
@echo "handoff: $(1) $(2) $(3), log in $(HANDOFF_DIR)/$(1)/logs/$(2)_$(3).log"
$($(1)_$(2)_ENV) CORNER=$(3) $(OPENROAD) flow/lib/handoff.tcl > $(HANDOFF_DIR)/$(1)/logs/$(2)_$(3).log 2>&1 \
  || { grep -v '^\[INFO\|^ ' $(HANDOFF_DIR)/$(1)/logs/$(2)_$(3).log | tail -20; exit 1; }
endef

# List every view with its size and the database that it comes from, for
# the revision, level, database folder and, for the top, slice abstract.
define handoff_manifest
@database=$$(realpath $(3)) && $(if $(4),slice=$$(realpath $(4)) &&) cd $(@D) && { \
  echo "$(2) hand-off views, $(1) revision"; \
  echo "written from $$database"; \
  if [ -n "$$slice" ]; then \
    echo "The netlist holds dpi_slice as a black box. Its views are in ../dpi_slice."; \
    echo "The timing views read dpi_slice from $$slice."; \
  fi; \
  echo; \
  printf '%-24s %12s  %s\n' file bytes source; \
  for file in $($(1)_$(2)_VIEWS); do \
    case $$file in \
      *.gds) source=$$database/6_final.gds ;; \
      *.sdc) source="$$database/6_final.odb with constraints/$$file" ;; \
      *) source=$$database/6_final.odb ;; \
    esac; \
    printf '%-24s %12d  %s\n' $$file $$(stat -c %s $$file) "$$source" || exit 1; \
  done; } > MANIFEST.txt.tmp
@mv $(@D)/MANIFEST.txt.tmp $@
@echo "handoff: $(1) $(2) complete in $(@D)"
endef

# Views of one level in one revision, for the revision, the design, the
# flow level that built it and, for the top, the slice abstract that it was
# built on. The databases are taken as they stand in the flow level's
# folder: no rule here starts a flow stage, and a missing database fails.
define handoff_rules
$(1)_$(2)_DIR := $$(HANDOFF_DIR)/$(1)/$(2)
$(1)_$(2)_INPUTS := $$(BUILD)/$(3)/6_final.odb $$(BUILD)/$(3)/6_final.gds \
  $$(if $(4),$$(addprefix $(4)/dpi_slice_,SS.lib TT.lib FF.lib))
$(1)_$(2)_ENV = QT_QPA_PLATFORM=offscreen LEVEL=$(3) BUILD_DIR=$$($(1)_$(2)_DIR) OUT_DIR=$$($(1)_$(2)_DIR) \
  DATABASE=$$(BUILD)/$(3)/6_final.odb THREADS=$$(THREADS) $$(if $(4),SLICE_ABSTRACT=$(4))
$(1)_$(2)_VIEWS := $(2).gds $(2).lef $(2).v $(2)_SS.lib $(2)_TT.lib $(2)_FF.lib \
  $(2)_SS.spef $(2)_TT.spef $(2)_FF.spef $(2).func.sdc $(2).shift.sdc

$$(HANDOFF_DIR)/$(1)/$(2).sig: FORCE
	@for file in $$($(1)_$(2)_INPUTS); do \
	  test -f $$$$file || { echo "handoff: no $$$$file for $(2) of the $(1) revision"; exit 1; }; \
	done
	$$(call signature,$$($(1)_$(2)_INPUTS) $$(HANDOFF_SCRIPTS) $$(sort flow/$(2)/setup.tcl flow/$(3)/setup.tcl) \
	  constraints/$(2).func.sdc constraints/$(2).shift.sdc,$$(OPENROAD_VERSION))

$$($(1)_$(2)_DIR)/$(2).gds: $$(HANDOFF_DIR)/$(1)/$(2).sig
	@mkdir -p $$(@D)
	cp $$(BUILD)/$(3)/6_final.gds $$@.tmp
	@mv $$@.tmp $$@

$$(addprefix $$($(1)_$(2)_DIR)/$(2),_SS.lib _SS.spef .lef .v) &: $$(HANDOFF_DIR)/$(1)/$(2).sig
	$$(call handoff_corner,$(1),$(2),ss)
$$(addprefix $$($(1)_$(2)_DIR)/$(2),_TT.lib _TT.spef) &: $$(HANDOFF_DIR)/$(1)/$(2).sig
	$$(call handoff_corner,$(1),$(2),tt)
$$(addprefix $$($(1)_$(2)_DIR)/$(2),_FF.lib _FF.spef) &: $$(HANDOFF_DIR)/$(1)/$(2).sig
	$$(call handoff_corner,$(1),$(2),ff)

# Each mode is written as sign-off reads it, with the scan enable held low
# in func.
$$($(1)_$(2)_DIR)/$(2).%.sdc: $$(addprefix $$($(1)_$(2)_DIR)/$(2)_,SS.spef TT.spef FF.spef)
	@echo "handoff: $(1) $(2) $$*, log in $$(HANDOFF_DIR)/$(1)/logs/$(2)_$$*.log"
	$$($(1)_$(2)_ENV) MODE=$$* SIGNOFF_MODE=$$* $$(OPENROAD) flow/lib/handoff_sdc.tcl \
	  > $$(HANDOFF_DIR)/$(1)/logs/$(2)_$$*.log 2>&1 \
	  || { grep -v '^\[INFO\|^ ' $$(HANDOFF_DIR)/$(1)/logs/$(2)_$$*.log | tail -20; exit 1; }

$$($(1)_$(2)_DIR)/MANIFEST.txt: $$(addprefix $$($(1)_$(2)_DIR)/,$$($(1)_$(2)_VIEWS))
	$$(call handoff_manifest,$(1),$(2),$$(BUILD)/$(3),$(4))
endef

# The final revision is built by the flow levels dpi_slice_final and
# lobelia_dpi_final, beside the base revision's.
$(eval $(call handoff_rules,base,dpi_slice,dpi_slice,))
$(eval $(call handoff_rules,base,lobelia_dpi,lobelia_dpi,$(SLICE_ABSTRACT)))
$(eval $(call handoff_rules,final,dpi_slice,dpi_slice_final,))
$(eval $(call handoff_rules,final,lobelia_dpi,lobelia_dpi_final,$(BUILD)/dpi_slice_final/abstract))
# and the 1.0 GHz speed grade by dpi_slice_1g and lobelia_dpi_1g
$(eval $(call handoff_rules,1g,dpi_slice,dpi_slice_1g,))
$(eval $(call handoff_rules,1g,lobelia_dpi,lobelia_dpi_1g,$(BUILD)/dpi_slice_1g/abstract))

# The final revision is built once one of its databases exists, and from
# then on both must be complete.
handoff_final_found := $(wildcard $(BUILD)/dpi_slice_final/6_final.odb $(BUILD)/lobelia_dpi_final/6_final.odb)
handoff_1g_found := $(wildcard $(BUILD)/dpi_slice_1g/6_final.odb $(BUILD)/lobelia_dpi_1g/6_final.odb)

.PHONY: handoff handoff-base handoff-final handoff-1g
handoff-base: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/base/$(level)/MANIFEST.txt)
handoff-final: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/final/$(level)/MANIFEST.txt)
handoff-1g: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/1g/$(level)/MANIFEST.txt)
handoff: handoff-base $(if $(handoff_final_found),handoff-final) $(if $(handoff_1g_found),handoff-1g)
	@$(if $(handoff_final_found),true,echo "handoff: no final revision database in $(BUILD), no final views were built")
	@$(if $(handoff_1g_found),true,echo "handoff: no speed grade database in $(BUILD), no 1g views were built")
