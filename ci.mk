# Checks of every landing: function and coverage on both levels, the lane's flow through placement with its checks,
# equivalence of the placed lane, early sign-off of both levels and the floorplan targets

CI_DIR := $(BUILD)/ci

# The sign-off runs go in two chains side by side, each on its own share of the cores. The tops' function
# runs, the longest, make one chain and run one at a time, since each holds about 8 GB at 8 cores (run
# ci-chains-02). The lanes' function runs and the early runs make the other. The flows end within the
# first five minutes.
TOP_SIGNOFF_JOBS ?= 8
LANE_SIGNOFF_JOBS ?= 4

# One sign-off run, with an empty HOME of its own: $(call ci_signoff,folder,cores,configuration,arguments)
# Runs in one checkout share nothing but HOME, where each rewrites Yosys's command history, so each
# gets its own (run record "CI sign-off runs side by side").
define ci_signoff
@mkdir -p $(CI_DIR)/home/$(1)
HOME=$(abspath $(CI_DIR))/home/$(1) signoff run signoff/$(3).toml -j $(2) $(4) --out $(CI_DIR)/$(1)
endef

.PHONY: ci ci-model ci-function ci-place ci-equiv ci-early ci-floorplan ci-vt
.PHONY: ci-function-lane ci-function-top ci-early-lane ci-early-top ci-function-eco-lane ci-function-eco-top
.PHONY: ci-place-b ci-early-b ci-early-lane-b ci-early-top-b ci-bench-extra

ci: tool-check platform ci-model ci-function ci-bench-extra ci-place ci-equiv ci-early ci-floorplan ci-vt ci-place-b ci-early-b

ci-model:
	@for tool in signoff verilator klayout; do command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done
	python3 -m unittest discover -s model -p 'test_*.py'

# bench, coverage, design and mutants; sign-off exits 0 for PARTIAL and for OPEN items that signoff/pending lists
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ECO_FUNCTION_CHECKS := design,bench,coverage,mutants

ci-function: ci-function-top ci-function-eco-top ci-function-lane ci-function-eco-lane

# tops' chain: release 1.2's array, then the array that ships, with ECO 2 and ECO 3 on the patched sources
ci-function-top: platform
	$(call ci_signoff,function_top,$(TOP_SIGNOFF_JOBS),tok_array,--only $(FUNCTION_CHECKS))

ci-function-eco-top: platform $(ECO3_SRC)/patched | ci-function-top
	$(call ci_signoff,function_eco_top,$(TOP_SIGNOFF_JOBS),tok_array_eco1,--only $(ECO_FUNCTION_CHECKS))

# the array bench's runs beyond sign-off's twelve, on the RTL that ships
ci-bench-extra: platform check-bench-extra

# lanes' chain, with the early runs behind it
ci-function-lane: platform
	$(call ci_signoff,function_lane,$(LANE_SIGNOFF_JOBS),tok_lane,--only $(FUNCTION_CHECKS))

# ECO 1's patched lane, on the patched sources
ci-function-eco-lane: platform $(ECO_LANE_DIR)/synth.v | ci-function-lane
	$(call ci_signoff,function_eco_lane,$(LANE_SIGNOFF_JOBS),tok_lane_eco1,--only $(ECO_FUNCTION_CHECKS))

# the placed lane: strict constraints, no unconstrained endpoint, legal macros, every supply pin on its net
$(LANE_DIR)/3_4_check.ok: $(LANE_DIR)/3_3_place.odb flow/common/check_placed.tcl
	rm -f $@
	$(call run,lane,3_4_check,flow/common/check_placed.tcl,$(LANE_DIR)/3_3_place.odb)
	touch $@

$(TOP_DIR)/3_4_check.ok: $(TOP_DIR)/3_3_place.odb flow/common/check_placed.tcl
	rm -f $@
	$(call run,top,3_4_check,flow/common/check_placed.tcl,$(TOP_DIR)/3_3_place.odb)
	touch $@

ci-place: $(LANE_DIR)/3_4_check.ok $(TOP_DIR)/3_4_check.ok

# equivalence of the placed, scan-stitched lane with the RTL, scan held off
$(LANE_DIR)/3_3_place.v: export NETLIST_OUT = $(abspath $(LANE_DIR)/3_3_place.v)
$(LANE_DIR)/3_3_place.v: $(LANE_DIR)/3_3_place.odb flow/common/write_netlist.tcl
	$(call run,lane,3_3_netlist,flow/common/write_netlist.tcl,$(LANE_DIR)/3_3_place.odb)

$(LANE_DIR)/equiv_placed.ok: $(LANE_DIR)/3_3_place.v
	rm -f $@
	$(call check_equivalence,tok_lane,$<,$(LANE_DIR)/synth_stages,$(LANE_DIR)/equiv_placed,$(RTL),clk ring_clk) \
	  --const scan_en=0 --remove-port scan_out
	touch $@

ci-equiv: $(LANE_DIR)/equiv_placed.ok

# constraints and taps of the placed lane; the top's constraints on its synthesized netlist
ci-early: ci-early-lane ci-early-top

ci-early-lane: platform $(LANE_DIR)/3_3_place.odb | ci-function-eco-lane
	$(call ci_signoff,early_lane,$(LANE_SIGNOFF_JOBS),tok_lane,--early $(LANE_DIR)/3_3_place.def)

# The top's early run takes its synthesized netlist. In a clean checkout the top is placed on the placed
# lane's abstract, whose one timing view serves every corner, and sign-off then asks the 10% derate of a
# typical-only view at each lane, which the constraints give no routed lane.
ci-early-top: platform $(TOP_DIR)/synth.v | ci-early-lane
	$(call ci_signoff,early_top,$(LANE_SIGNOFF_JOBS),tok_array,--early $(TOP_DIR)/synth.v)

# Derivative B: lane B through placement with the placed level's checks, and the early sign-off of both of
# B's levels, the array's on ECO 3's synthesized netlist, which its layout is proved against. B's array is built only by make b, since its floorplan needs lane B's abstract and its flow
# takes longer than CI allows.
$(LANE_B_DIR)/3_4_check.ok: $(LANE_B_DIR)/3_3_place.odb flow/common/check_placed.tcl
	rm -f $@
	$(call run,b/lane,3_4_check,flow/common/check_placed.tcl,$(LANE_B_DIR)/3_3_place.odb)
	touch $@

ci-place-b: $(LANE_B_DIR)/3_4_check.ok

ci-early-b: ci-early-lane-b ci-early-top-b

ci-early-lane-b: platform $(LANE_B_DIR)/3_3_place.odb | ci-early-top
	$(call ci_signoff,early_lane_b,$(LANE_SIGNOFF_JOBS),tok_lane_b,--early $(LANE_B_DIR)/3_3_place.def)

ci-early-top-b: platform $(ECO3_SRC)/patched $(ECO3_SYNTH_DIR)/synth.v | ci-early-lane-b
	$(call ci_signoff,early_top_b,$(LANE_SIGNOFF_JOBS),tok_array_b,--early $(ECO3_SYNTH_DIR)/synth.v)

ci-floorplan: check-floorplan

ci-vt: $(LANE_DIR)/synth.v $(TOP_DIR)/synth.v $(LANE_DIR)/3_3_place.odb $(TOP_DIR)/3_3_place.odb
	python3 scripts/vt_mix.py $(LANE_DIR)/synth.v $(TOP_DIR)/synth.v $(LANE_DIR)/3_3_place.def $(TOP_DIR)/3_3_place.def

# Without the routed lane's hand-off views (a clean checkout), the top takes the placed lane's views,
# which must then be built before the top's first stage reads them.
ifeq ($(wildcard $(LANE_HANDOFF)/tok_lane.lef),)
$(TOP_DIR)/lane_views.stamp: | $(LANE_DIR)/tok_lane.lef
endif
