# ECO 1: LAST_ERROR in the lane's STATUS register, made on the routed lane of release 1.2
#
# The released RTL, constraints and flow stay as they are, so the rules above still build release 1.2. The
# change is a set of patches that are applied to a copy of the sources in $(ECO_SRC). The patched lane is
# synthesized by the same script, and that netlist is the reference that the ECO'd layout is proved against.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/last_error/rtl.patch eco/last_error/bench.patch
ECO_TREES := rtl tb model
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# patched sources
$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_TREES) $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/patched

.PHONY: eco-sources

# patched lane, synthesized by the released script
ECO_LANE_DIR := $(ECO_DIR)/tok_lane

$(ECO_LANE_DIR)/synth.stamp: FORCE $(ECO_SRC)/patched | $(PLATFORM_DIR)/platform.mk
	@$(STAMP) $@ $(ECO_RTL) constraints/tok_lane.func.sdc constraints/tok_lane.common.sdc tools/synth.tcl \
	  $(BUILD)/platform/asap7.stamp

$(ECO_LANE_DIR)/synth.v: $(ECO_LANE_DIR)/synth.stamp
	$(call synthesize,tok_lane,$(ECO_RTL),constraints/tok_lane.func.sdc,$(ECO_LANE_DIR),,,)

# The ECO itself, on the routed and filled lane, with the lane's settings. It writes the final database,
# DEF, netlist and SPEF as the lane's last stage does.
eco/lane_DIR := $(ECO_LANE_DIR)
eco/lane_ENV := DESIGN=tok_lane NETLIST=$(ECO_LANE_DIR)/synth.v SDC_FILE=constraints/tok_lane.func.sdc \
  SHIFT_SDC_FILE=constraints/tok_lane.shift.sdc ECO_BASE_SPEF=$(LANE_DIR)/final.spef \
  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_WIRE_CELL=BUFx4_ASAP7_75t_R
# ECO_LANE_METHOD=corridor selects the variant that keeps every existing wire and routes the new branches
# east of the input nets (run record "ECO 1: the lane's input capacitances").
ECO_LANE_METHOD ?= reroute
ECO_LANE_SCRIPT := flow/eco/lane/$(if $(filter corridor,$(ECO_LANE_METHOD)),last_error_corridor.tcl,last_error.tcl)
$(eval $(call stage,eco/lane,final,$(ECO_LANE_SCRIPT),$(LANE_DIR)/final.odb,\
  $(ECO_LANE_DIR)/synth.v $(LANE_DIR)/final.spef $(LANE_LATE) flow/common/extract.tcl flow/eco/common.tcl \
  $(if $(filter corridor,$(ECO_LANE_METHOD)),flow/eco/lane/last_error.tcl)))

$(ECO_LANE_DIR)/final.odb: private THREADS := 8

$(ECO_LANE_DIR)/final.def $(ECO_LANE_DIR)/final.v $(ECO_LANE_DIR)/final.spef: $(ECO_LANE_DIR)/final.odb
	@test -f $@

$(ECO_LANE_DIR)/final.gds: $(ECO_LANE_DIR)/final.odb $(ECO_LANE_DIR)/final.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd design=tok_lane -rd def_file=$(ECO_LANE_DIR)/final.def \
	  -rd platform=$(PLATFORM_DIR) -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(ECO_LANE_DIR)/logs/final_gds.log 2>&1 || { tail -n 30 $(ECO_LANE_DIR)/logs/final_gds.log; exit 1; }

eco-lane: $(ECO_LANE_DIR)/final.gds $(ECO_LANE_DIR)/final.v

# hand-off views of the lane with the ECO, written as the released lane's are
ECO_LANE_HANDOFF := $(ECO_DIR)/handoff/tok_lane
eco/lane_SDC := $(LANE_SDC)
eco/lane_HANDOFF_BLOAT := 1
eco/lane_HANDOFF_PARASITICS := $(ECO_LANE_DIR)/handoff.spef
eco/lane_HANDOFF_SPEF_INPUTS :=
$(eval $(call handoff_spef,eco/lane))
$(eval $(call handoff,eco/lane,tok_lane,$(ECO_LANE_HANDOFF),python3 flow/lane/open_pins.py $$@ --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,flow/lane/open_pins.py))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,eco/lane,tok_lane,$(ECO_LANE_HANDOFF),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode,eco/lane,tok_lane,$(ECO_LANE_HANDOFF),$(mode),$(corner)))))

$(ECO_LANE_HANDOFF)/tok_lane.gds: $(ECO_LANE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The ECO keeps the lane's abstract: the array is released as it stands, so it must not change.
eco-handoff-lane: $(call handoff_views,$(ECO_LANE_HANDOFF),tok_lane,$(HANDOFF_CORNERS)) $(ECO_LANE_HANDOFF)/tok_lane.gds
	cmp $(ECO_LANE_HANDOFF)/tok_lane.lef $(LANE_HANDOFF)/tok_lane.lef

.PHONY: eco-lane eco-handoff-lane

# ECO 2: the value merge's ready, made on the routed array of release 1.2
#
# Its patch goes on top of ECO 1's patched sources. The patched array is synthesized by the released script,
# and that netlist is the reference that the ECO'd layouts are proved against, release 1.2's array and
# derivative B's alike.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/merge_ready/rtl.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_SYNTH_DIR := $(ECO2_DIR)/tok_array

# Sources of a later ECO on the array, the earlier one's patched sources with its own patches, and the
# array synthesized from them: $(call array_eco_sources,folder,earlier sources,patches,synthesis folder)
define array_eco_sources
$(1)/src.stamp: FORCE $(2)/patched
	@$$(STAMP) $$@ $(addprefix $(2)/,$(ECO_TREES)) $(3)

$(1)/src/patched: $(1)/src.stamp
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(addprefix $(2)/,$(ECO_TREES)) $(1)/src/
	for patch in $(3); do patch -p1 -s -d $(1)/src < $$$$patch || exit 1; done
	touch $$@

$(4)/synth.stamp: FORCE $(1)/src/patched | $$(PLATFORM_DIR)/platform.mk
	@$$(STAMP) $$@ $(addprefix $(1)/src/,$(RTL)) constraints/tok_array.func.sdc constraints/tok_array.common.sdc \
	  tools/synth.tcl $$(BUILD)/platform/asap7.stamp

$(4)/synth.v: $(4)/synth.stamp
	$$(call synthesize,tok_array,$(addprefix $(1)/src/,$(RTL)),constraints/tok_array.func.sdc,$(4),tok_lane,,)
endef

$(eval $(call array_eco_sources,$(ECO2_DIR),$(ECO_SRC),$(ECO2_PATCHES),$(ECO2_SYNTH_DIR)))

eco2-sources: $(ECO2_SRC)/patched
synth-eco2: $(ECO2_SYNTH_DIR)/synth.v

# ECO 3: the value merge's grant of the next cycle, on top of ECO 2 (run record "ECO 3: the value merge's
# grant in the next cycle")
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := eco/merge_grant/rtl.patch
ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(RTL))
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth

$(eval $(call array_eco_sources,$(ECO3_DIR),$(ECO2_SRC),$(ECO3_PATCHES),$(ECO3_SYNTH_DIR)))

eco3-sources: $(ECO3_SRC)/patched
synth-eco3: $(ECO3_SYNTH_DIR)/synth.v

.PHONY: eco2-sources synth-eco2 eco3-sources synth-eco3

# The array that ships: release 1.2's routed array with ECO 2 and then ECO 3, around the lane with ECO 1.
# Each adds the new next-state logic of the merge's staging flops to the routed and filled database and
# routes only the nets it touches. The lane's abstract is unchanged, so the array's GDS is merged on the new
# lane's GDS and its views are written on the new lane's views.
ECO2_TOP_DIR := $(ECO_DIR)/tok_array
ECO_TOP_DIR := $(ECO3_DIR)/tok_array
ECO_TOP_HANDOFF := $(ECO_DIR)/handoff/tok_array
ECO_LANE_VIEWS := $(ECO2_TOP_DIR)/lane_views.stamp
eco_lane_lib = $(ECO_LANE_HANDOFF)/tok_lane_$(1).lib
eco2/top_DIR := $(ECO2_TOP_DIR)
eco2/top_CONFIG := flow/eco/top/config.mk
eco2/top_ENV := DESIGN=tok_array NETLIST=$(ECO2_SYNTH_DIR)/synth.v SDC_FILE=constraints/tok_array.func.sdc \
  SHIFT_SDC_FILE=constraints/tok_array.shift.sdc BLOCK_LEFS=$(ECO_LANE_HANDOFF)/tok_lane.lef \
  BLOCK_LIBS=$(call eco_lane_lib,ss) BLOCK_LIBS_SS=$(call eco_lane_lib,ss) BLOCK_LIBS_TT=$(call eco_lane_lib,tt) \
  BLOCK_LIBS_FF=$(call eco_lane_lib,ff) PNR_HOOKS=$(TOP_PNR_HOOKS) ECO_BASE_SPEF=$(TOP_DIR)/final.spef \
  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R
eco/top_DIR := $(ECO_TOP_DIR)
eco/top_ENV := $(subst NETLIST=$(ECO2_SYNTH_DIR)/synth.v,NETLIST=$(ECO3_SYNTH_DIR)/synth.v,\
  $(subst ECO_BASE_SPEF=$(TOP_DIR)/final.spef,ECO_BASE_SPEF=$(ECO2_TOP_DIR)/final.spef,$(eco2/top_ENV)))

$(ECO_LANE_VIEWS): FORCE $(ECO_LANE_HANDOFF)/tok_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call eco_lane_lib,$(corner)))
	@$(STAMP) $@ $(ECO_LANE_HANDOFF)/tok_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(call eco_lane_lib,$(corner)))

ECO_TOP_LATE := flow/common/open_corners.tcl $(TOP_SDC) $(ECO_LANE_VIEWS) $(TOP_PNR_HOOKS) \
  flow/common/extract.tcl
$(eval $(call stage,eco2/top,final,flow/eco/top/merge_ready.tcl,$(TOP_DIR)/final.odb,\
  $(TOP_DIR)/final.spef $(ECO_TOP_LATE) flow/eco/common.tcl flow/eco/top/array_eco.tcl))
$(eval $(call stage,eco/top,final,flow/eco/top/merge_grant.tcl,$(ECO2_TOP_DIR)/final.odb,\
  $(ECO3_SYNTH_DIR)/synth.v $(ECO2_TOP_DIR)/final.spef $(ECO_TOP_LATE) flow/eco/common.tcl flow/eco/top/array_eco.tcl))

$(ECO2_TOP_DIR)/final.odb: private THREADS := 8
$(ECO2_TOP_DIR)/final.def $(ECO2_TOP_DIR)/final.v $(ECO2_TOP_DIR)/final.spef: $(ECO2_TOP_DIR)/final.odb
	@test -f $@

$(ECO_TOP_DIR)/final.odb: private THREADS := 8

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.odb
	@test -f $@

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def flow/top/merge_gds.py $(ECO_LANE_DIR)/final.gds \
  $(ECO_LANE_HANDOFF)/tok_lane.lef
	klayout -zz -r flow/top/merge_gds.py -rd design=tok_array -rd def_file=$(ECO_TOP_DIR)/final.def \
	  -rd platform=$(PLATFORM_DIR) -rd block_lefs='$(ECO_LANE_HANDOFF)/tok_lane.lef' \
	  -rd block_gds='$(ECO_LANE_DIR)/final.gds' -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(ECO_TOP_DIR)/logs/final_gds.log 2>&1 || { tail -n 30 $(ECO_TOP_DIR)/logs/final_gds.log; exit 1; }

eco/top_SDC := $(TOP_SDC)
eco/top_HANDOFF_BLOAT := 0
eco/top_HANDOFF_VIEWS := $(ECO_LANE_VIEWS)
eco/top_HANDOFF_PARASITICS := $(ECO_TOP_DIR)/handoff.spef
eco/top_HANDOFF_SPEF_INPUTS := $(ECO_LANE_HANDOFF)/tok_lane.lef
$(eval $(call handoff_spef,eco/top))
$(eval $(call handoff,eco/top,tok_array,$(ECO_TOP_HANDOFF),python3 flow/top/open_keepout.py $$@ $(ECO_TOP_DIR)/final.def,\
  flow/top/open_keepout.py flow/top/check_keepout.py $(ECO_TOP_DIR)/final.def $(ECO_LANE_VIEWS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,eco/top,tok_array,$(ECO_TOP_HANDOFF),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode,eco/top,tok_array,$(ECO_TOP_HANDOFF),$(mode),$(corner)))))

$(ECO_TOP_HANDOFF)/tok_array.gds: $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The array's views read the new lane's, which must be written first.
$(ECO_TOP_DIR)/handoff_abstract.stamp $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_DIR)/handoff_$(corner).stamp) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_DIR)/handoff_$(mode)_$(corner)_sdc.stamp)): \
  $(ECO_LANE_VIEWS)

eco-top: $(ECO_TOP_DIR)/final.gds
eco-handoff-top: $(call handoff_views,$(ECO_TOP_HANDOFF),tok_array,$(HANDOFF_CORNERS)) $(ECO_TOP_HANDOFF)/tok_array.gds

# The ECOs from a clean checkout: the released levels and their views first, as make signoff builds them,
# then the lane with ECO 1 and its views, then ECO 2 and ECO 3 on the array, its GDS and views around the
# lane. Each pass is a make of its own because a level reads the views that the pass before it wrote.
eco:
	$(MAKE) --no-print-directory route-lane handoff-lane
	$(MAKE) --no-print-directory route-top handoff-top
	$(MAKE) --no-print-directory eco-lane eco-handoff-lane synth-eco2 synth-eco3
	$(MAKE) --no-print-directory eco-top eco-handoff-top

# The views that ship are those of the lane with the ECO and of the array around it.
handoff: eco

.PHONY: eco eco-top eco-handoff-top


# The project's own checks on the levels that ship: the lane with the ECO and the array around it
ECO_CHECKS := SCAN_NETLIST=$(ECO_LANE_DIR)/final.v SCAN_LOG=$(ECO_LANE_DIR)/logs/final.log \
  SCAN_TOP_LANE=$(ECO_LANE_DIR)/final.v SCAN_TOP_LANE_LOG=$(ECO_LANE_DIR)/logs/final.log \
  SCAN_TOP_NETLIST=$(ECO_TOP_DIR)/final.v \
  FOURSTATE_RTL="$(ECO3_RTL)" FOURSTATE_NETLIST=$(ECO_LANE_DIR)/final.v FOURSTATE_TOP_LANE=$(ECO_LANE_DIR)/final.v \
  FOURSTATE_TOP_NETLIST=$(ECO_TOP_DIR)/final.v VT_TOP=$(ECO3_SYNTH_DIR)/synth.v KEEPOUT_DEF=$(ECO_TOP_DIR)/final.def \
  FLAT_LANE_NETLIST=$(ECO_LANE_DIR)/final.v FLAT_LANE_HANDOFF=$(ECO_LANE_HANDOFF) FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/final.v \
  FLAT_TOP_SPEF=$(ECO_TOP_DIR)/handoff.spef FLAT_TOP_HANDOFF=$(ECO_TOP_HANDOFF) \
  FLAT_TOP_SIGNOFF=$(BUILD)/signoff/tok_array_eco1 FLAT_TOP_DEF=$(ECO_TOP_DIR)/final.def \
  IR_LEVELS="tok_lane_eco1:$(ECO_LANE_DIR)/final.def tok_array_eco1:$(ECO_TOP_DIR)/final.def" \
  CHECK_HANDOFF=$(ECO_DIR)/handoff SUMMARY_OPTIONS="--level eco/tok_lane --level eco3/tok_array"

# The array bench's runs that sign-off's bench leaves out, since it takes twelve runs at most: kept_pair on
# the array's RTL that ships
BENCH_RTL ?= $(ECO3_RTL)
BENCH_SOURCES ?= $(ECO3_SRC)/tb/tok_tb_common.sv $(ECO3_SRC)/tb/tok_tb_read_bits.sv $(ECO3_SRC)/tb/tb_array.sv \
  $(ECO3_SRC)/tb/tb_array_checked.sv
BENCH_EXTRA_RUNS := kept_pair

check-bench-extra: $(ECO3_SRC)/patched
	@mkdir -p $(CHECKS_DIR)/bench; failed=""; \
	for run in $(BENCH_EXTRA_RUNS); do \
	  log=$(CHECKS_DIR)/bench/$$run.log; \
	  $(call simulate,tb_array_checked,$(CLOCK_GATE_MODEL) $(RAM_MODELS) $(BENCH_RTL) $(BENCH_SOURCES),+test=$$run +period_ns=1.176,$$log); \
	  grep -E "^(kept pair|FIGURE|ERROR)" $$log; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "pass  $$run"; \
	  else echo "FAIL  $$run ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "$@ failed:$$failed"; exit 1; }

.PHONY: check-bench-extra

# The lane's inputs keep their loads: the cells on each input's net, and each input's capacitance in the
# Liberty view of every corner, against release 1.2's
check-eco-inputs:
	python3 scripts/pin_caps.py --defs $(LANE_DIR)/final.def $(ECO_LANE_DIR)/final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--libs $(LANE_HANDOFF)/tok_lane_$(corner).lib $(ECO_LANE_HANDOFF)/tok_lane_$(corner).lib)

vt-eco-lane: $(ECO_LANE_DIR)/final.v
	python3 scripts/vt_mix.py $(ECO_LANE_DIR)/final.v $(ECO_LANE_DIR)/final.def

eco-checks:
	@failed=""; \
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-eco-inputs || failed="$$failed check-eco-inputs"; \
	$(MAKE) --no-print-directory check-eco-array || failed="$$failed check-eco-array"; \
	$(MAKE) --no-print-directory vt-eco-lane || failed="$$failed vt-eco-lane"; \
	$(MAKE) --no-print-directory check-bench-extra || failed="$$failed check-bench-extra"; \
	test -z "$$failed" || { echo "eco-checks: failed:$$failed" >&2; exit 1; }

.PHONY: check-eco-inputs vt-eco-lane eco-checks

# The lane with the ECO, its new cells ringed
ECO_CELLS := ^(eco1_|u_regs\.last_error|u_regs\.stats_(hold|copy)\\\[87)

doc/images/tok_lane_eco1.png: $(ECO_LANE_DIR)/final.def scripts/mark_cells.py
	@mkdir -p doc/images $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(ECO_LANE_DIR)/final.def \
	  PICTURE_RESOLUTION=0.12 PICTURE_PNG=$(abspath $(BUILD))/pictures/tok_lane_eco1.png \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/pictures/tok_lane_eco1.log 2>&1
	python3 scripts/mark_cells.py --def $(ECO_LANE_DIR)/final.def --cells '$(ECO_CELLS)' --resolution 0.12 \
	  $(BUILD)/pictures/tok_lane_eco1.png $(BUILD)/pictures/tok_lane_eco1_marked.png
	convert $(BUILD)/pictures/tok_lane_eco1_marked.png -resize 1000x -strip -colors 64 $@

pictures: doc/images/tok_lane_eco1.png

# The GDS that ships against release 1.2's, cell by cell: only the lane (ECO 1) and the array's own cell
# (ECO 2) may differ, so every standard cell, memory and via cell is the released one. The ECO stage itself
# stops if it moved or resized a cell of the released array or took out any but the old cones.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-eco-array: $(ECO_TOP_DIR)/final.gds $(TOP_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/gds_cells.py $(TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.gds --changed-cell tok_lane \
	  --changed-cell tok_array

.PHONY: check-eco-array
