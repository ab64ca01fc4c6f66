# PTM antenna check on the GDS, with the SRAMs' own wiring and gates (scripts/check_antenna.sh)

ANTENNA_THREADS ?= 2
ANTENNA_WORK ?= $(FINAL_DIR)/antenna
ANTENNA_CASES := build/antenna-cases
ANTENNA_CASE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds

.PHONY: check-antenna check-antenna-bad

# The final GDS of the base, or of the 140 MHz revision with FINAL_DIR set; the script fails when
# the GDS is missing
check-antenna:
	@mkdir -p $(PTM_LOGS)
	@scripts/check_antenna.sh $(FINAL_DIR)/final.gds ptm $(ANTENNA_WORK) $(ANTENNA_THREADS)

# Bad cases: each script writes a GDS and names on its first line the failure that the check must
# report
check-antenna-bad:
	@mkdir -p $(ANTENNA_CASES)
	@for case in tests/cases/antenna_*.py; do \
		name=$$(basename $$case .py); work=$(ANTENNA_CASES)/$$name; mkdir -p $$work; \
		expect=$$(sed -n 's/^# expect: //p' $$case | head -1); \
		[ -n "$$expect" ] || { echo "antenna: $$case names no expected failure"; exit 1; }; \
		$(KLAYOUT) -b -r $$case -rd sram_gds=$(ANTENNA_CASE_SRAM) -rd out=$$work/case.gds > $$work/case.log 2>&1 \
			|| { tail -20 $$work/case.log; echo "antenna: $$case did not apply"; exit 1; }; \
		scripts/check_antenna.sh $$work/case.gds ptm $$work 2 > $$work/check.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^$$expect" $$work/check.log; then \
			echo "antenna: $$name fails as expected ($$expect)"; \
		else \
			cat $$work/check.log; echo "antenna: $$name was not caught (exit $$status)"; exit 1; \
		fi; \
	done
