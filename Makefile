# Lesser-DIR build and check targets

SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

.PHONY: all ci model signoff clean

all: handoff

include $(sort $(wildcard mk/*.mk))

# Every landing
ci:
	NUM_THREADS=$(NUM_THREADS) scripts/ci.sh

# Both levels from a clean checkout to GDS, the sign-off command and own checks
signoff:
	NUM_THREADS=$(NUM_THREADS) scripts/signoff.sh

clean:
	rm -rf build/*
