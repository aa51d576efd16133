# Top-level testbench: make sim, or make sim-NAME for one run

# Inside the build folder, so that a clean checkout's run starts empty
TB_BUILD ?= $(BUILD_DIR)/tb
TB_THREADS ?= 2
TB_PERIOD_NS ?= 1.149
VERILATOR ?= verilator

# C++ at -O0: Verilator's default -Os spends 15 to 50 minutes on the one large
# evaluation file of cmc_top, and -O0 builds in about two minutes and runs all
# runs in about 30 s. TB_VFLAGS= (empty) gives the default build.
TB_VFLAGS ?= -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

TB_RTL ?= rtl/cmc_pkg.sv $(filter-out rtl/cmc_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard tb/models/*.v tb/models/*.sv)
TB_SOURCES := model/cmc_model_pkg.sv model/cmc_cache_pkg.sv tests/cases/cmc_cases_pkg.sv \
              tb/cmc_scoreboard_pkg.sv tb/cmc_tb.sv
TB_BIN := $(TB_BUILD)/obj/Vcmc_tb

# Runs and their seeds
TB_RUNS := workload traffic classes records ecc log enable resets ahb review
TB_SEED_workload := 1
TB_SEED_traffic := 2
TB_SEED_classes := 3
TB_SEED_records := 4
TB_SEED_ecc := 5
TB_SEED_log := 6
TB_SEED_enable := 7
TB_SEED_resets := 8
TB_SEED_ahb := 9
TB_SEED_review := 10

.PHONY: sim $(addprefix sim-,$(TB_RUNS))

$(TB_BIN): $(TB_RTL) $(TB_SOURCES) $(wildcard tb/*.svh)
	mkdir -p $(TB_BUILD)/obj
	$(VERILATOR) --binary --timing -j $(TB_THREADS) --top-module cmc_tb -Wno-fatal -Wno-lint -Wno-style $(TB_VFLAGS) \
	  --Mdir $(TB_BUILD)/obj -o Vcmc_tb $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# A run passes only when its last line (past Verilator's own closing lines) is BENCH PASS
define tb_run
start=$$(date +%s.%N); \
$(TB_BIN) +test=$(1) +seed=$(TB_SEED_$(1)) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$(1).log 2>&1; \
status=$$?; \
end=$$(date +%s.%N); \
last=$$(grep -v '^- ' $(TB_BUILD)/$(1).log | tail -n 1); \
printf '%-10s %6.2f s  %s\n' $(1) $$(awk "BEGIN{print $$end - $$start}") "$$last"; \
if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(TB_BUILD)/$(1).log; then \
  grep -m 10 'BENCH FAIL' $(TB_BUILD)/$(1).log; failed=1; fi
endef

$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BIN)
	@failed=0; $(call tb_run,$*); exit $$failed

sim: $(TB_BIN)
	@failed=0; $(foreach run,$(TB_RUNS),$(call tb_run,$(run));) exit $$failed
