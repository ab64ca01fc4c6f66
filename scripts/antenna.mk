# Strict antenna check of the final GDS, for nets that cross an SRAM's edge, and its bad case
.PHONY: check-antenna-strict check-antenna-strict-bad

ANTENNA_DIR := $(PTM_BUILD)/antenna

check-antenna-strict: finish
	@python3 scripts/antenna_strict.py $(PTM_BUILD)/final.gds ptm $(ANTENNA_DIR)/final

check-antenna-strict-bad:
	@mkdir -p $(ANTENNA_DIR)/case
	@expect=$$(sed -n 's/^# expect: //p' tests/cases/antenna_long_wire.py | head -1); \
	$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(ANTENNA_DIR)/case/antenna_long_wire.gds || exit 1; \
	python3 scripts/antenna_strict.py $(ANTENNA_DIR)/case/antenna_long_wire.gds antenna_case $(ANTENNA_DIR)/case \
		> $(ANTENNA_DIR)/case/check.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^$$expect" $(ANTENNA_DIR)/case/check.log; then \
		echo "antenna_strict: antenna_long_wire fails as expected ($$expect)"; \
	else \
		cat $(ANTENNA_DIR)/case/check.log; echo "antenna_strict: antenna_long_wire was not caught (exit $$status)"; exit 1; \
	fi
