# orpiment-cmc build: partitions first, then the top

THREADS ?= 4
CORE_PERIOD ?= 1149
BUILD_DIR ?= build

export THREADS CORE_PERIOD

LEVELS := cmc_bank cmc_tracker cmc_top
PARTITIONS := cmc_bank cmc_tracker
STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan pdn place cts grt route finish abstract model sim ci clean help

all: place

help:
	@echo "make synth | floorplan | pdn | place         every level"
	@echo "make STAGE-LEVEL                              one level, LEVEL in $(LEVELS)"
	@echo "make layout-views-PARTITION                   LEF and clock tree stage models the top is laid out on"
	@echo "make abstract-PARTITION                       final models for the top's repair, finish and sign-off"
	@echo "make model | sim | ci"
	@echo "variables: THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) (ps) BUILD_DIR=$(BUILD_DIR)"
	@echo "           LAYOUT_VIEWS_FROM=place|cts ABSTRACT_FROM=finish|cts|place PARTITION_VIEWS=build|given"

# RTL of each level
# The top reads every file, since slang resolves the partitions' submodules
# before it turns the partitions into black boxes.
RTL_PACKAGE := rtl/cmc_pkg.sv
RTL_ALL := $(sort $(wildcard rtl/*.sv))
RTL_cmc_bank := $(RTL_PACKAGE) $(filter rtl/cmc_bank%.sv,$(RTL_ALL)) rtl/cmc_sram_tag.sv rtl/cmc_sram_data.sv rtl/cmc_clock_gate.sv
RTL_cmc_tracker := $(RTL_PACKAGE) $(filter rtl/cmc_tracker%.sv,$(RTL_ALL)) rtl/cmc_sram_log.sv rtl/cmc_clock_gate.sv
RTL_cmc_top := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_ALL))

SYNTH_SCRIPTS := flow/synth.tcl flow/synth_abc.script

# Constraints read by the stages of each level
SDC_SHARED := constraints/cmc_common.sdc
SDC_cmc_bank := $(SDC_SHARED) constraints/cmc_bank.sdc $(wildcard constraints/cmc_bank.*.sdc)
SDC_cmc_tracker := $(SDC_SHARED) constraints/cmc_tracker.sdc $(wildcard constraints/cmc_tracker.*.sdc)
SDC_cmc_top := $(SDC_SHARED) constraints/cmc_top.sdc $(wildcard constraints/cmc_top.*.sdc)

# Partition views
# The top is laid out (floorplan to route) on each partition's layout views:
# its LEF, which is the same from every stage (flow/abstract.tcl), and
# Liberty models of the clock tree stage with estimated wires, in
# PARTITION/layout. The top's repair and finish, and its sign-off, read the
# models of the finished layout beside the LEF, whose abstract stage fails
# unless its LEF equals the one that the top was laid out on. The final
# abstract stage also writes a TT model, which only the top's sign-off reads.
LAYOUT_STAGES := floorplan pdn place cts grt route
LAYOUT_VIEWS_FROM ?= cts
layout_views = $(BUILD_DIR)/$(1)/$(1).lef $(BUILD_DIR)/$(1)/layout/$(1)_WC.lib $(BUILD_DIR)/$(1)/layout/$(1)_BC.lib
views = $(BUILD_DIR)/$(1)/$(1).lef $(BUILD_DIR)/$(1)/$(1)_WC.lib $(BUILD_DIR)/$(1)/$(1)_BC.lib
final_models = $(BUILD_DIR)/$(1)/$(1)_WC.lib $(BUILD_DIR)/$(1)/$(1)_BC.lib $(BUILD_DIR)/$(1)/$(1)_TT.lib
layout_stage = $(filter $(LAYOUT_STAGES),$(1))
# Views, the targets that write them, and the environment of stage $(1) of
# level $(2)
stage_views = $(if $(filter cmc_top,$(2)),$(foreach partition,$(PARTITIONS),$(if $(call layout_stage,$(1)),$(call layout_views,$(partition)),$(call views,$(partition)))))
stage_abstracts = $(if $(filter cmc_top,$(2)),$(if $(call layout_stage,$(1)),$(LAYOUT_ABSTRACTS),$(FINAL_ABSTRACTS)))
stage_views_env = $(if $(and $(filter cmc_top,$(2)),$(call layout_stage,$(1))),$(foreach partition,$(PARTITIONS),VIEWS_$(partition)=$(BUILD_DIR)/$(partition)/layout))
LAYOUT_ABSTRACTS := $(addprefix layout-views-,$(PARTITIONS))
FINAL_ABSTRACTS := $(addprefix abstract-,$(PARTITIONS))

# Physical stages: name, database, script inputs beyond flow/NAME.tcl
PHYSICAL_STAGES := floorplan pdn place cts grt route
DATABASE_floorplan := 2_floorplan.odb
DATABASE_pdn := 3_pdn.odb
DATABASE_place := 4_place.odb
DATABASE_cts := 5_cts.odb
DATABASE_grt := 5_grt.odb
DATABASE_route := 6_route.odb
DATABASE_finish := 6_final.odb
# Repair on the routed database with extracted parasitics
DATABASE_repair := 6_repair.odb
FROM_repair := route
SCRIPTS_repair := flow/corners.tcl flow/routed_edit.tcl flow/extract.tcl flow/clock_nets.tcl
FROM_floorplan := synth
FROM_pdn := floorplan
FROM_place := pdn
FROM_cts := place
FROM_grt := cts
FROM_route := grt
FROM_finish := repair
# The top's touch-up after its repair: the last misses mended with only the
# changed nets routed again; the top's finish and its 900 MHz rounds start
# from it
DATABASE_touchup := 6_touchup.odb
FROM_touchup := repair
SCRIPTS_touchup := flow/corners.tcl flow/routed_edit.tcl flow/routed_incremental.tcl flow/extract.tcl eco/sizing.tcl
FROM_finish_cmc_top := touchup
# The stage that stage $(1) of level $(2) starts from
from_stage = $(or $(FROM_$(1)_$(2)),$(FROM_$(1)))
SCRIPTS_place := $(wildcard flow/scan*.tcl)
SCRIPTS_cts := flow/corners.tcl
SCRIPTS_grt := flow/corners.tcl
SCRIPTS_route := flow/corners.tcl

# Finish: the hand-off files beside the database, and the partitions' GDS
# that the top merges into its own
OUTPUTS_finish := 6_final.def 6_final.v 6_final_WC.spef 6_final_BC.spef 6_final.gds
SCRIPTS_finish := flow/gds.py flow/picture.py
DEPENDS_finish_cmc_top := $(addprefix finish-,$(PARTITIONS))
INPUTS_finish_cmc_top := $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/6_final.gds $(BUILD_DIR)/$(partition)/6_final.def)

# PARTITION_VIEWS=given builds the top from the partitions' views and GDS as
# they stand in the build folder, without making the partitions first. The
# views and GDS are still inputs of the top's stages by content, so a top
# stage reruns when they change.
PARTITION_VIEWS ?= build
ifeq ($(PARTITION_VIEWS),given)
LAYOUT_ABSTRACTS :=
FINAL_ABSTRACTS :=
DEPENDS_finish_cmc_top :=
endif

# The stage after which partition views are written: finish with the
# extracted parasitics for the hand-off and the top's sign-off; cts, with
# estimated wires and the built tree, or place, to try the top's stages early
ABSTRACT_FROM ?= finish
abstract_parasitics = $(if $(filter finish,$(ABSTRACT_FROM)),$(BUILD_DIR)/$(1)/6_final_WC.spef $(BUILD_DIR)/$(1)/6_final_BC.spef)

# Helper scripts of a stage; a floorplan reads only its own level's, and the
# top's clock trunk is the top's alone
TOP_ONLY_SCRIPTS := flow/cts_trunk.tcl
stage_scripts = $(if $(filter floorplan,$(1)),flow/floorplan_$(2).tcl,$(filter-out $(if $(filter cmc_top,$(2)),,$(TOP_ONLY_SCRIPTS)),$(wildcard flow/$(1)_*.tcl)))
output_of = $(BUILD_DIR)/$(2)/$(if $(filter synth,$(1)),1_synth.v,$(DATABASE_$(1)))
stage_env = env LEVEL=$(1) BUILD=$(BUILD_DIR)/$(1) THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD)

# Synthesis of one level
define synth_rule
synth-$(1):
	@$(STAGE) $(BUILD_DIR)/$(1)/logs/1_synth.log $(BUILD_DIR)/$(1)/1_synth.v -- \
	  $(RTL_$(1)) $(SYNTH_SCRIPTS) -- \
	  $(call stage_env,$(1)) RTL="$(RTL_$(1))" yosys -c flow/synth.tcl
endef

# One physical stage of one level
define physical_rule
$(2)-$(1): $(call from_stage,$(2),$(1))-$(1) $(call stage_abstracts,$(2),$(1)) $(DEPENDS_$(2)_$(1))
	@$(STAGE) $(BUILD_DIR)/$(1)/logs/$(DATABASE_$(2):.odb=.log) $(BUILD_DIR)/$(1)/$(DATABASE_$(2)) \
	  $(addprefix $(BUILD_DIR)/$(1)/,$(OUTPUTS_$(2))) -- \
	  $(call output_of,$(call from_stage,$(2),$(1)),$(1)) flow/common.tcl flow/$(2).tcl $(call stage_scripts,$(2),$(1)) \
	  $(SCRIPTS_$(2)) $(SDC_$(1)) $(call stage_views,$(2),$(1)) $(INPUTS_$(2)_$(1)) CORE_PERIOD=$(CORE_PERIOD) -- \
	  $(call stage_env,$(1)) $(call stage_views_env,$(2),$(1)) $(if $(filter finish,$(2)),FINISH_INPUT=$(call output_of,$(call from_stage,$(2),$(1)),$(1))) \
	  $(OPENROAD) flow/$(2).tcl
endef

# LEF and Liberty views of a partition: the layout views, and the final
# models with the check of the LEF
define abstract_rule
layout-views-$(1): $(LAYOUT_VIEWS_FROM)-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/logs/layout_views.log $(call layout_views,$(1)) -- \
	  $(call output_of,$(LAYOUT_VIEWS_FROM),$(1)) flow/common.tcl flow/abstract.tcl \
	  $(SDC_$(1)) CORE_PERIOD=$(CORE_PERIOD) -- \
	  $(call stage_env,$(1)) ABSTRACT_FROM=$(LAYOUT_VIEWS_FROM) ABSTRACT_LEF=$(BUILD_DIR)/$(1)/$(1).lef \
	  ABSTRACT_LIBS=$(BUILD_DIR)/$(1)/layout ABSTRACT_CORNERS="WC BC" $(OPENROAD) flow/abstract.tcl

abstract-$(1): $(ABSTRACT_FROM)-$(1) layout-views-$(1)
	@$(STAGE) $(BUILD_DIR)/$(1)/logs/abstract.log $(call final_models,$(1)) -- \
	  $(call output_of,$(ABSTRACT_FROM),$(1)) $(call abstract_parasitics,$(1)) $(BUILD_DIR)/$(1)/$(1).lef \
	  flow/common.tcl flow/abstract.tcl $(SDC_$(1)) CORE_PERIOD=$(CORE_PERIOD) -- \
	  $(call stage_env,$(1)) ABSTRACT_FROM=$(ABSTRACT_FROM) ABSTRACT_LEF= \
	  ABSTRACT_LEF_REFERENCE=$(BUILD_DIR)/$(1)/$(1).lef $(OPENROAD) flow/abstract.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(PHYSICAL_STAGES) repair finish,$(eval $(call physical_rule,$(level),$(stage)))))
$(eval $(call physical_rule,cmc_top,touchup))
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rule,$(partition))))

.PHONY: $(foreach stage,synth $(PHYSICAL_STAGES) repair finish,$(addprefix $(stage)-,$(LEVELS))) $(addprefix abstract-,$(PARTITIONS)) touchup-cmc_top
.PHONY: $(addprefix layout-views-,$(PARTITIONS))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
pdn: $(addprefix pdn-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
grt: $(addprefix grt-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
finish: $(addprefix finish-,$(LEVELS))
abstract: $(addprefix abstract-,$(PARTITIONS))

# Placed floorplan and scan targets
define check_rule
check-$(1): place-$(1)
	$(call stage_env,$(1)) $(OPENROAD) flow/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))
.PHONY: $(addprefix check-,$(LEVELS))

# The floorplan check must reject a placed database with a macro turned R90
define check_fault_rule
check-fault-$(1): place-$(1)
	$(call stage_env,$(1)) $(OPENROAD) tests/cases/floorplan_rotated_macro.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call check_fault_rule,$(level))))
.PHONY: $(addprefix check-fault-,$(LEVELS))

# Protocol models
model:
	$(MAKE) -C model/murphi

# Testbench runs
ifneq ($(wildcard tb/sim.mk),)
include tb/sim.mk
else
sim:
	@echo "tb/sim.mk is missing, so there is no simulation to run" >&2
	@exit 1
endif

# The project's own checks of the final databases
include checks/checks.mk

# The 900 MHz revision's ECO rounds, its cell count, and the hand-off views
include $(sort $(wildcard make/*.mk))

# Checks on every landing
# The levels run side by side. The outline check floorplans the top on the
# partitions' placed views.
CI_OUT := $(BUILD_DIR)/signoff/ci
CI_PARTS := ci-cmc_bank ci-cmc_tracker ci-cmc_top ci-outline
ci:
	$(MAKE) --no-print-directory -j4 LAYOUT_VIEWS_FROM=place $(CI_PARTS)

ci-cmc_bank: place-cmc_bank check-cmc_bank check-fault-cmc_bank
	signoff run signoff/cmc_bank.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/cmc_bank
	signoff run signoff/cmc_bank.toml --early $(BUILD_DIR)/cmc_bank/4_place.odb --out $(CI_OUT)/cmc_bank.early

ci-cmc_tracker: synth-cmc_tracker
	signoff run signoff/cmc_tracker.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/cmc_tracker
	signoff run signoff/cmc_tracker.toml --early $(BUILD_DIR)/cmc_tracker/1_synth.v --out $(CI_OUT)/cmc_tracker.early

ci-cmc_top: synth-cmc_top
	signoff run signoff/cmc_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/cmc_top
	signoff run signoff/cmc_top.toml --early $(BUILD_DIR)/cmc_top/1_synth.v --out $(CI_OUT)/cmc_top.early

ci-outline: check-outline
	$(call stage_env,cmc_bank) $(OPENROAD) tests/cases/outline_square_die.tcl

# Outline of the top, on its floorplan
check-outline: floorplan-cmc_top
	$(call stage_env,cmc_top) $(OPENROAD) flow/check_outline.tcl
.PHONY: $(CI_PARTS) check-outline

# Release sign-off: every level to GDS and the partitions' views, the
# sign-off command at each level, and the 900 MHz revision's ECO rounds, its
# sign-off at each level and its cell count; then the project's own checks
# on both revisions. The revision's rounds start as soon as the base's
# routed databases are written, beside the base's sign-off runs (with -j,
# the base's runs no longer hold the rounds back by some two hours), and a
# partition's run starts as soon as its views are written, beside the top's
# layout. The command exits 0 on OPEN, so each run's exit status and the
# verdict of its report.json are kept in build/signoff/NAME.status, and make
# signoff fails unless every one reads "0 PASS". make signoff also runs the
# command with --release, under which an item of signoff/pending fails the
# run.
SIGNOFF_STATUS := $(BUILD_DIR)/signoff
# RECORD=1 renews runs/signoff.csv with the figures of these runs, after a
# change that moves them; the release run compares against the file. The
# command takes no --release beside --record, so a record run is judged by
# its verdict alone.
SIGNOFF_FLAGS := $(if $(filter 1,$(RECORD)),--record,$(if $(filter 1,$(RELEASE)),--release))
signoff_verdict = $$$$(sed -n 's/^ *"verdict": *"\([A-Z]*\)".*/\1/p' $(SIGNOFF_STATUS)/$(1)/report.json 2>/dev/null | head -n 1)
define signoff_run_rule
signoff-run-$(1): $(2) $(if $(filter cmc_top,$(1)),$(addprefix signoff-run-,$(PARTITIONS)))
	@mkdir -p $(SIGNOFF_STATUS)
	@status=0; signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$$$?; \
	echo "$$$$status $(call signoff_verdict,$(1))" > $(SIGNOFF_STATUS)/$(1).status
signoff-run-$(1)_900: $(3) $(if $(filter cmc_top,$(1)),$(addprefix signoff-run-,$(addsuffix _900,$(PARTITIONS))))
	@mkdir -p $(SIGNOFF_STATUS)
	@status=0; signoff run signoff/$(1)_900.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=$$$$?; \
	$(MAKE) --no-print-directory check-eco-touch-$(1) || status=1; \
	echo "$$$$status $(call signoff_verdict,$(1)_900)" > $(SIGNOFF_STATUS)/$(1)_900.status
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_run_rule,$(level),$(if $(filter cmc_top,$(level)),finish-cmc_top,abstract-$(level)),$(if $(filter cmc_top,$(level)),finish-900-cmc_top $(ECO_DESIGNS),abstract-900-$(level) $(ECO_DESIGNS)))))

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-run-cmc_top signoff-run-cmc_top_900 RELEASE=1 || failed=1; \
	$(MAKE) --no-print-directory check-own || failed=1; \
	$(MAKE) --no-print-directory check-own-900 || failed=1; \
	for name in $(LEVELS) $(addsuffix _900,$(LEVELS)); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$name.status 2>/dev/null || echo missing); \
	  echo "signoff $$name: exit and verdict $$status"; \
	  [ "$$status" = "0 PASS" ] || failed=1; \
	done; \
	exit $$failed
.PHONY: $(addprefix signoff-run-,$(LEVELS) $(addsuffix _900,$(LEVELS)))
.PHONY: signoff ci clean

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(LEVELS))
