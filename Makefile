# SPLIT_PART tokenizer array: tok_lane partition and tok_array top

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all

BUILD := build
KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PLATFORM_DIR := $(abspath $(BUILD))/platform/asap7
STAMP := python3 scripts/stamp.py

RTL := $(sort $(wildcard rtl/*.sv))
LANE_DIR := $(BUILD)/tok_lane
TOP_DIR := $(BUILD)/tok_array

# Liberty views of the hardened lane, once the flow has written them. With these the top's synthesis
# times the paths into the lanes instead of guessing them.
LANE_VIEWS ?=

include tools/tools.mk
include $(wildcard flow/flow.mk)
include $(wildcard checks.mk)
include $(wildcard flow/eco/eco.mk)
include $(wildcard flow/b/b.mk)
include $(wildcard flow/b/checks.mk)
include ci.mk

ifeq ($(wildcard flow/flow.mk),)
floorplan-lane place-lane floorplan-top place-top:
	@echo "$@: flow/flow.mk is not in this checkout" >&2; exit 1
endif

.PHONY: all platform synth-lane synth-top equiv-lane vt-lane vt-top FORCE
.PHONY: floorplan-lane place-lane floorplan-top place-top

all: synth-lane synth-top

# A stamp is rewritten only when its inputs' content changes, so stages behind it rerun on edits and not on
# touched files. Stamps always run, and make compares the targets with their stamps afterwards.
FORCE:

# platform
$(BUILD)/platform/asap7.stamp: FORCE
	@$(STAMP) $@ flow/tech/make_platform.py --setting "$(KIT)" --setting "$(PLATFORM_DIR)"

$(PLATFORM_DIR)/platform.mk: $(BUILD)/platform/asap7.stamp
	python3 flow/tech/make_platform.py --kit $(KIT) --out $(PLATFORM_DIR)

platform: $(PLATFORM_DIR)/platform.mk

# lane synthesis
$(LANE_DIR)/synth.stamp: FORCE | $(PLATFORM_DIR)/platform.mk
	@$(STAMP) $@ $(RTL) constraints/tok_lane.func.sdc constraints/tok_lane.common.sdc tools/synth.tcl \
	  $(BUILD)/platform/asap7.stamp

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.stamp
	$(call synthesize,tok_lane,$(RTL),constraints/tok_lane.func.sdc,$(LANE_DIR),,,)

synth-lane: $(LANE_DIR)/synth.v

# top synthesis, with the lane as a black box
$(TOP_DIR)/synth.stamp: FORCE | $(PLATFORM_DIR)/platform.mk
	@$(STAMP) $@ $(RTL) $(LANE_VIEWS) constraints/tok_array.func.sdc constraints/tok_array.common.sdc \
	  tools/synth.tcl $(BUILD)/platform/asap7.stamp

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,tok_array,$(RTL),constraints/tok_array.func.sdc,$(TOP_DIR),tok_lane,,$(LANE_VIEWS))

synth-top: $(TOP_DIR)/synth.v

# equivalence of the lane netlist with the RTL
$(LANE_DIR)/equiv.ok: $(LANE_DIR)/synth.v
	rm -f $@
	$(call check_equivalence,tok_lane,$<,$(LANE_DIR)/synth_stages,$(LANE_DIR)/equiv,$(RTL),clk ring_clk)
	touch $@

equiv-lane: $(LANE_DIR)/equiv.ok

# threshold-voltage mix
VT_LANE ?= $(LANE_DIR)/synth.v
VT_TOP ?= $(TOP_DIR)/synth.v

vt-lane: $(VT_LANE)
	python3 scripts/vt_mix.py $(VT_LANE)

vt-top: $(VT_TOP)
	python3 scripts/vt_mix.py $(VT_TOP)

# Release run: both released levels from the RTL to GDS with the lane's hand-off views, then ECO 1 on the
# routed lane and the array's views around it (make eco), and derivative B's lane and array (make b); the
# whole sign-off of every configuration, each followed by its release bars, side by side as memory allows
# (each top's runs start once its lane's recording run has ended, since its levels check reads it); and
# the project's own checks on the levels that ship. A level that fails to build stops the run. Once all
# are built, every sign-off run and the checks run even where an earlier one failed, and the target fails
# if any did. The schedule, with each run's times and peak memory, goes to build/closing/schedule.csv.
RELEASE_JOBS ?= 12
# SIGNOFF_ARGS=--record writes a run's figures to runs/signoff.csv, once a change has moved them on purpose.
SIGNOFF_ARGS ?=
# Release 1.2's lane and array are the start of both ECOs and are built, but do not ship: the array has the
# value merge's fault that ECO 2 mends.
SIGNOFF_CONFIGS ?= tok_lane_eco1 tok_array_eco1 tok_lane_b tok_array_b
# Runs side by side within 40 GiB leave the machine's 47 GiB room for the system: the three lanes go
# together, and each top alone, since two tops together were stopped by the kernel's out-of-memory handler.
SIGNOFF_SLOTS ?= 3
SIGNOFF_CORES ?= 15
SIGNOFF_MEMORY ?= 40

signoff:
	$(MAKE) --no-print-directory eco
	$(if $(filter tok_lane_b tok_array_b,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory route-lane-b handoff-lane-b)
	$(if $(filter tok_array_b,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory route-top-b)
	$(if $(filter tok_array_b,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory eco-top-b handoff-top-b)
	@mkdir -p $(BUILD)/closing
	@failed=""; \
	python3 scripts/closing_run.py $(SIGNOFF_CONFIGS) --cores $(SIGNOFF_CORES) --slots $(SIGNOFF_SLOTS) \
	  --memory $(SIGNOFF_MEMORY) --peaks runs/signoff_memory.csv --args="$(SIGNOFF_ARGS)" \
	  --after tok_array=tok_lane --after tok_array_eco1=tok_lane_eco1 --after tok_array_b=tok_lane_b \
	  --release-out $(BUILD)/signoff-release --schedule $(BUILD)/closing/schedule.csv || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed checks"; \
	$(if $(filter tok_array_b,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory b-checks || failed="$$failed b-checks"; )\
	test -z "$$failed" || { echo "signoff: failed:$$failed" >&2; exit 1; }

# The release bars of one configuration alone, on the layouts and the record that make signoff left, in a
# folder of their own: make release-NAME
release-%:
	signoff run signoff/$*.toml -j $(RELEASE_JOBS) --release --out $(BUILD)/signoff-release/$*

.PHONY: signoff

# layout pictures for the README, drawn by the open placer's viewer from a level's DEF
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LANE_PICTURE_DEF ?= $(LANE_DIR)/3_3_place.def
TOP_PICTURE_DEF ?= $(TOP_DIR)/3_3_place.def

doc/images/%.png: FORCE
	@mkdir -p doc/images $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(PICTURE_EXTRA_LEFS)" PICTURE_DEF=$(PICTURE_DEF) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_PNG=$(abspath $(BUILD))/pictures/$*.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/$*.log 2>&1
	convert $(BUILD)/pictures/$*.png -resize 1000x -strip -colors 64 $@

doc/images/tok_lane.png: PICTURE_DEF = $(LANE_PICTURE_DEF)
doc/images/tok_lane.png: PICTURE_RESOLUTION = 0.12
doc/images/tok_array.png: PICTURE_DEF = $(TOP_PICTURE_DEF)
doc/images/tok_array.png: PICTURE_RESOLUTION = 0.25
doc/images/tok_array.png: PICTURE_EXTRA_LEFS = $(TOP_LANE_LEF)

pictures: doc/images/tok_lane.png doc/images/tok_array.png

.PHONY: pictures
