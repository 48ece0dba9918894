# Cells and flops by unit, both levels synthesized with the hierarchy kept

UNITS_BUILD := build/units

.PHONY: unit-cells

unit-cells:
	@rm -f $(UNITS_BUILD)/unit_cells.txt $(UNITS_BUILD)/unit_cells.rst $(UNITS_BUILD)/*/unit_yosys_stat.txt
	@mkdir -p $(UNITS_BUILD)/dir_bank $(UNITS_BUILD)/dir_slice
	FLOW_ROOT=$(CURDIR) FLOW_DESIGN=dir_bank FLOW_OUT=$(UNITS_BUILD)/dir_bank \
	FLOW_ABC_TARGET_PS=$(ABC_TARGET_PS) FLOW_BLACKBOXES="$(SRAM_MODELS)" FLOW_RTL="$(filter %.v,$(BANK_RTL))" \
	yosys -c scripts/unit_cells.tcl $(call logged,$(UNITS_BUILD)/dir_bank/unit_cells.log)
	FLOW_ROOT=$(CURDIR) FLOW_DESIGN=dir_slice FLOW_OUT=$(UNITS_BUILD)/dir_slice \
	FLOW_ABC_TARGET_PS=$(ABC_TARGET_PS) FLOW_BLACKBOXES="$(SLICE_BLACKBOXES)" FLOW_RTL="$(filter %.v,$(SLICE_RTL))" \
	yosys -c scripts/unit_cells.tcl $(call logged,$(UNITS_BUILD)/dir_slice/unit_cells.log)
	tclsh scripts/unit_cells_report.tcl -out $(UNITS_BUILD) \
	  dir_bank=$(UNITS_BUILD)/dir_bank/unit_yosys_stat.txt dir_slice=$(UNITS_BUILD)/dir_slice/unit_yosys_stat.txt
