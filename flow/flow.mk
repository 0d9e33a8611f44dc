# Layout stages of tok_lane and tok_array

lane_DIR := $(LANE_DIR)
LANE_SDC := constraints/tok_lane.func.sdc constraints/tok_lane.shift.sdc constraints/tok_lane.common.sdc
lane_ENV := DESIGN=tok_lane NETLIST=$(LANE_DIR)/synth.v SDC_FILE=constraints/tok_lane.func.sdc \
  SHIFT_SDC_FILE=constraints/tok_lane.shift.sdc

# The top takes the routed lane's views once they are handed off, and the placed lane's abstract until
# then. Figures from the abstract are estimates: it has no clock tree, so its insertion delay is zero.
LANE_HANDOFF := $(BUILD)/handoff/tok_lane
TOP_LANE_VIEWS := $(if $(wildcard $(LANE_HANDOFF)/tok_lane.lef),$(LANE_HANDOFF),$(LANE_DIR))
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/tok_lane.lef
top_lane_lib = $(or $(wildcard $(TOP_LANE_VIEWS)/tok_lane_$(1).lib),$(TOP_LANE_VIEWS)/tok_lane_ss.lib)

top_DIR := $(TOP_DIR)
top_ENV := DESIGN=tok_array NETLIST=$(TOP_DIR)/synth.v SDC_FILE=constraints/tok_array.func.sdc \
  SHIFT_SDC_FILE=constraints/tok_array.shift.sdc \
  BLOCK_LEFS=$(TOP_LANE_LEF) BLOCK_LIBS=$(call top_lane_lib,ss) \
  BLOCK_LIBS_SS=$(call top_lane_lib,ss) BLOCK_LIBS_TT=$(call top_lane_lib,tt) BLOCK_LIBS_FF=$(call top_lane_lib,ff) \
  PNR_HOOKS=$(TOP_PNR_HOOKS)

# A level's settings: flow/LEVEL/config.mk, unless LEVEL_CONFIG names another level's
level_config = $(or $($(1)_CONFIG),flow/$(1)/config.mk)

# One run of the placer-router: $(call run,level,log name,script,input database)
define run
@mkdir -p $($(1)_DIR)/logs
$($(1)_ENV) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) NUM_CORES=$(THREADS) \
  DESIGN_CONFIG=$(call level_config,$(1)) RESULTS_DIR=$($(1)_DIR) REPORTS_DIR=$($(1)_DIR)/reports \
  STAGE_INPUT=$(4) $(PNR) $(3) > $($(1)_DIR)/logs/$(2).log 2>&1 \
  || { tail -n 30 $($(1)_DIR)/logs/$(2).log; exit 1; }
endef

# One stage: $(call stage,level,name,script,input database or netlist,other inputs)
# It reruns when the content of its script, the level's settings, the common loader, the platform or its
# input changes, and writes name.odb, name.def and logs/name.log.
define stage
$$($(1)_DIR)/$(2).stamp: FORCE $(4) $(5)
	@$$(STAMP) $$@ $(3) $(4) $(5) flow/common/open.tcl flow/common/modes.tcl $(call level_config,$(1)) $$(BUILD)/platform/asap7.stamp

$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(2).stamp
	$$(call run,$(1),$(2),$(3),$(filter %.odb,$(4)))
	@test -f $$@
endef

# lane
$(eval $(call stage,lane,2_1_floorplan,flow/lane/floorplan.tcl,$(LANE_DIR)/synth.v,))
$(eval $(call stage,lane,2_2_scan_swap,flow/common/scan_swap.tcl,$(LANE_DIR)/2_1_floorplan.odb,))
$(eval $(call stage,lane,2_3_pdn,flow/lane/pdn.tcl,$(LANE_DIR)/2_2_scan_swap.odb,))
$(eval $(call stage,lane,2_4_pins,flow/lane/pins.tcl,$(LANE_DIR)/2_3_pdn.odb,flow/common/south_track.tcl))
$(eval $(call stage,lane,3_1_global_place,flow/common/global_place.tcl,$(LANE_DIR)/2_4_pins.odb,$(LANE_SDC)))
$(eval $(call stage,lane,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(LANE_DIR)/3_1_global_place.odb,flow/common/south_track.tcl))
$(eval $(call stage,lane,3_3_place,flow/common/detail_place.tcl,$(LANE_DIR)/3_2_scan_stitch.odb,$(LANE_SDC)))

# views of the placed lane for the top: abstract LEF and slow-corner timing model
$(LANE_DIR)/4_views.stamp: FORCE $(LANE_DIR)/3_3_place.odb
	@$(STAMP) $@ flow/lane/abstract.tcl $(LANE_DIR)/3_3_place.odb flow/common/open.tcl flow/lane/config.mk \
	  constraints/tok_lane.func.sdc constraints/tok_lane.common.sdc

$(LANE_DIR)/tok_lane.lef: $(LANE_DIR)/4_views.stamp
	$(call run,lane,4_views,flow/lane/abstract.tcl,$(LANE_DIR)/3_3_place.odb)

$(LANE_DIR)/tok_lane_ss.lib: $(LANE_DIR)/tok_lane.lef

floorplan-lane: $(LANE_DIR)/2_4_pins.odb
place-lane: $(LANE_DIR)/3_3_place.odb $(LANE_DIR)/tok_lane.lef

# top, with the lanes as fixed blocks
# The lane's views count by content alone, through a stamp, so that no top target ever starts the
# lane's own rules.
TOP_LANE_FILES := $(TOP_LANE_LEF) $(call top_lane_lib,ss) $(call top_lane_lib,ff)
$(TOP_DIR)/lane_views.stamp: FORCE
	@$(STAMP) $@ $(TOP_LANE_FILES)

TOP_SDC := constraints/tok_array.func.sdc constraints/tok_array.shift.sdc constraints/tok_array.common.sdc
$(eval $(call stage,top,2_1_floorplan,flow/top/floorplan.tcl,$(TOP_DIR)/synth.v,$(TOP_DIR)/lane_views.stamp $(TOP_PNR_HOOKS)))
$(eval $(call stage,top,2_2_scan_swap,flow/common/scan_swap.tcl,$(TOP_DIR)/2_1_floorplan.odb,))
$(eval $(call stage,top,2_3_pdn,flow/top/pdn.tcl,$(TOP_DIR)/2_2_scan_swap.odb,))
$(eval $(call stage,top,2_4_pins,flow/top/pins.tcl,$(TOP_DIR)/2_3_pdn.odb,flow/common/south_track.tcl))
$(eval $(call stage,top,3_1_global_place,flow/common/global_place.tcl,$(TOP_DIR)/2_4_pins.odb,$(TOP_SDC)))
$(eval $(call stage,top,3_2_scan_stitch,flow/top/scan_stitch.tcl,$(TOP_DIR)/3_1_global_place.odb,flow/common/south_track.tcl))
$(eval $(call stage,top,3_3_place,flow/common/detail_place.tcl,$(TOP_DIR)/3_2_scan_stitch.odb,$(TOP_SDC)))

floorplan-top: $(TOP_DIR)/2_4_pins.odb
place-top: $(TOP_DIR)/3_3_place.odb

# top, from the clock trees to GDS
TOP_LATE := flow/common/open_corners.tcl $(TOP_SDC) $(TOP_DIR)/lane_views.stamp $(TOP_PNR_HOOKS)
$(eval $(call stage,top,4_1_cts,flow/top/cts.tcl,$(TOP_DIR)/3_3_place.odb,$(TOP_LATE) flow/common/port_buffers.tcl))
$(eval $(call stage,top,5_1_grt,flow/top/global_route.tcl,$(TOP_DIR)/4_1_cts.odb,$(TOP_LATE)))
$(eval $(call stage,top,5_2_route,flow/common/detail_route.tcl,$(TOP_DIR)/5_1_grt.odb,$(TOP_LATE)))
$(eval $(call stage,top,5_3_hold,flow/common/route_hold.tcl,$(TOP_DIR)/5_2_route.odb,$(TOP_LATE) flow/common/extract.tcl))
$(eval $(call stage,top,final,flow/common/finish.tcl,$(TOP_DIR)/5_3_hold.odb,$(TOP_LATE) flow/common/extract.tcl))

$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/5_3_hold.odb: private THREADS := 8

# As for the lane, the recipe has make look at these again once the stage has written them, or the GDS
# behind them would be taken as up to date.
$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb
	@test -f $@

# The lanes take the routed lane's own GDS. Until it exists they stay empty, like the RAMs.
# It counts through a stamp as the lane's views do, so that the merge never starts the lane's rules.
TOP_LANE_GDS := $(wildcard $(LANE_DIR)/final.gds)
$(TOP_DIR)/lane_gds.stamp: FORCE
	@$(STAMP) $@ $(TOP_LANE_GDS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/top/merge_gds.py $(TOP_DIR)/lane_gds.stamp
	klayout -zz -r flow/top/merge_gds.py -rd design=tok_array -rd def_file=$(TOP_DIR)/final.def \
	  -rd platform=$(PLATFORM_DIR) -rd block_lefs='$(TOP_LANE_LEF)' -rd block_gds='$(TOP_LANE_GDS)' \
	  -rd allow_empty='fakeregfile_.*$(if $(TOP_LANE_GDS),,|tok_lane)' -rd out=$@ \
	  > $(TOP_DIR)/logs/final_gds.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/final_gds.log; exit 1; }

cts-top: $(TOP_DIR)/4_1_cts.odb
route-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.v

.PHONY: cts-top route-top

# floorplan and scan targets of both placed levels
# Another outline gives its folders, settings and the lane's abstract, and FLOORPLAN_OPTIONS names its rules.
FLOORPLAN_LANE ?= $(LANE_DIR)
FLOORPLAN_TOP ?= $(TOP_DIR)
FLOORPLAN_LANE_CONFIG ?= flow/lane/config.mk
FLOORPLAN_TOP_CONFIG ?= flow/top/config.mk
FLOORPLAN_LANE_LEF ?= $(LANE_DIR)/tok_lane.lef
FLOORPLAN_INPUTS ?= $(LANE_DIR)/3_3_place.odb $(LANE_DIR)/tok_lane.lef $(TOP_DIR)/3_3_place.odb
FLOORPLAN_OPTIONS ?=
floorplan_options = $(if $(FLOORPLAN_OPTIONS), $(FLOORPLAN_OPTIONS))

check-floorplan: $(FLOORPLAN_INPUTS)
	python3 scripts/check_floorplan.py --lane $(FLOORPLAN_LANE) --top $(FLOORPLAN_TOP) \
	  --lane-config $(FLOORPLAN_LANE_CONFIG) --top-config $(FLOORPLAN_TOP_CONFIG) \
	  $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef) $(FLOORPLAN_LANE_LEF),--lef $(lef))$(floorplan_options)

.PHONY: check-floorplan

# lane, from the clock tree to GDS
LANE_LATE := flow/common/open_corners.tcl $(LANE_SDC)

$(eval $(call stage,lane,4_1_cts,flow/common/cts.tcl,$(LANE_DIR)/3_3_place.odb,$(LANE_LATE)))
$(eval $(call stage,lane,5_1_grt,flow/common/global_route.tcl,$(LANE_DIR)/4_1_cts.odb,$(LANE_LATE)))
$(eval $(call stage,lane,5_2_route,flow/common/detail_route.tcl,$(LANE_DIR)/5_1_grt.odb,$(LANE_LATE)))
$(eval $(call stage,lane,5_3_hold,flow/common/route_hold.tcl,$(LANE_DIR)/5_2_route.odb,$(LANE_LATE) flow/common/extract.tcl))
$(eval $(call stage,lane,5_4_landings,flow/lane/ram_landings.tcl,$(LANE_DIR)/5_3_hold.odb,))
$(eval $(call stage,lane,final,flow/common/finish.tcl,$(LANE_DIR)/5_4_landings.odb,$(LANE_LATE) flow/common/extract.tcl))

# Detailed routing is the one step that gets eight threads.
$(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_3_hold.odb: private THREADS := 8

# The stage writes these with the database. The recipe has make look at them again afterwards, so the GDS
# behind them is redone too.
$(LANE_DIR)/final.def $(LANE_DIR)/final.v: $(LANE_DIR)/final.odb
	@test -f $@

# The RAMs have no layout of their own, so they stay empty cells in the GDS.
$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb $(LANE_DIR)/final.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd design=tok_lane -rd def_file=$(LANE_DIR)/final.def \
	  -rd platform=$(PLATFORM_DIR) -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(LANE_DIR)/logs/final_gds.log 2>&1 || { tail -n 30 $(LANE_DIR)/logs/final_gds.log; exit 1; }

route-lane: $(LANE_DIR)/final.gds $(LANE_DIR)/final.v

# Hand-off views of a routed level: abstract and netlist, a Liberty view and SPEF for each corner, and
# an SDC for each mode. Each corner and each mode is written in a session of its own, with no driving
# cell on any port. Like the stages, each view reruns when the content of its inputs changes, through a
# stamp in the level's build folder.
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PLATFORM := flow/common/open.tcl flow/common/open_corners.tcl flow/common/modes.tcl flow/common/extract.tcl \
  $(BUILD)/platform/asap7.stamp

# $(call handoff,level,design,hand-off folder,abstract post-processing command,its inputs), then
# $(call handoff_corner,level,design,hand-off folder,corner) for each corner and
# $(call handoff_mode,level,design,hand-off folder,mode[,corner]) for each mode
define handoff
$$($(1)_DIR)/handoff_abstract.stamp: FORCE $$($(1)_DIR)/final.odb
	@$$(STAMP) $$@ flow/common/handoff_abstract.tcl $(5) $$($(1)_DIR)/final.odb $(call level_config,$(1)) \
	  $(HANDOFF_PLATFORM) --setting "$$($(1)_HANDOFF_BLOAT)"

$(3)/$(2).lef: private export HANDOFF_DIR := $(3)
$(3)/$(2).lef: private export HANDOFF_LEF_BLOAT := $$($(1)_HANDOFF_BLOAT)
$(3)/$(2).lef: $$($(1)_DIR)/handoff_abstract.stamp
	$$(call run,$(1),handoff_abstract,flow/common/handoff_abstract.tcl,$$($(1)_DIR)/final.odb)
	$(4)

$(3)/$(2).v: $(3)/$(2).lef
	@test -f $$@
endef

define handoff_corner
$$($(1)_DIR)/handoff_$(4).stamp: FORCE $$($(1)_DIR)/final.odb $$($(1)_HANDOFF_PARASITICS)
	@$$(STAMP) $$@ flow/common/handoff_timing.tcl $$($(1)_DIR)/final.odb $(call level_config,$(1)) \
	  $$($(1)_SDC) $(HANDOFF_PLATFORM) $$($(1)_HANDOFF_VIEWS) $$($(1)_HANDOFF_PARASITICS)

$(3)/$(2)_$(4).lib: private export HANDOFF_DIR := $(3)
$(3)/$(2)_$(4).lib: private export HANDOFF_PARASITICS := $$($(1)_HANDOFF_PARASITICS)
$(3)/$(2)_$(4).lib: private export CORNERS := $(4)
$(3)/$(2)_$(4).lib: private export PORT_DRIVERS := 0
$(3)/$(2)_$(4).lib: private export SINGLE_MODE := 1
$(3)/$(2)_$(4).lib: $$($(1)_DIR)/handoff_$(4).stamp
	$$(call run,$(1),handoff_$(4),flow/common/handoff_timing.tcl,$$($(1)_DIR)/final.odb)

$(3)/$(2)_$(4).spef: $(3)/$(2)_$(4).lib
	@test -f $$@
endef

# The mode's constraints as read on the routed level, the port budgets tied to the register that stands
# at the mean clock arrival. Where a level names corners for them, each corner gets its own SDC, read on
# that corner's extracted parasitics, because the register nearest the mean differs by corner.
define handoff_mode
$$($(1)_DIR)/handoff_$(4)$(if $(5),_$(5))_sdc.stamp: FORCE $$($(1)_DIR)/final.odb $(if $(5),$(3)/$(2)_$(5).spef)
	@$$(STAMP) $$@ flow/common/handoff_sdc.tcl $$($(1)_DIR)/final.odb $(call level_config,$(1)) \
	  constraints/$(2).$(4).sdc constraints/$(2).common.sdc $(HANDOFF_PLATFORM) $$($(1)_HANDOFF_VIEWS) \
	  $(if $(5),$(3)/$(2)_$(5).spef)

$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: private export HANDOFF_DIR := $(3)
$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: private export HANDOFF_MODE := $(4)
$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: private export HANDOFF_SDC := constraints/$(2).$(4).sdc
$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: private export HANDOFF_SPEF := $(if $(5),$(3)/$(2)_$(5).spef)
$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: private export CORNERS := $(or $(5),ss)
$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: private export PORT_DRIVERS := $(if $(5),1,0)
$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: private export SINGLE_MODE := 1
$(3)/$(2)_$(4)$(if $(5),_$(5)).sdc: $$($(1)_DIR)/handoff_$(4)$(if $(5),_$(5))_sdc.stamp
	$$(call run,$(1),handoff_$(4)$(if $(5),_$(5))_sdc,flow/common/handoff_sdc.tcl,$$($(1)_DIR)/final.odb)
endef

handoff_views = $(1)/$(2).lef $(1)/$(2).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(if $(3),$(foreach corner,$(3),$(1)/$(2)_$(mode)_$(corner).sdc),$(1)/$(2)_$(mode).sdc))

# Each level's hand-off parasitics come from the open extractor on its final DEF, with the kit's via
# resistances, as sign-off's do. The placer-router's own extraction read some of the top's clock nets about
# 10% lower in capacitance, and views read back with it put the top's mean clock arrival 10 ps earlier at
# SS than sign-off. $(call handoff_spef,level) needs level_HANDOFF_SPEF_INPUTS, the LEFs beyond the kit's.
define handoff_spef
$$($(1)_DIR)/handoff_spef.stamp: FORCE $$($(1)_DIR)/final.def
	@$$(STAMP) $$@ flow/common/handoff_spef.tcl flow/common/extract.tcl $$($(1)_DIR)/final.def \
	  $$($(1)_HANDOFF_SPEF_INPUTS) $$(BUILD)/platform/asap7.stamp

$$($(1)_DIR)/handoff.spef: $$($(1)_DIR)/handoff_spef.stamp
	$$($(1)_ENV) PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_DIR=$$(abspath flow) HANDOFF_DEF=$$($(1)_DIR)/final.def \
	  HANDOFF_PARASITICS=$$@ timeout $$(TOOL_TIMEOUT) openroad -exit -no_init -no_splash -threads $$(THREADS) \
	  flow/common/handoff_spef.tcl > $$($(1)_DIR)/logs/handoff_spef.log 2>&1 \
	  || { tail -n 30 $$($(1)_DIR)/logs/handoff_spef.log; exit 1; }
endef

# The lane's abstract closes every layer that the lane uses over the whole lane, its edge pins included,
# and the array's router would then meet each pin inside an obstruction, so a window is opened around
# each signal pin.
HANDOFF_DIR := $(BUILD)/handoff/tok_lane
lane_SDC := $(LANE_SDC)
lane_HANDOFF_BLOAT := 1
lane_HANDOFF_PARASITICS := $(LANE_DIR)/handoff.spef
lane_HANDOFF_SPEF_INPUTS :=
$(eval $(call handoff_spef,lane))
$(eval $(call handoff,lane,tok_lane,$(HANDOFF_DIR),python3 flow/lane/open_pins.py $$@ --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,flow/lane/open_pins.py))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,lane,tok_lane,$(HANDOFF_DIR),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode,lane,tok_lane,$(HANDOFF_DIR),$(mode),$(corner)))))

$(HANDOFF_DIR)/tok_lane.gds: $(LANE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

handoff-lane: $(call handoff_views,$(HANDOFF_DIR),tok_lane,$(HANDOFF_CORNERS)) $(HANDOFF_DIR)/tok_lane.gds

.PHONY: route-lane handoff-lane

# The top's abstract obstructs each shape where it lies, and its merged obstructions, which reach over the
# keep-out, are cut open again there on M1 to M5. The top's timing views read the lane's.
TOP_HANDOFF_DIR := $(BUILD)/handoff/tok_array
top_SDC := $(TOP_SDC)
top_HANDOFF_BLOAT := 0
top_HANDOFF_VIEWS := $(TOP_DIR)/lane_views.stamp
top_HANDOFF_PARASITICS := $(TOP_DIR)/handoff.spef
top_HANDOFF_SPEF_INPUTS := $(TOP_LANE_LEF)
$(eval $(call handoff_spef,top))
$(eval $(call handoff,top,tok_array,$(TOP_HANDOFF_DIR),python3 flow/top/open_keepout.py $$@ $(TOP_DIR)/final.def,\
  flow/top/open_keepout.py flow/top/check_keepout.py $(TOP_DIR)/final.def $(TOP_DIR)/lane_views.stamp))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,top,tok_array,$(TOP_HANDOFF_DIR),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode,top,tok_array,$(TOP_HANDOFF_DIR),$(mode),$(corner)))))

$(TOP_HANDOFF_DIR)/tok_array.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

handoff-top: $(call handoff_views,$(TOP_HANDOFF_DIR),tok_array,$(HANDOFF_CORNERS)) $(TOP_HANDOFF_DIR)/tok_array.gds

# Both levels' views: the lane's first, since the top is built against them.
handoff:
	$(MAKE) --no-print-directory handoff-lane
	$(MAKE) --no-print-directory handoff-top

.PHONY: handoff-top handoff
