# Lesser-DIR build and check targets

SHELL := /bin/bash
NUM_THREADS ?= 8
export NUM_THREADS

.PHONY: all ci ci-function model signoff clean

all: bank-place slice-place

include $(sort $(wildcard mk/*.mk))

# Every landing
ci:
	NUM_THREADS=$(NUM_THREADS) scripts/ci.sh

# Function checks of both levels on the RTL
ci-function:
	signoff run signoff/dir_slice.toml --only lock,design,bench,mutants --out build/signoff/ci_slice
	signoff run signoff/dir_bank.toml --only lock,design,bench,mutants --out build/signoff/ci_bank

clean:
	rm -rf build/*
