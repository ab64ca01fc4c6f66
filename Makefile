# PTM build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/ptm.toml

.PHONY: all test ci model early check signoff signoff-checks clean

all: place

include flow/flow.mk
include scripts/views.mk
include scripts/power.mk
include scripts/sim.mk
include eco/eco.mk
include scripts/netlist_bench.mk

# function checks on the RTL and bench
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/test

# constraints and taps on the placed database
early: build/ptm/5_place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early build/ptm/5_place_global.odb --out build/signoff/early

# what CI runs on every landing
ci: test flow-ci early check-floorplan check-floorplan-bad netlist-bench-bad

# whole sign-off: rebuild the base to GDS, run the command and record its figures, then the project's
# own checks; then the same for the 140 MHz revision, whose ECO rounds start from the base's final
# database. Every part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OUT := build/signoff/ptm-base
signoff: finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory -k eco-signoff-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: failures above"; fi; \
	exit $$status

signoff-checks: check-targets check-targets-bad power-sources power-sources-bad check-scan check-scan-bad check-xprop check-xprop-bad views

# Murphi models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/ptm build/signoff
