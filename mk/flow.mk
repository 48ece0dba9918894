# Physical flow: synthesis to placement for dir_bank and dir_slice

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BANK_BUILD := build/dir_bank
SLICE_BUILD := build/dir_slice
FLOW_COMMON := flow/common/kit_asap7.tcl flow/common/openroad.tcl
SRAM_MODELS := fakeram_256x128 fakeram7_64x256
BANK_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.vh))
SLICE_RTL ?= $(BANK_RTL)
# ABC's delay model has no wires, setup time, uncertainty or derates, so it is
# given 60% of the 1000 ps period. At the full period the bank's lookup paths
# came out 250 ps slower for the same area.
ABC_TARGET_PS := 600

BANK_SDC := constraints/dir_bank/flow.sdc
SLICE_SDC := constraints/dir_slice/flow.sdc
BANK_SDC_FILES = $(sort $(wildcard constraints/dir_bank/*.sdc))
SLICE_SDC_FILES = $(sort $(wildcard constraints/dir_slice/*.sdc))
SCAN_FILES := flow/scan/swap.tcl flow/scan/stitch.tcl

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)

# A stage reruns only when the content of its inputs changes. Its stamp file
# holds a hash of those inputs and of the settings, and is rewritten only when
# the hash differs, so make's date check sees content changes alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@set -o pipefail; { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

# Keep each tool's output in its log and show the end of it on failure.
logged = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

.PHONY: bank-synth bank-floorplan bank-gp bank-place bank-abstract bank-modes
.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-modes

# dir_bank

bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-gp: $(BANK_BUILD)/3_gp.odb
bank-place: $(BANK_BUILD)/3_place.odb bank-modes
bank-abstract: $(BANK_BUILD)/dir_bank.lef $(BANK_BUILD)/dir_bank_ss.lib $(BANK_BUILD)/dir_bank_ff.lib

$(BANK_BUILD)/1_synth.stamp: FORCE
	$(call content_stamp,$@,$(BANK_RTL) flow/synth/synth.tcl $(FLOW_COMMON),$(ABC_TARGET_PS) $(SRAM_MODELS))

$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/1_synth.stamp
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	FLOW_ROOT=$(CURDIR) FLOW_DESIGN=dir_bank FLOW_OUT=$(BANK_BUILD) \
	FLOW_ABC_TARGET_PS=$(ABC_TARGET_PS) FLOW_BLACKBOXES="$(SRAM_MODELS)" FLOW_RTL="$(filter %.v,$(BANK_RTL))" \
	yosys -c flow/synth/synth.tcl $(call logged,$(BANK_BUILD)/logs/1_synth.log)
	FLOW_ROOT=$(CURDIR) FLOW_OUT=$(BANK_BUILD) tclsh scripts/flow_synth_stat.tcl

$(BANK_BUILD)/2_floorplan.stamp: $(BANK_BUILD)/1_synth.v FORCE
	$(call content_stamp,$@,$< $(FLOW_COMMON) flow/dir_bank/setup.tcl flow/dir_bank/floorplan.tcl \
	  flow/dir_bank/pdn.tcl $(BANK_SDC_FILES) $(SCAN_FILES) scripts/flow_picture.py,)

$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/2_floorplan.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BANK_BUILD) FLOW_SDC=$(BANK_SDC) \
	$(OPENROAD) flow/dir_bank/floorplan.tcl $(call logged,$(BANK_BUILD)/logs/2_floorplan.log)

$(BANK_BUILD)/3_gp.stamp: $(BANK_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< $(FLOW_COMMON) flow/dir_bank/setup.tcl flow/dir_bank/global_place.tcl flow/common/spares.tcl \
	  $(BANK_SDC_FILES) $(SCAN_FILES),$(NUM_THREADS))

$(BANK_BUILD)/3_gp.odb: $(BANK_BUILD)/3_gp.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BANK_BUILD) FLOW_SDC=$(BANK_SDC) \
	$(OPENROAD) flow/dir_bank/global_place.tcl $(call logged,$(BANK_BUILD)/logs/3_gp.log)

$(BANK_BUILD)/3_place.stamp: $(BANK_BUILD)/3_gp.odb FORCE
	$(call content_stamp,$@,$< $(FLOW_COMMON) flow/dir_bank/setup.tcl flow/dir_bank/place.tcl \
	  $(BANK_SDC_FILES) scripts/flow_picture.py,$(NUM_THREADS))

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/3_place.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BANK_BUILD) FLOW_SDC=$(BANK_SDC) \
	$(OPENROAD) flow/dir_bank/place.tcl $(call logged,$(BANK_BUILD)/logs/3_place.log)

bank-modes: $(BANK_BUILD)/3_place.odb
	for mode in func mbist shift; do \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BANK_BUILD) FLOW_LEVEL=dir_bank FLOW_MODE=$$mode FLOW_STAGE=3_place \
	  $(OPENROAD) flow/common/mode_timing.tcl $(call logged,$(BANK_BUILD)/logs/3_place_$$mode.log); \
	done

# Timing views are written one corner a session, because with both corners
# loaded the fast view takes the slow clock-to-output.
$(BANK_BUILD)/abstract.stamp: $(BANK_BUILD)/3_place.odb FORCE
	$(call content_stamp,$@,$< $(FLOW_COMMON) flow/dir_bank/setup.tcl flow/dir_bank/abstract.tcl flow/common/timing_model.tcl $(BANK_SDC_FILES),)

$(BANK_BUILD)/dir_bank.lef: $(BANK_BUILD)/abstract.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BANK_BUILD) FLOW_CORNER=ss FLOW_VIEW=lef \
	$(OPENROAD) flow/dir_bank/abstract.tcl $(call logged,$(BANK_BUILD)/logs/abstract_lef.log)

$(BANK_BUILD)/dir_bank_%.lib: $(BANK_BUILD)/abstract.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BANK_BUILD) FLOW_CORNER=$* FLOW_VIEW=lib \
	$(OPENROAD) flow/dir_bank/abstract.tcl $(call logged,$(BANK_BUILD)/logs/abstract_$*.log)

# dir_slice
# The banks are black boxes in synthesis and their abstracts from placement at
# the floorplan and after.

SLICE_BLACKBOXES := dir_bank $(SRAM_MODELS)
BANK_VIEWS := $(BANK_BUILD)/dir_bank.lef $(BANK_BUILD)/dir_bank_ss.lib $(BANK_BUILD)/dir_bank_ff.lib

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-gp: $(SLICE_BUILD)/3_gp.odb
slice-place: $(SLICE_BUILD)/3_place.odb slice-modes

$(SLICE_BUILD)/1_synth.stamp: FORCE
	$(call content_stamp,$@,$(SLICE_RTL) flow/synth/synth.tcl $(FLOW_COMMON),$(ABC_TARGET_PS) $(SLICE_BLACKBOXES))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.stamp
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	FLOW_ROOT=$(CURDIR) FLOW_DESIGN=dir_slice FLOW_OUT=$(SLICE_BUILD) \
	FLOW_ABC_TARGET_PS=$(ABC_TARGET_PS) FLOW_BLACKBOXES="$(SLICE_BLACKBOXES)" FLOW_RTL="$(filter %.v,$(SLICE_RTL))" \
	yosys -c flow/synth/synth.tcl $(call logged,$(SLICE_BUILD)/logs/1_synth.log)
	FLOW_ROOT=$(CURDIR) FLOW_OUT=$(SLICE_BUILD) tclsh scripts/flow_synth_stat.tcl

# The floorplan reads the bank's timing views as well as its LEF, so it waits for all three.
$(SLICE_BUILD)/2_floorplan.stamp: $(SLICE_BUILD)/1_synth.v $(BANK_VIEWS) FORCE
	$(call content_stamp,$@,$(SLICE_BUILD)/1_synth.v $(BANK_VIEWS) $(FLOW_COMMON) \
	  flow/dir_slice/setup.tcl flow/dir_slice/floorplan.tcl flow/dir_slice/pdn.tcl $(SLICE_SDC_FILES) $(SCAN_FILES),)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BANK_BUILD) \
	$(OPENROAD) flow/dir_slice/floorplan.tcl $(call logged,$(SLICE_BUILD)/logs/2_floorplan.log)

$(SLICE_BUILD)/3_gp.stamp: $(SLICE_BUILD)/2_floorplan.odb $(BANK_VIEWS) FORCE
	$(call content_stamp,$@,$< $(BANK_VIEWS) $(FLOW_COMMON) flow/dir_slice/setup.tcl \
	  flow/dir_slice/global_place.tcl flow/common/spares.tcl $(SLICE_SDC_FILES) $(SCAN_FILES),$(NUM_THREADS))

$(SLICE_BUILD)/3_gp.odb: $(SLICE_BUILD)/3_gp.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BANK_BUILD) \
	$(OPENROAD) flow/dir_slice/global_place.tcl $(call logged,$(SLICE_BUILD)/logs/3_gp.log)

$(SLICE_BUILD)/3_place.stamp: $(SLICE_BUILD)/3_gp.odb FORCE
	$(call content_stamp,$@,$< $(BANK_VIEWS) $(FLOW_COMMON) flow/dir_slice/setup.tcl \
	  flow/dir_slice/place.tcl $(SLICE_SDC_FILES) scripts/flow_picture.py,$(NUM_THREADS))

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_place.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BANK_BUILD) \
	$(OPENROAD) flow/dir_slice/place.tcl $(call logged,$(SLICE_BUILD)/logs/3_place.log)

slice-modes: $(SLICE_BUILD)/3_place.odb
	for mode in func mbist shift; do \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(SLICE_BUILD) FLOW_LEVEL=dir_slice FLOW_MODE=$$mode FLOW_STAGE=3_place \
	  FLOW_BANK_BUILD=$(BANK_BUILD) $(OPENROAD) flow/common/mode_timing.tcl \
	  $(call logged,$(SLICE_BUILD)/logs/3_place_$$mode.log); \
	done
