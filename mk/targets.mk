# Floorplan and scan targets of the placed levels

CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 2

.PHONY: check-targets-bank check-targets-bank-damaged check-targets-slice

check-targets-bank: build/dir_bank/3_gp.odb
	CHECK_LEVEL=dir_bank CHECK_DB=$< CHECK_SETTINGS=flow/dir_bank/setup.tcl \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-bank-damaged: build/dir_bank/3_gp.odb
	@mkdir -p build/ci
	FAULT_IN=$< FAULT_OUT=build/ci/rotated_macro.odb $(CHECK_OPENROAD) tests/faults/rotate_macro.tcl
	CHECK_LEVEL=dir_bank CHECK_DB=build/ci/rotated_macro.odb CHECK_SETTINGS=flow/dir_bank/setup.tcl \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-slice: build/dir_slice/3_gp.odb build/dir_bank/3_place.odb
	FLOW_BANK_BUILD=build/dir_bank CHECK_LEVEL=dir_slice CHECK_DB=build/dir_slice/3_gp.odb \
	CHECK_SETTINGS=flow/dir_slice/setup.tcl CHECK_BANK_DB=build/dir_bank/3_place.odb \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

.PHONY: check-targets-bank-final check-targets-slice-final

check-targets-bank-final: build/dir_bank/6_final.odb
	CHECK_STAGE=final CHECK_LEVEL=dir_bank CHECK_DB=$< CHECK_SETTINGS=flow/dir_bank/setup.tcl \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

check-targets-slice-final: build/dir_slice/6_final.odb build/dir_bank/6_final.odb
	FLOW_BANK_BUILD=build/dir_bank CHECK_LEVEL=dir_slice CHECK_DB=build/dir_slice/6_final.odb \
	CHECK_SETTINGS=flow/dir_slice/setup.tcl CHECK_BANK_DB=build/dir_bank/6_final.odb \
	$(CHECK_OPENROAD) scripts/check_targets.tcl
