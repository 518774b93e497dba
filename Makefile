# qcc: RTL to GDS and sign-off
SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/qcc.toml

.PHONY: all test ci lock bench mutants early model signoff clean

all: signoff

# fast checks, as CI runs them
test:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

ci: test ci-flow floorplan-check-target floorplan-check-shifted floorplan-check-oversized early

early: build/flow/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb --out build/signoff/early

model:
	formal/murphi/run.sh

# every stage to GDS, the project's own checks and test runs, then the whole sign-off run;
# after a change that moves the main figures, 'make signoff SIGNOFF_ARGS=--record' renews
# runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=
signoff: gds checks test-dft
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS)

-include flow/flow.mk
-include flow/checks.mk
-include flow/views.mk
-include flow/test.mk

clean:
	rm -rf build/*
