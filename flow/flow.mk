# Layout stages of tok_lane and tok_array, up to placement

lane_DIR := $(LANE_DIR)
lane_ENV := DESIGN=tok_lane NETLIST=$(LANE_DIR)/synth.v SDC_FILE=constraints/tok_lane.func.sdc

top_DIR := $(TOP_DIR)
top_ENV := DESIGN=tok_array NETLIST=$(TOP_DIR)/synth.v SDC_FILE=constraints/tok_array.func.sdc \
  BLOCK_LEFS=$(LANE_DIR)/tok_lane.lef BLOCK_LIBS=$(LANE_DIR)/tok_lane_ss.lib

# One run of the placer-router: $(call run,level,log name,script,input database)
define run
@mkdir -p $($(1)_DIR)/logs
$($(1)_ENV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) NUM_CORES=$(THREADS) \
  DESIGN_CONFIG=flow/$(1)/config.mk RESULTS_DIR=$($(1)_DIR) REPORTS_DIR=$($(1)_DIR)/reports \
  STAGE_INPUT=$(4) $(PNR) $(3) > $($(1)_DIR)/logs/$(2).log 2>&1 \
  || { tail -n 30 $($(1)_DIR)/logs/$(2).log; exit 1; }
endef

# One stage: $(call stage,level,name,script,input database or netlist,other inputs)
# It reruns when the content of its script, the level's settings, the common loader, the platform or its
# input changes, and writes name.odb, name.def and logs/name.log.
define stage
$$($(1)_DIR)/$(2).stamp: FORCE $(4) $(5)
	@$$(STAMP) $$@ $(3) $(4) $(5) flow/common/open.tcl flow/$(1)/config.mk $$(BUILD)/platform/asap7.stamp

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	$$(call run,$(1),$(2),$(3),$(filter %.odb,$(4)))
	@test -f $$@
endef

# lane
$(eval $(call stage,lane,2_1_floorplan,flow/lane/floorplan.tcl,$(LANE_DIR)/synth.v,))
$(eval $(call stage,lane,2_2_scan_swap,flow/common/scan_swap.tcl,$(LANE_DIR)/2_1_floorplan.odb,))
$(eval $(call stage,lane,2_3_pdn,flow/lane/pdn.tcl,$(LANE_DIR)/2_2_scan_swap.odb,))
$(eval $(call stage,lane,2_4_pins,flow/lane/pins.tcl,$(LANE_DIR)/2_3_pdn.odb,flow/common/south_track.tcl))
$(eval $(call stage,lane,3_1_global_place,flow/common/global_place.tcl,$(LANE_DIR)/2_4_pins.odb,constraints/tok_lane.func.sdc constraints/tok_lane.common.sdc))
$(eval $(call stage,lane,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(LANE_DIR)/3_1_global_place.odb,flow/common/south_track.tcl))
$(eval $(call stage,lane,3_3_place,flow/common/detail_place.tcl,$(LANE_DIR)/3_2_scan_stitch.odb,constraints/tok_lane.func.sdc constraints/tok_lane.common.sdc))

# views of the placed lane for the top: abstract LEF and slow-corner timing model
$(LANE_DIR)/4_views.stamp: FORCE $(LANE_DIR)/3_3_place.odb
	@$(STAMP) $@ flow/lane/abstract.tcl $(LANE_DIR)/3_3_place.odb flow/common/open.tcl flow/lane/config.mk \
	  constraints/tok_lane.func.sdc constraints/tok_lane.common.sdc

$(LANE_DIR)/tok_lane.lef: $(LANE_DIR)/4_views.stamp
	$(call run,lane,4_views,flow/lane/abstract.tcl,$(LANE_DIR)/3_3_place.odb)

$(LANE_DIR)/tok_lane_ss.lib: $(LANE_DIR)/tok_lane.lef

floorplan-lane: $(LANE_DIR)/2_4_pins.odb
place-lane: $(LANE_DIR)/3_3_place.odb $(LANE_DIR)/tok_lane.lef

# top, with the placed lane as a fixed block
$(eval $(call stage,top,2_1_floorplan,flow/top/floorplan.tcl,$(TOP_DIR)/synth.v,$(LANE_DIR)/tok_lane.lef $(LANE_DIR)/tok_lane_ss.lib))
$(eval $(call stage,top,2_3_pdn,flow/top/pdn.tcl,$(TOP_DIR)/2_1_floorplan.odb,))
$(eval $(call stage,top,2_4_pins,flow/top/pins.tcl,$(TOP_DIR)/2_3_pdn.odb,flow/common/south_track.tcl))
$(eval $(call stage,top,3_1_global_place,flow/common/global_place.tcl,$(TOP_DIR)/2_4_pins.odb,constraints/tok_array.func.sdc constraints/tok_array.common.sdc))
$(eval $(call stage,top,3_3_place,flow/common/detail_place.tcl,$(TOP_DIR)/3_1_global_place.odb,constraints/tok_array.func.sdc constraints/tok_array.common.sdc))

floorplan-top: $(TOP_DIR)/2_4_pins.odb
place-top: $(TOP_DIR)/3_3_place.odb

# floorplan and scan targets of both placed levels
check-floorplan: $(LANE_DIR)/3_3_place.odb $(LANE_DIR)/tok_lane.lef $(TOP_DIR)/3_3_place.odb
	python3 scripts/check_floorplan.py --lane $(LANE_DIR) --top $(TOP_DIR) \
	  --lane-config flow/lane/config.mk --top-config flow/top/config.mk \
	  $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef) $(LANE_DIR)/tok_lane.lef,--lef $(lef))

.PHONY: check-floorplan
