# 900 MHz revision: timing ECO rounds on the base's routed databases, then
# fill, GDS and views as for the base, in $(ECO_DIR)/LEVEL
ECO_DIR := $(BUILD_DIR)/900
ECO_PERIOD := 1111
ECO_ROUNDS := 1 2 3
# Round 3 sizes on the routed database with the level's own timing, for the
# tracker, whose own worst paths round 2 left at -4.7 ps (runs/ninth_pass.rst)
ECO_ROUNDS_cmc_bank := 1 2
# The top's revision is round 1 alone, swaps that keep every wire. Round 2
# found no setup to mend there (+6.8 ps before it in the thirteenth pass),
# and its repair_design, which acts at 10% under the slew limit, put a BUFx2
# ahead of two repeaters whose wires the touch-up had given 16-drive drivers
# and M6/M7 guides; the round routed the new nets on the lower layers, and
# signoff-5 of cmc_top_900 failed slew on those repeaters' inputs (0.526 and
# 0.483 ns against 0.32; runs/thirteenth_pass.rst).
ECO_ROUNDS_cmc_top := 1
eco_last = $(lastword $(or $(ECO_ROUNDS_$(1)),$(ECO_ROUNDS)))
eco_env = env LEVEL=$(1) BUILD=$(ECO_DIR)/$(1) BASE=$(BUILD_DIR)/$(1) THREADS=$(THREADS) CORE_PERIOD=$(ECO_PERIOD)
eco_views = $(ECO_DIR)/$(1)/$(1).lef $(ECO_DIR)/$(1)/$(1)_WC.lib $(ECO_DIR)/$(1)/$(1)_BC.lib
ECO_VIEWS_cmc_top := $(foreach partition,$(PARTITIONS),$(call eco_views,$(partition)))
ECO_ABSTRACTS_cmc_top := $(addprefix abstract-900-,$(PARTITIONS))
ECO_SCRIPTS := flow/common.tcl flow/corners.tcl flow/routed_edit.tcl flow/routed_incremental.tcl flow/extract.tcl eco/common.tcl
# How a round routes its changes: the changed nets alone (incremental) or
# every net (full). Routing every net again lost what the round had won: the
# bank's round 2 read +6.2 ps before and +0.9 ps after, the tracker's +2.8
# and -24.3 ps (runs/sixth_routed_pass.rst). At the top's touch-up, routing
# only the changed nets kept the estimate (+0.2 ps before, +7.6 ps after).
# On the tracker it lost 44 ps to one clone buffer of repair_timing, whose
# cloning is now off (eco/round2.tcl; runs/seventh_pass.rst). A round of
# swaps alone routes nothing (eco/round1.tcl).
ECO_ROUTE_cmc_bank := incremental
ECO_ROUTE_cmc_tracker := incremental
ECO_ROUTE_cmc_top := incremental
ECO_SCRIPTS_1 := eco/sizing.tcl
ECO_SCRIPTS_2 := eco/sizing.tcl
ECO_SCRIPTS_3 := eco/sizing.tcl

# Round N reads the base's repaired database (round 1) or round N-1's
# (the stage that the base's finish starts from: the top's touch-up)
eco_base_db = $(BUILD_DIR)/$(1)/$(DATABASE_$(call from_stage,finish,$(1)))
eco_source = $(if $(filter 1,$(2)),$(call eco_base_db,$(1)),$(ECO_DIR)/$(1)/7_eco_$(word $(2),0 $(ECO_ROUNDS)).odb)
eco_after = $(if $(filter 1,$(2)),$(call from_stage,finish,$(1))-$(1),eco-round$(word $(2),0 $(ECO_ROUNDS))-$(1))
eco_earlier = $(if $(filter 1,$(2)),,$(ECO_DIR)/$(1)/touched_$(word $(2),0 $(ECO_ROUNDS)).txt $(ECO_DIR)/$(1)/base_cells.txt)

define eco_round_rule
eco-round$(2)-$(1): $(call eco_after,$(1),$(2)) $(ECO_ABSTRACTS_$(1))
	@mkdir -p $(ECO_DIR)/$(1)/logs
	@$(STAGE) $(ECO_DIR)/$(1)/logs/7_eco_$(2).log $(ECO_DIR)/$(1)/7_eco_$(2).odb $(ECO_DIR)/$(1)/7_eco_$(2).def \
	  $(ECO_DIR)/$(1)/touched_$(2).txt -- \
	  $(call eco_source,$(1),$(2)) $(call eco_earlier,$(1),$(2)) $(ECO_SCRIPTS) $(ECO_SCRIPTS_$(2)) eco/round$(2).tcl $(SDC_$(1)) \
	  $(ECO_VIEWS_$(1)) CORE_PERIOD=$(ECO_PERIOD) ECO_ROUTE=$(ECO_ROUTE_$(1)) -- \
	  $(call eco_env,$(1)) ECO_ROUND=$(2) ECO_BASE_DB=$(call eco_base_db,$(1)) ECO_ROUTE=$(ECO_ROUTE_$(1)) $(OPENROAD) eco/round$(2).tcl
endef

# The last round's database goes on as the revision's repaired database
define eco_rule
eco-$(1): eco-round$(call eco_last,$(1))-$(1)
	@$(STAGE) $(ECO_DIR)/$(1)/logs/6_repair.log $(ECO_DIR)/$(1)/6_repair.odb -- \
	  $(ECO_DIR)/$(1)/7_eco_$(call eco_last,$(1)).odb -- \
	  cp $(ECO_DIR)/$(1)/7_eco_$(call eco_last,$(1)).odb $(ECO_DIR)/$(1)/6_repair.odb

finish-900-$(1): eco-$(1) $(if $(filter cmc_top,$(1)),$(addprefix finish-900-,$(PARTITIONS)))
	@$(STAGE) $(ECO_DIR)/$(1)/logs/6_final.log $(ECO_DIR)/$(1)/6_final.odb \
	  $(addprefix $(ECO_DIR)/$(1)/,$(OUTPUTS_finish)) -- \
	  $(ECO_DIR)/$(1)/6_repair.odb flow/common.tcl flow/finish.tcl $(SCRIPTS_finish) \
	  $(if $(filter cmc_top,$(1)),$(foreach partition,$(PARTITIONS),$(ECO_DIR)/$(partition)/6_final.gds $(ECO_DIR)/$(partition)/6_final.def)) -- \
	  $(call eco_env,$(1)) $(OPENROAD) flow/finish.tcl
endef

define eco_abstract_rule
abstract-900-$(1): finish-900-$(1) layout-views-$(1)
	@$(STAGE) $(ECO_DIR)/$(1)/logs/abstract.log $(ECO_DIR)/$(1)/$(1)_WC.lib $(ECO_DIR)/$(1)/$(1)_BC.lib \
	  $(ECO_DIR)/$(1)/$(1)_TT.lib $(ECO_DIR)/$(1)/$(1).lef -- \
	  $(ECO_DIR)/$(1)/6_final.odb $(ECO_DIR)/$(1)/6_final_WC.spef $(ECO_DIR)/$(1)/6_final_BC.spef \
	  $(BUILD_DIR)/$(1)/$(1).lef flow/common.tcl flow/abstract.tcl $(SDC_$(1)) CORE_PERIOD=$(ECO_PERIOD) -- \
	  $(call eco_env,$(1)) ABSTRACT_FROM=finish ABSTRACT_LEF_REFERENCE=$(BUILD_DIR)/$(1)/$(1).lef \
	  $(OPENROAD) flow/abstract.tcl
endef

$(foreach level,$(LEVELS),$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round_rule,$(level),$(round)))))
$(foreach level,$(LEVELS),$(eval $(call eco_rule,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call eco_abstract_rule,$(partition))))

# Design descriptions with the 900 MHz core clock, which the sign-off's
# bench and power runs take their period from
ECO_DESIGNS := $(ECO_DIR)/design/cmc_bank.json $(ECO_DIR)/design/cmc_tracker.json $(ECO_DIR)/design/cmc_top.json
$(ECO_DIR)/design/cmc_top.json: design.json flow/design_900.py
	@mkdir -p $(dir $@)
	python3 flow/design_900.py $< $@ $(ECO_PERIOD)
$(ECO_DIR)/design/%.json: designs/%.json flow/design_900.py
	@mkdir -p $(dir $@)
	python3 flow/design_900.py $< $@ $(ECO_PERIOD)

eco: $(addprefix finish-900-,$(LEVELS)) $(addprefix abstract-900-,$(PARTITIONS)) $(ECO_DESIGNS)
.PHONY: eco $(foreach level,$(LEVELS),eco-$(level) finish-900-$(level) $(foreach round,$(ECO_ROUNDS),eco-round$(round)-$(level))) \
  $(addprefix abstract-900-,$(PARTITIONS))

# The project's own checks on the 900 MHz revision. Congestion is judged on
# the base's global route, which the rounds do not change.
ECO_CHECK_TARGETS := check-flat $(foreach check,xsim scan figures,$(addprefix check-$(check)-,$(LEVELS)))
check-own-900:
	@failed=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target CHECK_BUILD=$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
	    CORE_PERIOD=$(ECO_PERIOD) || failed=1; \
	done; \
	exit $$failed
.PHONY: check-own-900
