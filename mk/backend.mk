# Physical flow: clock tree to GDS and hand-off views for dir_bank and dir_slice
# This file is read before mk/flow.mk, so paths in rule lines are spelled out
# here. Recipes use flow.mk's OPENROAD, content_stamp and logged. The thread
# count is part of every stamp: the placer, the tree builder and the router
# give the same result again only at the same count, so a database built at
# another count is rebuilt.

BACKEND_BANK := build/dir_bank
BACKEND_SLICE := build/dir_slice
BACKEND_COMMON := flow/common/kit_asap7.tcl flow/common/openroad.tcl flow/common/backend.tcl
BANK_VIEW_DIR := build/dir_bank/views
SLICE_VIEW_DIR := build/dir_slice/views
HANDOFF := build/handoff
STAGE_MODES := func mbist shift
KIT_DIR = $(FLOW_HOME)/platforms/asap7

# Bank views as the top reads them, by flow corner
SLICE_MODEL_LIBS = ss $(BANK_VIEW_DIR)/dir_bank_slow.lib ff $(BANK_VIEW_DIR)/dir_bank_fast.lib
SLICE_BANK_VIEWS := $(BANK_VIEW_DIR)/dir_bank.lef $(BANK_VIEW_DIR)/dir_bank_slow.lib \
	$(BANK_VIEW_DIR)/dir_bank_fast.lib $(BANK_VIEW_DIR)/dir_bank_typical.lib

# Streaming
STREAM_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
STREAM_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# stream level build-dir block-lefs block-gds
define stream_gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/stream_gds.py \
	  -rd def_path=$(2)/6_final.def -rd top=$(1) -rd gds=$(2)/6_final.gds \
	  -rd lefs="$(STREAM_LEFS) $(3)" -rd cell_gds="$(STREAM_GDS)" -rd block_gds="$(4)" \
	  -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd layer_props=$(KIT_DIR)/KLayout/asap7.lyp \
	  -rd picture=$(2)/reports/6_final.png -rd allow_empty='fakeram.*' \
	  $(call logged,$(2)/logs/6_stream.log)
endef

# Every mode of the sign-off configuration at SS and FF, into one table.
# stage_modes level build-dir stage extra-environment
define stage_modes
	@for mode in $(STAGE_MODES); do \
	  FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(2) FLOW_LEVEL=$(1) FLOW_MODE=$$mode FLOW_STAGE=$(3) $(4) \
	  $(OPENROAD) flow/common/stage_timing.tcl $(call logged,$(2)/logs/$(3)_$$mode.log); \
	done
	@for mode in $(STAGE_MODES); do sed "s/^/$$mode /" $(2)/reports/$(3)_$${mode}_timing.txt; done > $@
	@cat $@
endef

.PHONY: bank-cts bank-route bank-final bank-views slice-cts slice-route slice-final slice-views handoff

# dir_bank

bank-cts: $(BACKEND_BANK)/reports/4_cts_modes.txt
bank-route: $(BACKEND_BANK)/5_route.odb
bank-final: $(BACKEND_BANK)/6_final.gds $(BACKEND_BANK)/reports/6_final_modes.txt
bank-views: $(SLICE_BANK_VIEWS)

$(BACKEND_BANK)/4_cts.stamp: $(BACKEND_BANK)/3_place.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/dir_bank/setup.tcl flow/dir_bank/cts.tcl flow/scan/reorder.tcl \
	  $(BANK_SDC_FILES),$(NUM_THREADS))

$(BACKEND_BANK)/4_cts.odb: $(BACKEND_BANK)/4_cts.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_BANK) FLOW_SDC=$(BANK_SDC) \
	$(OPENROAD) flow/dir_bank/cts.tcl $(call logged,$(BACKEND_BANK)/logs/4_cts.log)

$(BACKEND_BANK)/reports/4_cts_modes.txt: $(BACKEND_BANK)/4_cts.odb flow/common/stage_timing.tcl
	$(call stage_modes,dir_bank,$(BACKEND_BANK),4_cts,)

$(BACKEND_BANK)/5_route.stamp: $(BACKEND_BANK)/4_cts.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/dir_bank/setup.tcl flow/dir_bank/route.tcl \
	  $(BANK_SDC_FILES),$(NUM_THREADS))

$(BACKEND_BANK)/5_route.odb: $(BACKEND_BANK)/5_route.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_BANK) FLOW_SDC=$(BANK_SDC) \
	$(OPENROAD) flow/dir_bank/route.tcl $(call logged,$(BACKEND_BANK)/logs/5_route.log)

$(BACKEND_BANK)/5_eco.stamp: $(BACKEND_BANK)/5_route.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/common/eco.tcl flow/common/clock_cleanup.tcl flow/dir_bank/setup.tcl \
	  $(BANK_SDC_FILES),$(NUM_THREADS))

$(BACKEND_BANK)/5_eco.odb: $(BACKEND_BANK)/5_eco.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_BANK) FLOW_SDC=$(BANK_SDC) FLOW_LEVEL=dir_bank \
	$(OPENROAD) flow/common/eco.tcl $(call logged,$(BACKEND_BANK)/logs/5_eco.log)

$(BACKEND_BANK)/6_final.stamp: $(BACKEND_BANK)/5_eco.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/dir_bank/setup.tcl flow/dir_bank/finish.tcl flow/common/spares.tcl scripts/tree_picture.py \
	  $(BANK_SDC_FILES),$(NUM_THREADS))

$(BACKEND_BANK)/6_final.odb: $(BACKEND_BANK)/6_final.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_BANK) FLOW_SDC=$(BANK_SDC) \
	$(OPENROAD) flow/dir_bank/finish.tcl $(call logged,$(BACKEND_BANK)/logs/6_final.log)

$(BACKEND_BANK)/6_final.gds: $(BACKEND_BANK)/6_final.odb scripts/stream_gds.py
	$(call stream_gds,dir_bank,$(BACKEND_BANK),,)

$(BACKEND_BANK)/reports/6_final_modes.txt: $(BACKEND_BANK)/6_final.odb flow/common/stage_timing.tcl
	$(call stage_modes,dir_bank,$(BACKEND_BANK),6_final,FLOW_SPEF=$(BANK_VIEW_DIR)/dir_bank_CORNER.spef)

# Views of the routed bank. Timing models are written one corner a session.
view_corner = $(if $(filter slow,$(1)),ss,$(if $(filter fast,$(1)),ff,tt))

$(BANK_VIEW_DIR)/dir_bank.lef: $(BACKEND_BANK)/6_final.odb
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_BANK) FLOW_VIEW=lef \
	$(OPENROAD) flow/dir_bank/finish.tcl $(call logged,$(BACKEND_BANK)/logs/6_view_lef.log)

$(BANK_VIEW_DIR)/dir_bank_%.lib: $(BACKEND_BANK)/6_final.odb constraints/dir_bank/view.sdc flow/common/timing_model.tcl
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_BANK) FLOW_VIEW=lib FLOW_CORNER=$(call view_corner,$*) \
	$(OPENROAD) flow/dir_bank/finish.tcl $(call logged,$(BACKEND_BANK)/logs/6_view_$*.log)

# dir_slice
# The top is routed against the routed bank's abstract and timed with its
# views, so every stage from the clock tree on depends on them.

slice-cts: $(BACKEND_SLICE)/reports/4_cts_modes.txt
slice-route: $(BACKEND_SLICE)/5_route.odb
slice-final: $(BACKEND_SLICE)/6_final.gds $(BACKEND_SLICE)/reports/6_final_modes.txt

$(BACKEND_SLICE)/4_cts.stamp: $(BACKEND_SLICE)/3_place.odb $(SLICE_BANK_VIEWS) FORCE
	$(call content_stamp,$@,$< $(SLICE_BANK_VIEWS) $(BACKEND_COMMON) flow/dir_slice/setup.tcl \
	  flow/dir_slice/cts.tcl flow/scan/reorder.tcl $(SLICE_SDC_FILES),$(NUM_THREADS))

$(BACKEND_SLICE)/4_cts.odb: $(BACKEND_SLICE)/4_cts.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	$(OPENROAD) flow/dir_slice/cts.tcl $(call logged,$(BACKEND_SLICE)/logs/4_cts.log)

$(BACKEND_SLICE)/reports/4_cts_modes.txt: $(BACKEND_SLICE)/4_cts.odb flow/common/stage_timing.tcl
	$(call stage_modes,dir_slice,$(BACKEND_SLICE),4_cts,FLOW_BANK_BUILD=$(BACKEND_BANK) FLOW_MODEL_LIBS="$(SLICE_MODEL_LIBS)")

$(BACKEND_SLICE)/4_1_clock.stamp: $(BACKEND_SLICE)/4_cts.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/dir_slice/setup.tcl flow/dir_slice/clock_trim.tcl flow/common/clock_cleanup.tcl \
	  $(SLICE_SDC_FILES),$(NUM_THREADS))

$(BACKEND_SLICE)/4_1_clock.odb: $(BACKEND_SLICE)/4_1_clock.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	$(OPENROAD) flow/dir_slice/clock_trim.tcl $(call logged,$(BACKEND_SLICE)/logs/4_1_clock.log)

$(BACKEND_SLICE)/5_route.stamp: $(BACKEND_SLICE)/4_1_clock.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/dir_slice/setup.tcl flow/dir_slice/route.tcl \
	  $(SLICE_SDC_FILES),$(NUM_THREADS))

$(BACKEND_SLICE)/5_route.odb: $(BACKEND_SLICE)/5_route.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	$(OPENROAD) flow/dir_slice/route.tcl $(call logged,$(BACKEND_SLICE)/logs/5_route.log)

$(BACKEND_SLICE)/5_eco.stamp: $(BACKEND_SLICE)/5_route.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/common/eco.tcl flow/common/clock_cleanup.tcl flow/dir_slice/setup.tcl \
	  $(SLICE_SDC_FILES),$(NUM_THREADS))

$(BACKEND_SLICE)/5_eco.odb: $(BACKEND_SLICE)/5_eco.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	FLOW_LEVEL=dir_slice $(OPENROAD) flow/common/eco.tcl $(call logged,$(BACKEND_SLICE)/logs/5_eco.log)

$(BACKEND_SLICE)/6_final.stamp: $(BACKEND_SLICE)/5_eco.odb FORCE
	$(call content_stamp,$@,$< $(BACKEND_COMMON) flow/dir_slice/setup.tcl flow/dir_slice/finish.tcl flow/common/spares.tcl scripts/tree_picture.py \
	  $(SLICE_SDC_FILES),$(NUM_THREADS))

$(BACKEND_SLICE)/6_final.odb: $(BACKEND_SLICE)/6_final.stamp
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_BANK_BUILD=$(BACKEND_BANK) \
	$(OPENROAD) flow/dir_slice/finish.tcl $(call logged,$(BACKEND_SLICE)/logs/6_final.log)

$(BACKEND_SLICE)/6_final.gds: $(BACKEND_SLICE)/6_final.odb $(BACKEND_BANK)/6_final.gds scripts/stream_gds.py
	$(call stream_gds,dir_slice,$(BACKEND_SLICE),$(BANK_VIEW_DIR)/dir_bank.lef,$(BACKEND_BANK)/6_final.gds)

$(BACKEND_SLICE)/reports/6_final_modes.txt: $(BACKEND_SLICE)/6_final.odb flow/common/stage_timing.tcl
	$(call stage_modes,dir_slice,$(BACKEND_SLICE),6_final,FLOW_BANK_BUILD=$(BACKEND_BANK) \
	  FLOW_MODEL_LIBS="$(SLICE_MODEL_LIBS)" FLOW_SPEF=$(SLICE_VIEW_DIR)/dir_slice_CORNER.spef)

# Views of the routed slice for chip integration, one corner a session
SLICE_VIEWS := $(SLICE_VIEW_DIR)/dir_slice.lef $(foreach corner,slow fast typical,$(SLICE_VIEW_DIR)/dir_slice_$(corner).lib)

slice-views: $(SLICE_VIEWS)

$(SLICE_VIEW_DIR)/dir_slice.lef: $(BACKEND_SLICE)/6_final.odb
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_SLICE) FLOW_BANK_BUILD=$(BACKEND_BANK) FLOW_VIEW=lef \
	$(OPENROAD) flow/dir_slice/finish.tcl $(call logged,$(BACKEND_SLICE)/logs/6_view_lef.log)

$(SLICE_VIEW_DIR)/dir_slice_%.lib: $(BACKEND_SLICE)/6_final.odb constraints/dir_slice/view.sdc flow/common/timing_model.tcl $(SLICE_BANK_VIEWS)
	FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BACKEND_SLICE) FLOW_BANK_BUILD=$(BACKEND_BANK) FLOW_VIEW=lib \
	FLOW_CORNER=$(call view_corner,$*) \
	$(OPENROAD) flow/dir_slice/finish.tcl $(call logged,$(BACKEND_SLICE)/logs/6_view_$*.log)

# Hand-off: layout, abstract, timing, netlist, parasitics and constraints of both levels

HANDOFF_FILES = \
	$(BACKEND_BANK)/6_final.gds $(BACKEND_BANK)/6_final.v $(SLICE_BANK_VIEWS) \
	$(foreach corner,ss ff tt,$(BANK_VIEW_DIR)/dir_bank_$(corner).spef) $(BANK_VIEW_DIR)/dir_bank.sdc \
	$(BACKEND_SLICE)/6_final.gds $(BACKEND_SLICE)/6_final.v $(SLICE_VIEWS) \
	$(foreach corner,ss ff tt,$(SLICE_VIEW_DIR)/dir_slice_$(corner).spef) $(SLICE_VIEW_DIR)/dir_slice.sdc

handoff: bank-final bank-views slice-final slice-views
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@mkdir -p $(HANDOFF)/dir_bank $(HANDOFF)/dir_slice
	cp $(BACKEND_BANK)/6_final.gds $(HANDOFF)/dir_bank/dir_bank.gds
	cp $(BACKEND_BANK)/6_final.v $(HANDOFF)/dir_bank/dir_bank.v
	cp $(BACKEND_BANK)/scan_chains.txt $(HANDOFF)/dir_bank/dir_bank_scan_chains.txt
	cp $(BACKEND_BANK)/spares.txt $(HANDOFF)/dir_bank/dir_bank_spares.txt
	cp $(SLICE_BANK_VIEWS) $(BANK_VIEW_DIR)/dir_bank.sdc $(BANK_VIEW_DIR)/dir_bank_*.spef $(HANDOFF)/dir_bank/
	cp $(BACKEND_SLICE)/6_final.gds $(HANDOFF)/dir_slice/dir_slice.gds
	cp $(BACKEND_SLICE)/6_final.v $(HANDOFF)/dir_slice/dir_slice.v
	cp $(BACKEND_SLICE)/scan_chains.txt $(HANDOFF)/dir_slice/dir_slice_scan_chains.txt
	cp $(BACKEND_SLICE)/spares.txt $(HANDOFF)/dir_slice/dir_slice_spares.txt
	cp $(SLICE_VIEWS) $(SLICE_VIEW_DIR)/dir_slice.sdc $(SLICE_VIEW_DIR)/dir_slice_*.spef $(HANDOFF)/dir_slice/
	$(MAKE) --no-print-directory handoff-sdc-bank
	$(MAKE) --no-print-directory handoff-sdc-slice
	@for lib in $(HANDOFF)/dir_bank/*.lib $(HANDOFF)/dir_slice/*.lib; do \
	  { echo "$$LIBERTY_NOTE"; cat $$lib; } > $$lib.new && mv $$lib.new $$lib; done
	@ls -l $(HANDOFF)/dir_bank $(HANDOFF)/dir_slice

# Every hand-off Liberty view opens with this note.
define LIBERTY_NOTE
/* Timing model written by OpenROAD write_timing_model from the routed,
   extracted layout, one corner a session, with the view constraints of the
   level (no driving cell). The SRAM macros have typical Liberty views only:
   every arc that passes through a macro, and every arc of dir_bank that
   reaches a macro pin, rests on typical data with a 10% derate and is an
   estimate at this corner. */
endef
export LIBERTY_NOTE
