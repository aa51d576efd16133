# Cells touched by the 900 MHz timing ECO rounds

ECO_TOUCH_CAP ?= 3
ECO_LEVELS := cmc_bank cmc_tracker cmc_top

# Rounds are taken in numeric order (7_eco_2 before 7_eco_10), and a level
# without any round fails rather than passing with nothing counted.
define eco_touch_rule
check-eco-touch-$(1):
	@rounds=$$$$(ls -1v $(BUILD_DIR)/900/$(1)/7_eco_*.def 2>/dev/null); \
	if [ -z "$$$$rounds" ]; then \
	  echo "FAIL (not run): no ECO round in $(BUILD_DIR)/900/$(1)" >&2; \
	  exit 2; \
	fi; \
	python3 checks/eco_touch.py --cap $(ECO_TOUCH_CAP) $(BUILD_DIR)/$(1)/6_final.def $$$$rounds
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_touch_rule,$(level))))

test-eco-touch:
	bash tests/cases/eco_touch.sh

.PHONY: test-eco-touch $(addprefix check-eco-touch-,$(ECO_LEVELS))
