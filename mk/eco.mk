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
