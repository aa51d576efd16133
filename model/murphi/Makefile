# Murphi models of the event order and the bank pipeline (rumur)

BUILD ?= ../../build/murphi
RUN = ./run_model.sh $(BUILD)

ORDER = cmc_order.m
BANK = cmc_bank.m

.PHONY: all models counterexamples clean

all: models counterexamples

# The models with the rules proposed in doc/models.rst. Each must end without an error.
models:
	$(RUN) order $(ORDER) pass
	$(RUN) order_overflow $(ORDER) pass TABLE_DEPTH=1 CORE_MISSES=2 AHEAD=2
	$(RUN) bank $(BANK) pass
	$(RUN) bank_fill_read $(BANK) pass FILL_ROWS=1
	$(RUN) bank_invalidate $(BANK) pass INVALIDATES=true CORE_MISSES=1 FILL_ROWS=1 WAITERS=1

# Each file in counterexamples/ comes back when its rule is taken out again.
counterexamples:
	$(RUN) cex_stamp_wait $(ORDER) \
	  'invariant "no mismatch against a correct emulated cache" failed' STAMP_WAIT_SHORT=true
	$(RUN) cex_memory_stops $(ORDER) 'deadlock' MEMORY_STOPS=true
	$(RUN) cex_fill_before_park $(BANK) 'fill finds no parked row' FILL_WAITS_FOR_PARK=false
	$(RUN) cex_stale_parked_row $(BANK) 'invariant "one line per way" failed' PARK_SEES_ROW_WRITES=false
	$(RUN) cex_late_fill_discard $(BANK) 'invariant "a quiet bank holds the emulated cache' \
	  FILL_DISCARDS_AT_E6=false INVALIDATES=true CORE_MISSES=1 FILL_ROWS=1 WAITERS=1
	$(RUN) cex_mirror_way $(BANK) 'invariant "the mirror is never behind the bank" failed' \
	  MIRROR_MATCHES_WAY=false
	$(RUN) cex_forward_at_e6 $(BANK) 'load data differs, or a store merged into a stale beat' \
	  FORWARD_AT_E7=false
	$(RUN) cex_store_rate $(BANK) \
	  'cover "stores to one beat of different lines two slots apart" not hit' CHECK_STORE_RATE=true

clean:
	rm -f $(BUILD)/order* $(BUILD)/bank* $(BUILD)/cex_*
