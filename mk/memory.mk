# Memory checks on the final netlists: macro pin timing and BIST

# Both targets read the same netlist and SPEF variables as the flat timing,
# but only the routed levels, so the placement views of the checks are refused.
MEMORY_FINAL_ONLY = $(if $(call CHECKS_EXPORTS,$($(1))),$(error $@ reads the routed levels, give $(1) on the command line))

.PHONY: memory-paths bist-netlist

# Macro pin timing at SS in func and mbist
memory-paths:
	$(foreach name,BANK_NETLIST SLICE_NETLIST BANK_SPEF SLICE_SPEF,$(call MEMORY_FINAL_ONLY,$(name)))
	tclsh scripts/memory_paths.tcl -work $(CHECKS_BUILD)/memory_paths \
	  -top_netlist $(SLICE_NETLIST) -bank_netlist $(BANK_NETLIST) -top_spef $(SLICE_SPEF) -bank_spef $(BANK_SPEF)

# BIST through the request port, clean and with stuck cells
# The faults cover every bank, both macro types and both stuck values, with
# the first row and bit of a P1 and the last of an S.
BIST_WORK ?= $(CHECKS_BUILD)/bist_netlist
BIST_OUT ?= $(HANDOFF)/bist
BIST_SEED ?= 1
BIST_DIAG ?= 1
BIST_SPREAD := u_bank0.u_sram_p0:200:17:1,u_bank1.u_sram_s:63:255:0,u_bank2.u_sram_p1:0:0:1,u_bank3.u_sram_s:5:100:1

# BIST_DIAG is read after each run, and its fault sets put the first failing
# compare in a north and a south bank, at either stuck value. The second set
# holds three stuck-at-1 cells in row 37, where macro 4 must win, and a
# stuck-at-0 cell in macro 0 that fails later.
BIST_TIE := u_bank0.u_sram_p0:3:0:0,u_bank1.u_sram_p1:37:5:1,u_bank2.u_sram_s:37:200:1,u_bank3.u_sram_p1:37:90:1
BIST_SOUTH := u_bank3.u_sram_s:63:255:0
BIST_NORTH := u_bank0.u_sram_p0:255:127:0
BIST_FAULTS ?= $(if $(filter 1,$(BIST_DIAG)),$(BIST_SPREAD) $(BIST_TIE) $(BIST_SOUTH) $(BIST_NORTH),$(BIST_SPREAD))

bist-netlist: $(CHECKS_BUILD)/asap7_cells.v
	$(foreach name,BANK_NETLIST SLICE_NETLIST,$(call MEMORY_FINAL_ONLY,$(name)))
	tclsh scripts/bist_netlist.tcl -work $(BIST_WORK) -out $(BIST_OUT) -cells $(CHECKS_BUILD)/asap7_cells.v \
	  -netlist $(SLICE_NETLIST) -bank_netlist $(BANK_NETLIST) -faults "$(BIST_FAULTS)" -seed $(BIST_SEED) \
	  -diag $(BIST_DIAG)
