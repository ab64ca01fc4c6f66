# PTM build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/ptm.toml

.PHONY: all test ci model early check signoff clean

all: place

include flow/flow.mk

# function checks on the RTL and bench
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/test

# constraints and taps on the placed database
early: build/ptm/5_place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early build/ptm/5_place_global.odb --out build/signoff/early

# what CI runs on every landing
ci: test flow-ci early check-floorplan check-floorplan-bad

# Murphi models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf build/ptm build/signoff
