# Floorplan, scan and clock tree targets of each level

CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 2

# Databases and chain files
# The levels are named by absolute path, as for the project checks, so that a
# target never starts the flow. The clock tree step may reorder the chains and
# write scan_chains.txt again, so the placed databases are compared with the
# stitch's own copy where there is one. Damaged copies go to CHECK_WORK.
CHECK_BANK_BUILD ?= $(CURDIR)/build/dir_bank
CHECK_SLICE_BUILD ?= $(CURDIR)/build/dir_slice
CHECK_BANK_CHAINS ?= $(CHECK_BANK_BUILD)/scan_chains.txt
CHECK_SLICE_CHAINS ?= $(CHECK_SLICE_BUILD)/scan_chains.txt
CHECK_BANK_PLACE_CHAINS ?= $(firstword $(wildcard $(CHECK_BANK_BUILD)/scan_chains_stitch.txt) $(CHECK_BANK_CHAINS))
CHECK_SLICE_PLACE_CHAINS ?= $(firstword $(wildcard $(CHECK_SLICE_BUILD)/scan_chains_stitch.txt) $(CHECK_SLICE_CHAINS))
CHECK_WORK ?= build/ci

.PHONY: check-targets-bank check-targets-bank-damaged check-targets-bank-chain-damaged check-targets-slice

check-targets-bank: $(CHECK_BANK_BUILD)/3_gp.odb $(CHECK_BANK_PLACE_CHAINS)
	CHECK_LEVEL=dir_bank CHECK_DB=$< CHECK_CHAINS=$(CHECK_BANK_PLACE_CHAINS) CHECK_SETTINGS=flow/dir_bank/setup.tcl \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-bank-damaged: $(CHECK_BANK_BUILD)/3_gp.odb $(CHECK_BANK_PLACE_CHAINS)
	@mkdir -p $(CHECK_WORK)
	FAULT_IN=$< FAULT_OUT=$(CHECK_WORK)/rotated_macro.odb $(CHECK_OPENROAD) tests/faults/rotate_macro.tcl
	CHECK_LEVEL=dir_bank CHECK_DB=$(CHECK_WORK)/rotated_macro.odb CHECK_CHAINS=$(CHECK_BANK_PLACE_CHAINS) \
	CHECK_SETTINGS=flow/dir_bank/setup.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-bank-chain-damaged: $(CHECK_BANK_BUILD)/3_gp.odb $(CHECK_BANK_PLACE_CHAINS)
	@mkdir -p $(CHECK_WORK)
	FAULT_IN=$(CHECK_BANK_PLACE_CHAINS) FAULT_OUT=$(CHECK_WORK)/swapped_chains.txt tclsh tests/faults/swap_chain_flops.tcl
	CHECK_LEVEL=dir_bank CHECK_DB=$< CHECK_CHAINS=$(CHECK_WORK)/swapped_chains.txt CHECK_SETTINGS=flow/dir_bank/setup.tcl \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-slice: $(CHECK_SLICE_BUILD)/3_gp.odb $(CHECK_BANK_BUILD)/3_place.odb $(CHECK_SLICE_PLACE_CHAINS)
	FLOW_BANK_BUILD=$(CHECK_BANK_BUILD) CHECK_LEVEL=dir_slice CHECK_DB=$< CHECK_CHAINS=$(CHECK_SLICE_PLACE_CHAINS) \
	CHECK_SETTINGS=flow/dir_slice/setup.tcl CHECK_BANK_DB=$(CHECK_BANK_BUILD)/3_place.odb \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

# After the clock tree
# These add the clock delay chains, and the final ones the hold cell count.
.PHONY: check-targets-bank-cts check-targets-slice-cts check-targets-bank-final check-targets-slice-final

check-targets-bank-cts: $(CHECK_BANK_BUILD)/4_cts.odb $(CHECK_BANK_CHAINS)
	CHECK_STAGE=cts CHECK_LEVEL=dir_bank CHECK_DB=$< CHECK_CHAINS=$(CHECK_BANK_CHAINS) CHECK_SETTINGS=flow/dir_bank/setup.tcl \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-slice-cts: $(CHECK_SLICE_BUILD)/4_cts.odb $(CHECK_BANK_BUILD)/4_cts.odb $(CHECK_SLICE_CHAINS)
	FLOW_BANK_BUILD=$(CHECK_BANK_BUILD) CHECK_STAGE=cts CHECK_LEVEL=dir_slice CHECK_DB=$< CHECK_CHAINS=$(CHECK_SLICE_CHAINS) \
	CHECK_SETTINGS=flow/dir_slice/setup.tcl CHECK_BANK_DB=$(CHECK_BANK_BUILD)/4_cts.odb \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-bank-final: $(CHECK_BANK_BUILD)/6_final.odb $(CHECK_BANK_CHAINS)
	CHECK_STAGE=final CHECK_HOLD_CELLS_MAX=900 CHECK_LEVEL=dir_bank CHECK_DB=$< CHECK_CHAINS=$(CHECK_BANK_CHAINS) \
	CHECK_SETTINGS=flow/dir_bank/setup.tcl $(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-slice-final: $(CHECK_SLICE_BUILD)/6_final.odb $(CHECK_BANK_BUILD)/6_final.odb $(CHECK_SLICE_CHAINS)
	FLOW_BANK_BUILD=$(CHECK_BANK_BUILD) CHECK_STAGE=final CHECK_HOLD_CELLS_MAX=700 CHECK_LEVEL=dir_slice \
	CHECK_DB=$< CHECK_CHAINS=$(CHECK_SLICE_CHAINS) CHECK_SETTINGS=flow/dir_slice/setup.tcl \
	CHECK_BANK_DB=$(CHECK_BANK_BUILD)/6_final.odb $(CHECK_OPENROAD) scripts/check_targets.tcl
