# Derivative B: release 1.3's function (the patched sources of ECO 1) on three columns by two rows of lanes
#
# The lane is laid out from the patched lane's netlist, which ECO 1's rules synthesize, on a squarer
# outline. The array is synthesized from the patched sources by the released script and placed around six
# copies of that lane, row 0 mirrored. Release 1.2's levels and ECO 1 build as before.

LANE_B_DIR := $(BUILD)/tok_lane_b
TOP_B_DIR := $(BUILD)/tok_array_b

# lane B
b/lane_DIR := $(LANE_B_DIR)
b/lane_ENV := DESIGN=tok_lane NETLIST=$(ECO_LANE_DIR)/synth.v SDC_FILE=constraints/tok_lane.func.sdc \
  SHIFT_SDC_FILE=constraints/tok_lane.shift.sdc

$(eval $(call stage,b/lane,2_1_floorplan,flow/b/lane/floorplan.tcl,$(ECO_LANE_DIR)/synth.v,))
$(eval $(call stage,b/lane,2_2_scan_swap,flow/common/scan_swap.tcl,$(LANE_B_DIR)/2_1_floorplan.odb,))
$(eval $(call stage,b/lane,2_3_pdn,flow/lane/pdn.tcl,$(LANE_B_DIR)/2_2_scan_swap.odb,))
$(eval $(call stage,b/lane,2_4_pins,flow/b/lane/pins.tcl,$(LANE_B_DIR)/2_3_pdn.odb,flow/common/south_track.tcl))
$(eval $(call stage,b/lane,3_1_global_place,flow/common/global_place.tcl,$(LANE_B_DIR)/2_4_pins.odb,$(LANE_SDC)))
$(eval $(call stage,b/lane,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(LANE_B_DIR)/3_1_global_place.odb,flow/common/south_track.tcl))
$(eval $(call stage,b/lane,3_3_place,flow/common/detail_place.tcl,$(LANE_B_DIR)/3_2_scan_stitch.odb,$(LANE_SDC)))

# placed lane's abstract and slow-corner model, for the array's trials before the lane is routed
$(LANE_B_DIR)/4_views.stamp: FORCE $(LANE_B_DIR)/3_3_place.odb
	@$(STAMP) $@ flow/lane/abstract.tcl $(LANE_B_DIR)/3_3_place.odb flow/common/open.tcl flow/b/lane/config.mk \
	  constraints/tok_lane.func.sdc constraints/tok_lane.common.sdc

$(LANE_B_DIR)/tok_lane.lef: $(LANE_B_DIR)/4_views.stamp
	$(call run,b/lane,4_views,flow/lane/abstract.tcl,$(LANE_B_DIR)/3_3_place.odb)

$(LANE_B_DIR)/tok_lane_ss.lib: $(LANE_B_DIR)/tok_lane.lef

$(eval $(call stage,b/lane,4_1_cts,flow/common/cts.tcl,$(LANE_B_DIR)/3_3_place.odb,$(LANE_LATE)))
$(eval $(call stage,b/lane,5_1_grt,flow/common/global_route.tcl,$(LANE_B_DIR)/4_1_cts.odb,$(LANE_LATE)))
$(eval $(call stage,b/lane,5_2_route,flow/common/detail_route.tcl,$(LANE_B_DIR)/5_1_grt.odb,$(LANE_LATE)))
$(eval $(call stage,b/lane,5_3_hold,flow/common/route_hold.tcl,$(LANE_B_DIR)/5_2_route.odb,$(LANE_LATE) flow/common/extract.tcl))
$(eval $(call stage,b/lane,5_4_landings,flow/lane/ram_landings.tcl,$(LANE_B_DIR)/5_3_hold.odb,))
$(eval $(call stage,b/lane,final,flow/common/finish.tcl,$(LANE_B_DIR)/5_4_landings.odb,$(LANE_LATE) flow/common/extract.tcl))

$(LANE_B_DIR)/5_2_route.odb $(LANE_B_DIR)/5_3_hold.odb: private THREADS := 8

$(LANE_B_DIR)/final.def $(LANE_B_DIR)/final.v: $(LANE_B_DIR)/final.odb
	@test -f $@

$(LANE_B_DIR)/final.gds: $(LANE_B_DIR)/final.odb $(LANE_B_DIR)/final.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd design=tok_lane -rd def_file=$(LANE_B_DIR)/final.def \
	  -rd platform=$(PLATFORM_DIR) -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(LANE_B_DIR)/logs/final_gds.log 2>&1 || { tail -n 30 $(LANE_B_DIR)/logs/final_gds.log; exit 1; }

floorplan-lane-b: $(LANE_B_DIR)/2_4_pins.odb
place-lane-b: $(LANE_B_DIR)/3_3_place.odb $(LANE_B_DIR)/tok_lane.lef
route-lane-b: $(LANE_B_DIR)/final.gds $(LANE_B_DIR)/final.v

# lane B's hand-off views
LANE_B_HANDOFF := $(BUILD)/handoff/tok_lane_b
b/lane_SDC := $(LANE_SDC)
b/lane_HANDOFF_BLOAT := 1
b/lane_HANDOFF_PARASITICS := $(LANE_B_DIR)/handoff.spef
b/lane_HANDOFF_SPEF_INPUTS :=
$(eval $(call handoff_spef,b/lane))
$(eval $(call handoff,b/lane,tok_lane,$(LANE_B_HANDOFF),python3 flow/lane/open_pins.py $$@ --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,flow/lane/open_pins.py))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,b/lane,tok_lane,$(LANE_B_HANDOFF),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode,b/lane,tok_lane,$(LANE_B_HANDOFF),$(mode),$(corner)))))

$(LANE_B_HANDOFF)/tok_lane.gds: $(LANE_B_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

handoff-lane-b: $(call handoff_views,$(LANE_B_HANDOFF),tok_lane,$(HANDOFF_CORNERS)) $(LANE_B_HANDOFF)/tok_lane.gds

.PHONY: floorplan-lane-b place-lane-b route-lane-b handoff-lane-b

# top B: synthesized from the patched sources by the released script, with the lanes as black boxes
$(TOP_B_DIR)/synth.stamp: FORCE $(ECO_SRC)/patched | $(PLATFORM_DIR)/platform.mk
	@$(STAMP) $@ $(ECO_RTL) constraints/tok_array.func.sdc constraints/tok_array.common.sdc tools/synth.tcl \
	  $(BUILD)/platform/asap7.stamp

$(TOP_B_DIR)/synth.v: $(TOP_B_DIR)/synth.stamp
	$(call synthesize,tok_array,$(ECO_RTL),constraints/tok_array.func.sdc,$(TOP_B_DIR),tok_lane,,)

synth-top-b: $(TOP_B_DIR)/synth.v

# The array takes lane B's routed views once they are handed off, and its placed abstract until then.
TOP_B_LANE_VIEWS := $(if $(wildcard $(LANE_B_HANDOFF)/tok_lane.lef),$(LANE_B_HANDOFF),$(LANE_B_DIR))
TOP_B_LANE_LEF := $(TOP_B_LANE_VIEWS)/tok_lane.lef
top_b_lane_lib = $(or $(wildcard $(TOP_B_LANE_VIEWS)/tok_lane_$(1).lib),$(TOP_B_LANE_VIEWS)/tok_lane_ss.lib)

b/top_DIR := $(TOP_B_DIR)
b/top_ENV := DESIGN=tok_array NETLIST=$(TOP_B_DIR)/synth.v SDC_FILE=constraints/tok_array.func.sdc \
  SHIFT_SDC_FILE=constraints/tok_array.shift.sdc \
  BLOCK_LEFS=$(TOP_B_LANE_LEF) BLOCK_LIBS=$(call top_b_lane_lib,ss) \
  BLOCK_LIBS_SS=$(call top_b_lane_lib,ss) BLOCK_LIBS_TT=$(call top_b_lane_lib,tt) \
  BLOCK_LIBS_FF=$(call top_b_lane_lib,ff) PNR_HOOKS=$(TOP_B_PNR_HOOKS)

TOP_B_LANE_FILES := $(TOP_B_LANE_LEF) $(call top_b_lane_lib,ss) $(call top_b_lane_lib,ff)
$(TOP_B_DIR)/lane_views.stamp: FORCE
	@$(STAMP) $@ $(TOP_B_LANE_FILES)

$(eval $(call stage,b/top,2_1_floorplan,flow/b/top/floorplan.tcl,$(TOP_B_DIR)/synth.v,$(TOP_B_DIR)/lane_views.stamp $(TOP_B_PNR_HOOKS)))
$(eval $(call stage,b/top,2_2_scan_swap,flow/common/scan_swap.tcl,$(TOP_B_DIR)/2_1_floorplan.odb,))
$(eval $(call stage,b/top,2_3_pdn,flow/top/pdn.tcl,$(TOP_B_DIR)/2_2_scan_swap.odb,))
$(eval $(call stage,b/top,2_4_pins,flow/b/top/pins.tcl,$(TOP_B_DIR)/2_3_pdn.odb,flow/common/south_track.tcl))
$(eval $(call stage,b/top,3_1_global_place,flow/common/global_place.tcl,$(TOP_B_DIR)/2_4_pins.odb,$(TOP_SDC)))
$(eval $(call stage,b/top,3_2_scan_stitch,flow/top/scan_stitch.tcl,$(TOP_B_DIR)/3_1_global_place.odb,flow/common/south_track.tcl))
$(eval $(call stage,b/top,3_3_place,flow/common/detail_place.tcl,$(TOP_B_DIR)/3_2_scan_stitch.odb,$(TOP_SDC)))

# The clock stage: the released top's tree, or B's own trunk (make b B_CLOCK_STAGE=flow/b/top/cts.tcl),
# which meets the insertion, port-window and hold-cell aims but does not route clean in the stage's one
# router call (run record "Derivative B: a clock trunk of our own").
B_CLOCK_STAGE ?= flow/top/cts.tcl
TOP_B_LATE := flow/common/open_corners.tcl $(TOP_SDC) $(TOP_B_DIR)/lane_views.stamp $(TOP_B_PNR_HOOKS)
$(eval $(call stage,b/top,4_1_cts,$(B_CLOCK_STAGE),$(TOP_B_DIR)/3_3_place.odb,$(TOP_B_LATE) flow/common/port_buffers.tcl))
$(eval $(call stage,b/top,5_1_grt,flow/top/global_route.tcl,$(TOP_B_DIR)/4_1_cts.odb,$(TOP_B_LATE)))
$(eval $(call stage,b/top,5_2_route,flow/common/detail_route.tcl,$(TOP_B_DIR)/5_1_grt.odb,$(TOP_B_LATE)))
$(eval $(call stage,b/top,5_3_hold,flow/common/route_hold.tcl,$(TOP_B_DIR)/5_2_route.odb,$(TOP_B_LATE) flow/common/extract.tcl))
$(eval $(call stage,b/top,final,flow/common/finish.tcl,$(TOP_B_DIR)/5_3_hold.odb,$(TOP_B_LATE) flow/common/extract.tcl))

$(TOP_B_DIR)/5_2_route.odb $(TOP_B_DIR)/5_3_hold.odb: private THREADS := 8

$(TOP_B_DIR)/final.def $(TOP_B_DIR)/final.v: $(TOP_B_DIR)/final.odb
	@test -f $@

TOP_B_LANE_GDS := $(wildcard $(LANE_B_DIR)/final.gds)
$(TOP_B_DIR)/lane_gds.stamp: FORCE
	@$(STAMP) $@ $(TOP_B_LANE_GDS)

$(TOP_B_DIR)/final.gds: $(TOP_B_DIR)/final.def flow/top/merge_gds.py $(TOP_B_DIR)/lane_gds.stamp
	klayout -zz -r flow/top/merge_gds.py -rd design=tok_array -rd def_file=$(TOP_B_DIR)/final.def \
	  -rd platform=$(PLATFORM_DIR) -rd block_lefs='$(TOP_B_LANE_LEF)' -rd block_gds='$(TOP_B_LANE_GDS)' \
	  -rd allow_empty='fakeregfile_.*$(if $(TOP_B_LANE_GDS),,|tok_lane)' -rd out=$@ \
	  > $(TOP_B_DIR)/logs/final_gds.log 2>&1 || { tail -n 30 $(TOP_B_DIR)/logs/final_gds.log; exit 1; }

floorplan-top-b: $(TOP_B_DIR)/2_4_pins.odb
place-top-b: $(TOP_B_DIR)/3_3_place.odb
cts-top-b: $(TOP_B_DIR)/4_1_cts.odb
grt-top-b: $(TOP_B_DIR)/5_1_grt.odb
route-top-b: $(TOP_B_DIR)/final.gds $(TOP_B_DIR)/final.v

.PHONY: synth-top-b floorplan-top-b place-top-b cts-top-b grt-top-b route-top-b

# ECO 2 and then ECO 3 on array B, as on the released array: the array that B ships
TOP_B_ECO2_DIR := $(ECO2_DIR)/tok_array_b
TOP_B_ECO_DIR := $(ECO3_DIR)/tok_array_b
b/eco2_DIR := $(TOP_B_ECO2_DIR)
b/eco2_CONFIG := flow/b/top/config.mk
b/eco2_ENV := $(subst NETLIST=$(TOP_B_DIR)/synth.v,NETLIST=$(ECO2_SYNTH_DIR)/synth.v,$(b/top_ENV)) \
  ECO_BASE_SPEF=$(TOP_B_DIR)/final.spef ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
b/eco_DIR := $(TOP_B_ECO_DIR)
b/eco_CONFIG := flow/b/top/config.mk
b/eco_ENV := $(subst NETLIST=$(TOP_B_DIR)/synth.v,NETLIST=$(ECO3_SYNTH_DIR)/synth.v,$(b/top_ENV)) \
  ECO_BASE_SPEF=$(TOP_B_ECO2_DIR)/final.spef ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_SPACED_CLOCK_NETS=clknet_leaf_48_clk

$(eval $(call stage,b/eco2,final,flow/eco/top/merge_ready.tcl,$(TOP_B_DIR)/final.odb,\
  $(TOP_B_DIR)/final.spef $(TOP_B_LATE) flow/common/extract.tcl flow/eco/common.tcl flow/eco/top/array_eco.tcl))
$(eval $(call stage,b/eco,final,flow/eco/top/merge_grant.tcl,$(TOP_B_ECO2_DIR)/final.odb,\
  $(ECO3_SYNTH_DIR)/synth.v $(TOP_B_ECO2_DIR)/final.spef $(TOP_B_LATE) flow/common/extract.tcl flow/eco/common.tcl \
  flow/eco/top/array_eco.tcl))

$(TOP_B_ECO2_DIR)/final.odb: private THREADS := 8
$(TOP_B_ECO2_DIR)/final.def $(TOP_B_ECO2_DIR)/final.v $(TOP_B_ECO2_DIR)/final.spef: $(TOP_B_ECO2_DIR)/final.odb
	@test -f $@

$(TOP_B_ECO_DIR)/final.odb: private THREADS := 8

$(TOP_B_ECO_DIR)/final.def $(TOP_B_ECO_DIR)/final.v $(TOP_B_ECO_DIR)/final.spef: $(TOP_B_ECO_DIR)/final.odb
	@test -f $@

$(TOP_B_ECO_DIR)/final.gds: $(TOP_B_ECO_DIR)/final.def flow/top/merge_gds.py $(TOP_B_DIR)/lane_gds.stamp
	klayout -zz -r flow/top/merge_gds.py -rd design=tok_array -rd def_file=$(TOP_B_ECO_DIR)/final.def \
	  -rd platform=$(PLATFORM_DIR) -rd block_lefs='$(TOP_B_LANE_LEF)' -rd block_gds='$(TOP_B_LANE_GDS)' \
	  -rd allow_empty='fakeregfile_.*$(if $(TOP_B_LANE_GDS),,|tok_lane)' -rd out=$@ \
	  > $(TOP_B_ECO_DIR)/logs/final_gds.log 2>&1 || { tail -n 30 $(TOP_B_ECO_DIR)/logs/final_gds.log; exit 1; }

eco-top-b: $(TOP_B_ECO_DIR)/final.gds $(TOP_B_ECO_DIR)/final.v

.PHONY: eco-top-b

# top B's hand-off views, written as the released array's are
TOP_B_HANDOFF := $(BUILD)/handoff/tok_array_b
b/eco_SDC := $(TOP_SDC)
b/eco_HANDOFF_BLOAT := 0
b/eco_HANDOFF_VIEWS := $(TOP_B_DIR)/lane_views.stamp
b/eco_HANDOFF_PARASITICS := $(TOP_B_ECO_DIR)/handoff.spef
b/eco_HANDOFF_SPEF_INPUTS := $(TOP_B_LANE_LEF)
$(eval $(call handoff_spef,b/eco))
$(eval $(call handoff,b/eco,tok_array,$(TOP_B_HANDOFF),python3 flow/top/open_keepout.py $$@ $(TOP_B_ECO_DIR)/final.def,\
  flow/top/open_keepout.py flow/top/check_keepout.py $(TOP_B_ECO_DIR)/final.def $(TOP_B_DIR)/lane_views.stamp))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,b/eco,tok_array,$(TOP_B_HANDOFF),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode,b/eco,tok_array,$(TOP_B_HANDOFF),$(mode),$(corner)))))

$(TOP_B_HANDOFF)/tok_array.gds: $(TOP_B_ECO_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

handoff-top-b: $(call handoff_views,$(TOP_B_HANDOFF),tok_array,$(HANDOFF_CORNERS)) $(TOP_B_HANDOFF)/tok_array.gds

# Derivative B from a clean checkout, once ECO 1's patched lane and the arrays of ECO 2 and ECO 3 are
# synthesized: the lane and its views, then the array on them, then ECO 2 and ECO 3 on the routed array and
# the views of the result
b:
	$(MAKE) --no-print-directory route-lane-b handoff-lane-b synth-eco2 synth-eco3
	$(MAKE) --no-print-directory route-top-b
	$(MAKE) --no-print-directory eco-top-b handoff-top-b

.PHONY: handoff-top-b b

# every pin of every placed lane on one of the array's tracks, the mirrored row included
check-lane-tracks-b:
	python3 scripts/check_lane_tracks.py $(TOP_B_ECO_DIR)/final.def --lef $(TOP_B_LANE_LEF)

.PHONY: check-lane-tracks-b

# layout pictures of B's placed lane and array
doc/images/tok_lane_b.png: PICTURE_DEF = $(LANE_B_DIR)/3_3_place.def
doc/images/tok_lane_b.png: PICTURE_RESOLUTION = 0.12
doc/images/tok_array_b.png: PICTURE_DEF = $(TOP_B_ECO_DIR)/final.def
doc/images/tok_array_b.png: PICTURE_RESOLUTION = 0.25
doc/images/tok_array_b.png: PICTURE_EXTRA_LEFS = $(TOP_B_LANE_LEF)

pictures-b: doc/images/tok_lane_b.png doc/images/tok_array_b.png

.PHONY: pictures-b
