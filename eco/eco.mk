# Release 1.2: the BIST failure record, as an ECO of release 1.1's routed top
# The frozen RTL, bench and model stay as they are. The patches in eco/ are
# applied to a copy under build/eco/src, which the ECO's synthesis, its
# sign-off configuration and its checks read.

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*.v rtl/*.vh model/*.sv tb/*.sv tb/*.svh tb/macros/*.v))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/rtl/dir_slice.v
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_SOURCE)/source.stamp: FORCE
	$(call content_stamp,$@,$(ECO_BASE) $(ECO_PATCHES),)

$(ECO_SOURCE)/rtl/dir_slice.v: $(ECO_SOURCE)/source.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the same script and settings as the top
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v))

$(ECO_BUILD)/1_synth.stamp: $(ECO_SOURCE)/rtl/dir_slice.v FORCE
	$(call content_stamp,$@,$(ECO_RTL) flow/synth/synth.tcl $(FLOW_COMMON),$(ABC_TARGET_PS) $(SLICE_BLACKBOXES))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	FLOW_ROOT=$(CURDIR) FLOW_DESIGN=dir_slice FLOW_OUT=$(ECO_BUILD) \
	FLOW_ABC_TARGET_PS=$(ABC_TARGET_PS) FLOW_BLACKBOXES="$(SLICE_BLACKBOXES)" FLOW_RTL="$(ECO_RTL)" \
	yosys -c flow/synth/synth.tcl $(call logged,$(ECO_BUILD)/logs/1_synth.log)
	FLOW_ROOT=$(CURDIR) FLOW_OUT=$(ECO_BUILD) tclsh scripts/flow_synth_stat.tcl

# The ECO on release 1.1's routed top, then the top's final stage, stream and
# views as for release 1.1. The bank is not touched.
ECO_START := $(BACKEND_SLICE)/6_final.odb
ECO_START_FILES := $(ECO_START) $(BACKEND_SLICE)/scan_chains.txt \
	$(SLICE_VIEW_DIR)/dir_slice_ss.spef $(SLICE_VIEW_DIR)/dir_slice_ff.spef
ECO_VIEW_DIR := $(ECO_BUILD)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/dir_slice.lef $(foreach corner,slow fast typical,$(ECO_VIEW_DIR)/dir_slice_$(corner).lib)

.PHONY: eco eco-views

eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/6_final_modes.txt
eco-views: $(ECO_VIEWS)

$(ECO_BUILD)/5_0_eco.stamp: $(ECO_BUILD)/1_synth.v $(ECO_START) FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/1_synth.v $(ECO_START_FILES) $(SLICE_BANK_VIEWS) eco/bist_diag.tcl eco/netlist.tcl \
	  $(BACKEND_COMMON) flow/dir_slice/setup.tcl $(SLICE_SDC_FILES),$(NUM_THREADS))

$(ECO_BUILD)/5_0_eco.odb: $(ECO_BUILD)/5_0_eco.stamp
	@mkdir -p $(ECO_BUILD)/logs
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	ECO_START=$(ECO_START) ECO_START_CHAINS=$(BACKEND_SLICE)/scan_chains.txt ECO_NETLIST=$(ECO_BUILD)/1_synth.v \
	ECO_START_SPEF=$(SLICE_VIEW_DIR)/dir_slice_CORNER.spef ECO_LOG=$(ECO_BUILD)/logs/5_0_eco.log \
	$(OPENROAD) eco/bist_diag.tcl $(call logged,$(ECO_BUILD)/logs/5_0_eco.log)

# Second round: hold on the ECO's own nets, on the routed database
$(ECO_BUILD)/5_eco.stamp: $(ECO_BUILD)/5_0_eco.odb FORCE
	$(call content_stamp,$@,$< $(ECO_BUILD)/5_0_eco_ss.spef $(ECO_BUILD)/5_0_eco_ff.spef $(SLICE_BANK_VIEWS) \
	  eco/bist_diag_fix.tcl $(BACKEND_COMMON) flow/dir_slice/setup.tcl $(SLICE_SDC_FILES),$(NUM_THREADS))

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/5_eco.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	ECO_LOG=$(ECO_BUILD)/logs/5_eco.log $(OPENROAD) eco/bist_diag_fix.tcl $(call logged,$(ECO_BUILD)/logs/5_eco.log)

$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/5_eco.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/dir_slice/setup.tcl flow/dir_slice/finish.tcl scripts/tree_picture.py \
	  $(SLICE_SDC_FILES),$(NUM_THREADS))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	$(OPENROAD) flow/dir_slice/finish.tcl $(call logged,$(ECO_BUILD)/logs/6_final.log)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(BACKEND_BANK)/6_final.gds scripts/stream_gds.py
	$(call stream_gds,dir_slice,$(ECO_BUILD),$(BANK_VIEW_DIR)/dir_bank.lef,$(BACKEND_BANK)/6_final.gds)

$(ECO_BUILD)/reports/6_final_modes.txt: $(ECO_BUILD)/6_final.odb flow/common/stage_timing.tcl
	$(call stage_modes,dir_slice,$(ECO_BUILD),6_final,FLOW_BANK_BUILD=$(BACKEND_BANK) \
	  FLOW_MODEL_LIBS="$(SLICE_MODEL_LIBS)" FLOW_SPEF=$(ECO_VIEW_DIR)/dir_slice_CORNER.spef)

$(ECO_VIEW_DIR)/dir_slice.lef: $(ECO_BUILD)/6_final.odb
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BUILD) FLOW_BANK_BUILD=$(BACKEND_BANK) FLOW_VIEW=lef \
	$(OPENROAD) flow/dir_slice/finish.tcl $(call logged,$(ECO_BUILD)/logs/6_view_lef.log)

$(ECO_VIEW_DIR)/dir_slice_%.lib: $(ECO_BUILD)/6_final.odb constraints/dir_slice/view.sdc flow/common/timing_model.tcl $(SLICE_BANK_VIEWS)
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BUILD) FLOW_BANK_BUILD=$(BACKEND_BANK) FLOW_VIEW=lib \
	FLOW_CORNER=$(call view_corner,$*) \
	$(OPENROAD) flow/dir_slice/finish.tcl $(call logged,$(ECO_BUILD)/logs/6_view_$*.log)

# Floorplan and scan targets of the ECO'd top
# The databases are named by absolute path, so that the check never starts
# the ECO.
.PHONY: check-targets-eco-final

check-targets-eco-final: $(CURDIR)/build/eco/6_final.odb $(CURDIR)/build/dir_bank/6_final.odb
	FLOW_BANK_BUILD=build/dir_bank CHECK_LEVEL=dir_slice CHECK_DB=build/eco/6_final.odb \
	CHECK_SETTINGS=flow/dir_slice/setup.tcl CHECK_BANK_DB=build/dir_bank/6_final.odb \
	$(CHECK_OPENROAD) scripts/check_targets.tcl

# Picture of the spine with the ECO's cells
.PHONY: eco-picture

eco-picture: $(ECO_BUILD)/reports/eco_spine.png

$(ECO_BUILD)/reports/eco_spine.png: $(ECO_BUILD)/6_final.odb eco/picture.tcl eco/picture.py
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(ECO_BUILD) \
	openroad -exit -no_init -no_splash eco/picture.tcl $(call logged,$(ECO_BUILD)/logs/eco_picture.log)
