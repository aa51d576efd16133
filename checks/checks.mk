# The project's own checks beside the sign-off command

# Each level's netlist, database and SPEF of CHECK_STAGE. On a stage before
# routing, check-views-LEVEL writes the netlist and an estimated SPEF, and
# CLOCK_TREE_BUILT=0 keeps the clocks ideal before the tree.
CHECK_BUILD ?= $(BUILD_DIR)
CHECK_STAGE ?= 6_final
CHECKS_DIR ?= $(BUILD_DIR)/checks
CLOCK_TREE_BUILT ?= 1
SLVT_LIMIT_PCT ?= 30
CELL_MODELS := $(CHECKS_DIR)/cells
CHECK_LEVELS := cmc_bank cmc_tracker cmc_top
CHECK_PARTITIONS := cmc_bank cmc_tracker

check_stem = $(CHECK_BUILD)/$(1)/$(CHECK_STAGE)
check_netlists = $(foreach level,$(CHECK_LEVELS),NETLIST_$(level)=$(call check_stem,$(level)).v)
check_sim_env = env LEVEL=$(1) $(check_netlists) CELL_MODELS=$(CELL_MODELS) CORE_PERIOD=$(CORE_PERIOD)
check_openroad_env = env LEVEL=$(1) BUILD=$(CHECK_BUILD)/$(1) THREADS=$(THREADS) CORE_PERIOD=$(CORE_PERIOD) \
  CHECK_DATABASE=$(call check_stem,$(1)).odb CHECK_SPEF_STEM=$(call check_stem,$(1))
flat_env = env $(check_netlists) CORE_PERIOD=$(CORE_PERIOD) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
  CHECK_OUT=$(CHECKS_DIR)/flat FLAT_CORNER=$(1) \
  SPEF_cmc_top=$(call check_stem,cmc_top)_$(1).spef \
  SPEF_cmc_bank=$(call check_stem,cmc_bank)_$(1).spef \
  SPEF_cmc_tracker=$(call check_stem,cmc_tracker)_$(1).spef
STA := sta -no_init -no_splash -exit -threads $(THREADS)

CHECK_TARGETS := check-flat $(foreach check,xsim scan figures,$(addprefix check-$(check)-,$(CHECK_LEVELS))) \
  $(addprefix check-congestion-,$(CHECK_PARTITIONS)) $(addprefix check-scan-in-,$(CHECK_PARTITIONS))
.PHONY: check-own check-fault-own $(CHECK_TARGETS) $(addprefix check-views-,$(CHECK_LEVELS))

check-own:
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	done; \
	exit $$failed

# Cell models for Icarus, from the platform's
$(CELL_MODELS)/asap7_cells_R.v: checks/cell_models.sh
	checks/cell_models.sh $(CELL_MODELS)

# Flat timing: setup at the slow corner, hold at the fast one, a session each
check-flat:
	@failed=0; \
	$(call flat_env,WC) $(STA) checks/flat.tcl || failed=1; \
	$(call flat_env,BC) $(STA) checks/flat.tcl || failed=1; \
	exit $$failed

# Four-state reset, scan shift and figures of one level
define check_level_rules
check-xsim-$(1): $(CELL_MODELS)/asap7_cells_R.v
	$(call check_sim_env,$(1)) CHECK_OUT=$(CHECKS_DIR)/xsim/$(1) python3 checks/xsim.py

check-scan-$(1): $(CELL_MODELS)/asap7_cells_R.v
	$(call check_sim_env,$(1)) SCAN_REPORT=$(CHECK_BUILD)/$(1)/reports/scan_chains.txt \
	  CHECK_OUT=$(CHECKS_DIR)/scan/$(1) python3 checks/scan_sim.py

check-figures-$(1):
	$(call check_openroad_env,$(1)) CHECK_OUT=$(CHECKS_DIR)/figures/$(1) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) openroad -exit -no_init -threads $(THREADS) checks/figures.tcl

check-views-$(1):
	$(call check_openroad_env,$(1)) CHECK_NETLIST=$(call check_stem,$(1)).v \
	  openroad -exit -no_init -threads $(THREADS) checks/estimate_views.tcl
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level_rules,$(level))))

# Detour and track usage at a partition's SRAM pin edges, on its global route
define check_congestion_rule
check-congestion-$(1):
	env LEVEL=$(1) BUILD=$(CHECK_BUILD)/$(1) THREADS=$(THREADS) \
	  openroad -exit -no_init -threads $(THREADS) checks/pin_congestion.tcl
endef
$(foreach partition,$(CHECK_PARTITIONS),$(eval $(call check_congestion_rule,$(partition))))
.PHONY: $(addprefix check-congestion-,$(CHECK_PARTITIONS))

# Scan inputs of a partition in functional mode: the proof behind the top's
# false path to the partitions' scan_in pins (checks/scan_in_func.tcl)
define check_scan_in_rule
check-scan-in-$(1):
	$(call check_openroad_env,$(1)) CHECK_OUT=$(CHECKS_DIR)/scan_in/$(1) \
	  openroad -exit -no_init -threads $(THREADS) checks/scan_in_func.tcl
endef
$(foreach partition,$(CHECK_PARTITIONS),$(eval $(call check_scan_in_rule,$(partition))))
.PHONY: $(addprefix check-scan-in-,$(CHECK_PARTITIONS))

# The top's figures read the partitions' figures, so check-own runs those
# first. A partition that fails its figures still gives the top its report.

# Fault cases: each passes only when its check fails on the bad input
FAULT_DIR := $(CHECKS_DIR)/fault
check-fault-own: $(CELL_MODELS)/asap7_cells_R.v
	@failed=0; \
	for fault in flat_missing_spef flat_loose_uncertainty flat_scan_in_pins; do \
	  $(call flat_env,WC) CHECK_OUT=$(FAULT_DIR)/$$fault STA="$(STA)" \
	    bash tests/cases/$$fault.sh || failed=1; \
	done; \
	$(call check_sim_env,cmc_bank) CHECK_OUT=$(FAULT_DIR)/xsim_open_control \
	  python3 tests/cases/xsim_open_control.py || failed=1; \
	$(call check_sim_env,cmc_bank) SCAN_REPORT=$(CHECK_BUILD)/cmc_bank/reports/scan_chains.txt \
	  CHECK_OUT=$(FAULT_DIR)/scan_skipped_flop python3 tests/cases/scan_skipped_flop.py || failed=1; \
	tclsh tests/cases/scan_plan_latch_end.tcl || failed=1; \
	$(call check_openroad_env,cmc_bank) CHECK_OUT=$(FAULT_DIR)/figures_slvt_share CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) openroad -exit -no_init -threads $(THREADS) tests/cases/figures_slvt_share.tcl || failed=1; \
	env LEVEL=cmc_bank BUILD=$(CHECK_BUILD)/cmc_bank THREADS=$(THREADS) CHECK_OUT=$(FAULT_DIR)/pin_congestion_no_guides \
	  openroad -exit -no_init -threads $(THREADS) tests/cases/pin_congestion_no_guides.tcl || failed=1; \
	$(call check_openroad_env,cmc_bank) CHECK_OUT=$(FAULT_DIR)/scan_in_func_reaches_d \
	  openroad -exit -no_init -threads $(THREADS) tests/cases/scan_in_func_reaches_d.tcl || failed=1; \
	exit $$failed
