# Project checks: scan flush, reset X check, flat timing and clock slew

CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Flow outputs are named by absolute path. Make then compares their dates but
# never finds the flow's rules for them, so a check never starts the flow.
CHECKS_BANK := $(CURDIR)/build/dir_bank
CHECKS_SLICE := $(CURDIR)/build/dir_slice

# Netlists and parasitics
# Until the levels are routed, the checks read netlists and placement-estimated
# SPEF written from the placed databases, with ideal clocks. For the final
# netlists, give these on the command line.
BANK_NETLIST ?= $(CHECKS_BUILD)/dir_bank_place.v
SLICE_NETLIST ?= $(CHECKS_BUILD)/dir_slice_place.v
BANK_SPEF ?= $(CHECKS_BUILD)/dir_bank_place.spef
SLICE_SPEF ?= $(CHECKS_BUILD)/dir_slice_place.spef
CHECKS_CLOCKS ?= ideal
CHECKS_PARASITICS ?= placement estimate

BANK_SYNTH := $(CHECKS_BANK)/1_synth.v
SLICE_SYNTH := $(CHECKS_SLICE)/1_synth.v
BANK_CHAINS := $(CHECKS_BANK)/scan_chains.txt
SLICE_CHAINS := $(CHECKS_SLICE)/scan_chains.txt
CHECKS_RTL := $(sort $(wildcard rtl/*.v))

# Only the files exported here are prerequisites, so that a final netlist or
# SPEF from the flow is read as it is and never remade by a check.
CHECKS_EXPORTS = $(filter $(CHECKS_BUILD)/%,$(1))

.PHONY: scan-flush-bank scan-flush-slice reset-xcheck-bank reset-xcheck-slice flat-timing flat-timing-unconstrained clock-slew

# Placed levels
# The commands go through a file, because openroad reading them from a pipe
# carries on after an error. The estimate needs Liberty for its units, and
# takes the platform's layer RC with clock wires on M5, as the flow does.
$(CHECKS_BUILD)/%_place.v $(CHECKS_BUILD)/%_place.spef: $(CURDIR)/build/%/3_place.odb
	@mkdir -p $(CHECKS_BUILD)
	printf '%s\n' 'source flow/common/kit_asap7.tcl' \
	  'foreach vt {lvt rvt slvt} { foreach lib [kit_libs ss $$vt] { read_liberty $$lib } }' \
	  'foreach master $$macro_masters { read_liberty [macro_lib $$master] }' \
	  'read_db $<' \
	  'write_verilog $(CHECKS_BUILD)/$*_place.v' \
	  'source $$rc_script' \
	  'set_wire_rc -clock -layer M5' \
	  'estimate_parasitics -placement -spef_file $(CHECKS_BUILD)/$*_place.spef' \
	  > $(CHECKS_BUILD)/$*_place_export.tcl
	openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS) $(CHECKS_BUILD)/$*_place_export.tcl \
	  > $(CHECKS_BUILD)/$*_place_export.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/$*_place_export.log; exit 1; }

# Cell models
# The kit's models come in RVT only, so each is copied for the L and SL
# flavours. Flop outputs get 10 ps, because a zero-delay flop behind a shorter
# branch of the clock tree would feed the next flop in the same edge. The
# asynchronous flop is left out, since no flop of the design may have one.
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
KIT_FIXES := -e '/^module DFFASRHQNx1_/,/^endmodule/d' -e 's/^\tbuf (\(QN\?\), /\tbuf \#(0.01) (\1, /'

$(CHECKS_BUILD)/asap7_cells.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  cat $^ | sed $(KIT_FIXES) -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/"; \
	done > $@

# The reset check's copy also reports every clock gate whose output turns unknown.
$(CHECKS_BUILD)/asap7_cells_xcheck.v: $(KIT_MODELS) scripts/reset_xcheck.vh
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  cat $(KIT_MODELS) | sed $(KIT_FIXES) -e '/^\tand (GCLK, delayed_CLK, int_fwire_IQ);/r scripts/reset_xcheck.vh' \
	    -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/"; \
	done > $@

# Macro models
# Icarus has no string getc, so the stuck-cell injection of the bench's models
# is cut out of this copy. Without +sram_fault the models behave the same.
CHECKS_MACROS := $(CHECKS_BUILD)/macros.v

$(CHECKS_MACROS): $(sort $(wildcard tb/macros/*.v))
	@mkdir -p $(@D)
	sed -e '/^    initial begin$$/,/^    end$$/d' -e '/^    function automatic bit has_part/,/^    endfunction$$/d' $^ > $@

# Scan flush
scan-flush-bank: $(CHECKS_BUILD)/asap7_cells.v $(CHECKS_MACROS) $(call CHECKS_EXPORTS,$(BANK_NETLIST))
	tclsh scripts/scan_flush.tcl -level dir_bank -work $(CHECKS_BUILD)/scan_flush_bank \
	  -cells $(CHECKS_BUILD)/asap7_cells.v -macros $(CHECKS_MACROS) -netlist $(BANK_NETLIST) -chains $(BANK_CHAINS)

scan-flush-slice: $(CHECKS_BUILD)/asap7_cells.v $(CHECKS_MACROS) $(call CHECKS_EXPORTS,$(BANK_NETLIST) $(SLICE_NETLIST))
	tclsh scripts/scan_flush.tcl -level dir_slice -work $(CHECKS_BUILD)/scan_flush_slice \
	  -cells $(CHECKS_BUILD)/asap7_cells.v -macros $(CHECKS_MACROS) -netlist $(SLICE_NETLIST) -chains $(SLICE_CHAINS) \
	  -bank_netlist $(BANK_NETLIST) -bank_chains $(BANK_CHAINS)

# Reset X check of the RTL, the synthesized netlist and the netlist above
# Every view runs, and the target fails if one of them does.
reset-xcheck-bank: $(CHECKS_BUILD)/asap7_cells_xcheck.v $(CHECKS_MACROS) $(call CHECKS_EXPORTS,$(BANK_NETLIST))
	status=0; \
	for view in "rtl:$(CHECKS_RTL)" "synth:$(BANK_SYNTH)" "netlist:$(BANK_NETLIST)"; do \
	  tclsh scripts/reset_xcheck.tcl -level dir_bank -view $${view%%:*} -work $(CHECKS_BUILD)/reset_xcheck_bank_$${view%%:*} \
	    -cells $< -macros $(CHECKS_MACROS) -sources "$${view#*:}" -include rtl || status=1; \
	done; \
	exit $$status

reset-xcheck-slice: $(CHECKS_BUILD)/asap7_cells_xcheck.v $(CHECKS_MACROS) $(call CHECKS_EXPORTS,$(BANK_NETLIST) $(SLICE_NETLIST))
	status=0; \
	for view in "rtl:$(CHECKS_RTL)" "synth:$(SLICE_SYNTH) $(BANK_SYNTH)" "netlist:$(SLICE_NETLIST) $(BANK_NETLIST)"; do \
	  tclsh scripts/reset_xcheck.tcl -level dir_slice -view $${view%%:*} -work $(CHECKS_BUILD)/reset_xcheck_slice_$${view%%:*} \
	    -cells $< -macros $(CHECKS_MACROS) -sources "$${view#*:}" -include rtl || status=1; \
	done; \
	exit $$status

# Timing across both levels
flat-timing: $(call CHECKS_EXPORTS,$(BANK_NETLIST) $(SLICE_NETLIST) $(BANK_SPEF) $(SLICE_SPEF))
	tclsh scripts/flat_timing.tcl -work $(CHECKS_BUILD)/flat_timing \
	  -top_netlist $(SLICE_NETLIST) -bank_netlist $(BANK_NETLIST) -top_spef $(SLICE_SPEF) -bank_spef $(BANK_SPEF) \
	  -clocks $(CHECKS_CLOCKS) -parasitics "$(CHECKS_PARASITICS)"

# The same without parasitics on a configuration whose one mode gives the
# ports no budgets, which must fail on unconstrained endpoints
flat-timing-unconstrained: $(call CHECKS_EXPORTS,$(BANK_NETLIST) $(SLICE_NETLIST))
	tclsh scripts/flat_timing.tcl -work $(CHECKS_BUILD)/flat_timing_unconstrained -config tests/cases/flat_no_port_budgets.toml \
	  -top_netlist $(SLICE_NETLIST) -bank_netlist $(BANK_NETLIST) -clocks $(CHECKS_CLOCKS)

# Clock slew
# CLOCK_SLEW_SDC is read after the SDC files of every mode, for example a
# tighter limit to see the check fail.
CLOCK_SLEW_BANK_CONFIG ?= signoff/dir_bank.toml
CLOCK_SLEW_TOP_CONFIG ?= signoff/dir_slice.toml
CLOCK_SLEW_SDC ?=

clock-slew: $(call CHECKS_EXPORTS,$(BANK_NETLIST) $(SLICE_NETLIST) $(BANK_SPEF) $(SLICE_SPEF))
	tclsh scripts/clock_slew.tcl -work $(CHECKS_BUILD)/clock_slew \
	  -top_netlist $(SLICE_NETLIST) -bank_netlist $(BANK_NETLIST) -top_spef $(SLICE_SPEF) -bank_spef $(BANK_SPEF) \
	  -bank_config $(CLOCK_SLEW_BANK_CONFIG) -top_config $(CLOCK_SLEW_TOP_CONFIG) -extra_sdc "$(CLOCK_SLEW_SDC)"
