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
include scripts/antenna.mk

# function checks on the RTL and bench
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/test

# constraints and taps on the placed database
early: build/ptm/5_place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early build/ptm/5_place_global.odb --out build/signoff/early

# what CI runs on every landing
ci: test flow-ci early check-floorplan check-floorplan-bad netlist-bench-bad check-antenna-bad

# whole sign-off: rebuild the base to GDS, then run three branches side by side. One runs the
# command on the base and records its figures, then the project's own checks. One runs the antenna
# check on the base's GDS and its bad case. The third runs the 140 MHz revision, whose ECO rounds
# start from a copy of the base's final database, then its antenna check beside its sign-off, and
# its checks. Every part runs even when an earlier one fails, and the target fails if any did. The
# base's sign-off runs 4 checks at a time, so that it and the round's 12 threads fit the machine.
SIGNOFF_OUT := build/signoff/ptm-base
SIGNOFF_LOGS := build/signoff/logs
signoff: finish $(GATE_SIM_CELLS)
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	( s=0; signoff run $(SIGNOFF_CONFIG) -j 4 --record --out $(SIGNOFF_OUT) || s=1; \
	  $(MAKE) --no-print-directory -k signoff-checks || s=1; exit $$s ) > $(SIGNOFF_LOGS)/base.log 2>&1 & \
	base=$$!; \
	( s=0; $(MAKE) --no-print-directory check-antenna || s=1; \
	  $(MAKE) --no-print-directory check-antenna-bad || s=1; exit $$s ) > $(SIGNOFF_LOGS)/antenna.log 2>&1 & \
	antenna=$$!; \
	( s=0; $(MAKE) --no-print-directory eco-finish || s=1; \
	  $(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-antenna > $(SIGNOFF_LOGS)/eco_antenna.log 2>&1 & a=$$!; \
	  $(MAKE) --no-print-directory eco-signoff || s=1; \
	  $(MAKE) --no-print-directory -k eco-signoff-checks || s=1; \
	  wait $$a || s=1; echo "make signoff: antenna check of the 140 MHz revision"; cat $(SIGNOFF_LOGS)/eco_antenna.log; \
	  exit $$s ) > $(SIGNOFF_LOGS)/eco.log 2>&1 & \
	eco=$$!; \
	wait $$base || status=1; echo "make signoff: base branch"; cat $(SIGNOFF_LOGS)/base.log; \
	wait $$antenna || status=1; echo "make signoff: antenna branch"; cat $(SIGNOFF_LOGS)/antenna.log; \
	wait $$eco || status=1; echo "make signoff: 140 MHz branch"; cat $(SIGNOFF_LOGS)/eco.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: failures above"; fi; \
	exit $$status

signoff-checks: check-targets check-targets-bad power-sources power-sources-bad check-scan check-scan-bad check-xprop check-xprop-bad views

# Murphi models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/ptm build/signoff
