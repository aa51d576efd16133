# Hand-off views of every level, one folder per revision and level

REVISIONS ?= 870 900
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR)/logs

# Revisions
# The 900 MHz revision is built with CORE_PERIOD=1111 into 900/LEVEL
# below the base's folders.
PERIOD_870 := 1149
PERIOD_900 := 1111
FOLDER_870 :=
FOLDER_900 := 900/

# Process corners and the flow's file names for them
# The kit's extraction rules hold one process corner, so TT takes the SPEF
# that the flow writes for WC, and all three are one extraction.
HANDOFF_CORNERS := SS TT FF
LIB_CORNER_SS := WC
LIB_CORNER_TT := TT
LIB_CORNER_FF := BC
SPEF_CORNER_SS := WC
SPEF_CORNER_TT := WC
SPEF_CORNER_FF := BC

# Modes: every constraints/LEVEL.MODE.sdc except the views' variant, which
# is the functional mode without input drivers
handoff_modes = $(filter-out views,$(patsubst constraints/$(1).%.sdc,%,$(wildcard constraints/$(1).*.sdc)))

handoff_source = $(BUILD_DIR)/$(FOLDER_$(1))$(2)
handoff_folder = $(HANDOFF_DIR)/$(1)/$(2)
handoff_env = env LEVEL=$(2) BUILD=$(call handoff_source,$(1),$(2)) REVISION=$(1) CORE_PERIOD=$(PERIOD_$(1)) \
  THREADS=$(THREADS) $(foreach partition,$(PARTITIONS),VIEWS_$(partition)=$(call handoff_source,$(1),$(partition)))
handoff_files = $(addprefix $(call handoff_folder,$(1),$(2))/$(2),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(call handoff_modes,$(2)),.$(mode).sdc))
HANDOFF_SCRIPTS := flow/common.tcl flow/handoff_common.tcl
HANDOFF_PARTITION_VIEWS = $(foreach partition,$(PARTITIONS),$(call handoff_source,$(1),$(partition))/$(partition).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_source,$(1),$(partition))/$(partition)_$(LIB_CORNER_$(corner)).lib))

# A session's log is kept, and its tail shown when it fails
define handoff_run
	@mkdir -p $(dir $(2)) $(@D)
	@echo "handoff: $@"
	@if ! $(1) > $(2) 2>&1; then tail -n 20 $(2) >&2; echo "handoff: failed, see $(2)" >&2; exit 1; fi
endef

define handoff_copy_rule
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
endef

# Files taken as the flow wrote them
define handoff_level_rules
$(call handoff_folder,$(1),$(2))/$(2).gds: $(call handoff_source,$(1),$(2))/6_final.gds
$(call handoff_folder,$(1),$(2))/$(2).v: $(call handoff_source,$(1),$(2))/6_final.v
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_folder,$(1),$(2))/$(2)_$(corner).spef: $(call handoff_source,$(1),$(2))/6_final_$(SPEF_CORNER_$(corner)).spef)

# Standalone SDC per mode, kept only when it times as the project's SDC
$(foreach mode,$(call handoff_modes,$(2)),
$(call handoff_folder,$(1),$(2))/$(2).$(mode).sdc: $(call handoff_source,$(1),$(2))/6_final.v \
  $(call handoff_source,$(1),$(2))/6_final_WC.spef $(call handoff_source,$(1),$(2))/6_final_BC.spef \
  $(SDC_$(2)) $(HANDOFF_SCRIPTS) flow/handoff_sdc.tcl flow/handoff_timing.tcl flow/handoff_check.sh \
  $(if $(filter cmc_top,$(2)),$(call HANDOFF_PARTITION_VIEWS,$(1)))
	$$(call handoff_run,$(call handoff_env,$(1),$(2)) MODE=$(mode) OUT=$$@.new $(OPENROAD) flow/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)/$(2)/$(mode)_sdc.log)
	$(call handoff_env,$(1),$(2)) flow/handoff_check.sh $(mode) $$@.new $(HANDOFF_LOGS)/$(1)/$(2)/$(mode)_check
	mv $$@.new $$@
)
endef

# A partition's views, which must come from its final database of this
# revision: the abstract stage's input list (beside its WC model) names that
# database's hash and the revision's period, and that stage checked the LEF
# against the final database.
define handoff_partition_rules
$(call handoff_folder,$(1),$(2))/$(2).lef: $(call handoff_source,$(1),$(2))/$(2).lef $(call handoff_source,$(1),$(2))/6_final.odb
	@mkdir -p $$(@D)
	@hash=$$$$(sha256sum < $(call handoff_source,$(1),$(2))/6_final.odb | cut -d' ' -f1); \
	inputs=$(call handoff_source,$(1),$(2))/$(2)_WC.lib.inputs; \
	if ! grep -qE "/6_final\.odb $$$$hash$$$$" $$$$inputs || ! grep -qx CORE_PERIOD=$(PERIOD_$(1)) $$$$inputs; then \
	  echo "handoff: the views of $(2) for revision $(1) were not written from its final database at $(PERIOD_$(1)) ps (see $$$$inputs)" >&2; \
	  exit 1; \
	fi
	cp $$< $$@.part
	mv $$@.part $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_folder,$(1),$(2))/$(2)_$(corner).lib: $(call handoff_source,$(1),$(2))/$(2)_$(LIB_CORNER_$(corner)).lib $(call handoff_folder,$(1),$(2))/$(2).lef)
endef

# The top's views, which no flow stage needs, are written here: the abstract,
# and the model of each corner in a session of its own from the partitions'
# models of that revision and corner.
define handoff_top_rules
$(call handoff_folder,$(1),cmc_top)/cmc_top.lef: $(call handoff_source,$(1),cmc_top)/6_final.odb $(HANDOFF_SCRIPTS) flow/handoff_views.tcl
	$$(call handoff_run,$(call handoff_env,$(1),cmc_top) VIEW=lef OUT=$$@.new $(OPENROAD) flow/handoff_views.tcl,$(HANDOFF_LOGS)/$(1)/cmc_top/lef.log)
	mv $$@.new $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_folder,$(1),cmc_top)/cmc_top_$(corner).lib: $(call handoff_source,$(1),cmc_top)/6_final.odb \
  $(call handoff_source,$(1),cmc_top)/6_final_$(SPEF_CORNER_$(corner)).spef $(SDC_cmc_top) $(HANDOFF_SCRIPTS) flow/handoff_views.tcl \
  $(foreach partition,$(PARTITIONS),$(call handoff_source,$(1),$(partition))/$(partition)_$(LIB_CORNER_$(corner)).lib)
	$$(call handoff_run,$(call handoff_env,$(1),cmc_top) VIEW=$(corner) OUT=$$@.new $(OPENROAD) flow/handoff_views.tcl,$(HANDOFF_LOGS)/$(1)/cmc_top/$(corner)_lib.log)
	mv $$@.new $$@
)
endef

# What a revision's folder holds
define handoff_readme_rule
$(HANDOFF_DIR)/$(1)/README: make/handoff.mk
	@mkdir -p $$(@D)
	@{ \
	  echo "orpiment-cmc hand-off, revision $(1): core_clk period $(PERIOD_$(1)) ps"; \
	  echo; \
	  echo "Written by make handoff (make/handoff.mk) from the final databases in $(foreach level,$(LEVELS),$(call handoff_source,$(1),$(level)))."; \
	  echo "Each level's folder holds its GDS (LEVEL.gds), abstract (LEVEL.lef), netlist without"; \
	  echo "physical-only cells (LEVEL.v), Liberty models and SPEF at SS (0.63 V, 100 C), TT and"; \
	  echo "FF (0.77 V, 25 C), and one SDC per mode (LEVEL.MODE.sdc)."; \
	  echo; \
	  echo "The kit's extraction rules hold one process corner, so the SS, TT and FF SPEFs are one extraction."; \
	  echo; \
	  echo "The partitions' LEF and Liberty were written by flow/abstract.tcl beside their databases, the"; \
	  echo "top's by flow/handoff_views.tcl, one corner a session, from the partitions' models of this"; \
	  echo "revision and the top's SPEF. Each SDC was written by flow/handoff_sdc.tcl from the project's"; \
	  echo "SDC of its mode and reads no other script. Every timing exception in it carries the reason"; \
	  echo "written above its command in the project's SDC. flow/handoff_check.sh found a reason above"; \
	  echo "each exception and held the SDC to the project's SDC on the final netlist: the same clocks,"; \
	  echo "constrained endpoints and worst slack at each corner."; \
	  echo "Times are in ps and loads in fF, the units of the kit's Liberty."; \
	  echo; \
	  echo "Modes: $(foreach level,$(LEVELS),$(level) $(call handoff_modes,$(level)),)" | sed 's/,$$$$//'; \
	} > $$@.part
	mv $$@.part $$@
endef

$(foreach revision,$(REVISIONS), \
  $(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(revision),$(level)))) \
  $(foreach partition,$(PARTITIONS),$(eval $(call handoff_partition_rules,$(revision),$(partition)))) \
  $(eval $(call handoff_top_rules,$(revision))) \
  $(eval $(call handoff_readme_rule,$(revision))))

# Copies
HANDOFF_COPIES := $(foreach revision,$(REVISIONS),$(foreach level,$(LEVELS),$(filter %.gds %.v %.spef,$(call handoff_files,$(revision),$(level))))) \
  $(foreach revision,$(REVISIONS),$(foreach partition,$(PARTITIONS),$(filter %.lib,$(call handoff_files,$(revision),$(partition)))))
$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

define handoff_revision_rule
handoff-$(1): $(foreach level,$(LEVELS),$(call handoff_files,$(1),$(level))) $(HANDOFF_DIR)/$(1)/README
	@echo "handoff: revision $(1) in $(HANDOFF_DIR)/$(1)"
endef
$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision_rule,$(revision))))

handoff: $(addprefix handoff-,$(REVISIONS))
.PHONY: handoff $(addprefix handoff-,$(REVISIONS))

# The SDC comparison must reject a hand-off SDC without a clock, with a
# source line or with an exception without its reason; the bank's functional
# SDC of the first revision is the input.
HANDOFF_FAULT_REVISION := $(firstword $(REVISIONS))
HANDOFF_FAULT_SDC := $(call handoff_folder,$(HANDOFF_FAULT_REVISION),cmc_bank)/cmc_bank.func.sdc
check-fault-handoff: $(HANDOFF_FAULT_SDC)
	@failed=0; \
	for fault in handoff_missing_clock handoff_sourced_script handoff_missing_reason; do \
	  $(call handoff_env,$(HANDOFF_FAULT_REVISION),cmc_bank) MODE=func CLOCK=core_clk HANDOFF_SDC=$< \
	    CHECK_OUT=$(HANDOFF_LOGS)/fault/$$fault bash tests/cases/$$fault.sh || failed=1; \
	done; \
	exit $$failed
.PHONY: check-fault-handoff
