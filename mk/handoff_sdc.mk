# Self-contained hand-off SDC per mode and level, from the routed databases
# Inputs from the flow are named by absolute path, as in the checks, so that
# these rules never start a flow stage. For another database of the same
# level, give its files on the command line, for example:
#   make handoff-sdc-slice SDC_SLICE_DB=OTHER/6_final.odb SDC_SLICE_NETLIST=OTHER/6_final.v \
#     SDC_SLICE_SPEF=OTHER/views/dir_slice_CORNER.spef

SDC_OUT ?= build/handoff
SDC_WORK ?= build/handoff_sdc
SDC_COMMITTED := handoff/sdc
SDC_MODES ?= func mbist shift
SDC_CORNERS ?= ss ff tt
SDC_THREADS ?= $(NUM_THREADS)
SDC_SCRIPTS := scripts/handoff_sdc.tcl scripts/handoff_sdc_source.tcl scripts/handoff_sdc_read.tcl \
	flow/common/kit_asap7.tcl flow/common/openroad.tcl flow/common/backend.tcl

SDC_BANK_DB ?= build/dir_bank/6_final.odb
SDC_BANK_NETLIST ?= build/dir_bank/6_final.v
SDC_BANK_SPEF ?= build/dir_bank/views/dir_bank_CORNER.spef
SDC_BANK_CONFIG ?= signoff/dir_bank.toml

SDC_SLICE_DB ?= build/dir_slice/6_final.odb
SDC_SLICE_NETLIST ?= build/dir_slice/6_final.v
SDC_SLICE_SPEF ?= build/dir_slice/views/dir_slice_CORNER.spef
SDC_SLICE_CONFIG ?= signoff/dir_slice.toml
SDC_SLICE_LIBS ?= ss build/dir_bank/views/dir_bank_slow.lib ff build/dir_bank/views/dir_bank_fast.lib \
	tt build/dir_bank/views/dir_bank_typical.lib

# sdc_corner_files spef-pattern
sdc_corner_files = $(abspath $(foreach corner,$(SDC_CORNERS),$(subst CORNER,$(corner),$(1))))

SDC_BANK_FILES := $(foreach mode,$(SDC_MODES),$(SDC_OUT)/dir_bank/dir_bank_$(mode).sdc)
SDC_SLICE_FILES := $(foreach mode,$(SDC_MODES),$(SDC_OUT)/dir_slice/dir_slice_$(mode).sdc)

.PHONY: handoff-sdc handoff-sdc-bank handoff-sdc-slice handoff-sdc-copy handoff-sdc-check handoff-sdc-read

handoff-sdc: handoff-sdc-bank handoff-sdc-slice
handoff-sdc-bank: $(SDC_BANK_FILES)
handoff-sdc-slice: $(SDC_SLICE_FILES)

$(SDC_BANK_FILES) &: $(abspath $(SDC_BANK_DB) $(SDC_BANK_NETLIST)) $(call sdc_corner_files,$(SDC_BANK_SPEF)) \
  $(SDC_BANK_CONFIG) $(BANK_SDC_FILES) $(SDC_SCRIPTS)
	tclsh scripts/handoff_sdc.tcl -level dir_bank -db $(SDC_BANK_DB) -netlist $(SDC_BANK_NETLIST) \
	  -spef $(SDC_BANK_SPEF) -config $(SDC_BANK_CONFIG) -modes "$(SDC_MODES)" -corners "$(SDC_CORNERS)" \
	  -out $(SDC_OUT)/dir_bank -work $(SDC_WORK)/dir_bank -threads $(SDC_THREADS)

$(SDC_SLICE_FILES) &: $(abspath $(SDC_SLICE_DB) $(SDC_SLICE_NETLIST) $(filter %.lib,$(SDC_SLICE_LIBS))) \
  $(call sdc_corner_files,$(SDC_SLICE_SPEF)) $(SDC_SLICE_CONFIG) $(SLICE_SDC_FILES) $(SDC_SCRIPTS)
	tclsh scripts/handoff_sdc.tcl -level dir_slice -db $(SDC_SLICE_DB) -netlist $(SDC_SLICE_NETLIST) \
	  -spef $(SDC_SLICE_SPEF) -config $(SDC_SLICE_CONFIG) -libs "$(SDC_SLICE_LIBS)" -modes "$(SDC_MODES)" \
	  -corners "$(SDC_CORNERS)" -out $(SDC_OUT)/dir_slice -work $(SDC_WORK)/dir_slice -threads $(SDC_THREADS)

# Committed copies
# CI has no routed database, so the generated files are committed for its
# read test. handoff-sdc-check times the committed copies on the routed
# databases again, which shows whether they are still current.
handoff-sdc-copy: $(SDC_BANK_FILES) $(SDC_SLICE_FILES)
	@mkdir -p $(SDC_COMMITTED)
	cp $^ $(SDC_COMMITTED)/

handoff-sdc-check:
	tclsh scripts/handoff_sdc.tcl -level dir_bank -db $(SDC_BANK_DB) -netlist $(SDC_BANK_NETLIST) \
	  -spef $(SDC_BANK_SPEF) -config $(SDC_BANK_CONFIG) -modes "$(SDC_MODES)" -corners "$(SDC_CORNERS)" \
	  -out $(SDC_COMMITTED) -work $(SDC_WORK)/committed_dir_bank -threads $(SDC_THREADS) -check
	tclsh scripts/handoff_sdc.tcl -level dir_slice -db $(SDC_SLICE_DB) -netlist $(SDC_SLICE_NETLIST) \
	  -spef $(SDC_SLICE_SPEF) -config $(SDC_SLICE_CONFIG) -libs "$(SDC_SLICE_LIBS)" -modes "$(SDC_MODES)" \
	  -corners "$(SDC_CORNERS)" -out $(SDC_COMMITTED) -work $(SDC_WORK)/committed_dir_slice -threads $(SDC_THREADS) -check

# CI: the committed copies in plain OpenSTA on the synthesized netlists
handoff-sdc-read: $(CURDIR)/build/dir_bank/1_synth.v $(CURDIR)/build/dir_slice/1_synth.v
	HANDOFF_SDC_TEST_DIR=$(SDC_WORK)/read tclsh tests/handoff_sdc/read_test.tcl
