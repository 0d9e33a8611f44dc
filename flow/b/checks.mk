# The project's own checks on derivative B's levels
#
# Each NAME-b target runs the released check NAME in a make of its own, with B's files in place of the
# released levels' (B_CHECKS), as eco-checks does for ECO 1. The checks read B's levels as they stand, and
# make b builds them. A check whose inputs are missing fails and names them.

B_CHECKS_DIR := $(CHECKS_DIR)/b
# sign-off runs of tok_lane_b and tok_array_b, read by the flat check, the IR sum and the summary
B_SIGNOFF ?= $(BUILD)/signoff
# the array's DEF that the floorplan check reads
FLOORPLAN_TOP_B_DEF ?= $(TOP_B_DIR)/3_3_place.def
# levels of the hand-off read-back, lane and top
B_HANDOFF_LEVELS ?= lane top
# the array's netlist for scan shift and the four-state runs, which a placed netlist can stand in for
# before the array is routed
TOP_B_NETLIST ?= $(TOP_B_ECO_DIR)/final.v

B_LANE_STITCH_LOG := $(LANE_B_DIR)/logs/3_2_scan_stitch.log

B_CHECKS = SCAN_NETLIST=$(LANE_B_DIR)/final.v SCAN_LOG=$(B_LANE_STITCH_LOG) SCAN_DIR=$(B_CHECKS_DIR)/tok_lane_b \
  SCAN_TOP_NETLIST=$(TOP_B_NETLIST) SCAN_TOP_LOG=$(TOP_B_DIR)/logs/3_2_scan_stitch.log \
  SCAN_TOP_LANE=$(LANE_B_DIR)/final.v SCAN_TOP_LANE_LOG=$(B_LANE_STITCH_LOG) SCAN_TOP_DIR=$(B_CHECKS_DIR)/scan_top \
  FOURSTATE_RTL="$(ECO3_RTL)" FOURSTATE_NETLIST=$(LANE_B_DIR)/final.v FOURSTATE_TOP_LANE=$(LANE_B_DIR)/final.v \
  FOURSTATE_TOP_NETLIST=$(wildcard $(TOP_B_NETLIST)) FOURSTATE_DIR=$(B_CHECKS_DIR)/fourstate \
  FLOORPLAN_LANE=$(LANE_B_DIR) FLOORPLAN_TOP=$(TOP_B_DIR) FLOORPLAN_LANE_CONFIG=flow/b/lane/config.mk \
  FLOORPLAN_TOP_CONFIG=flow/b/top/config.mk FLOORPLAN_LANE_LEF=$(TOP_B_LANE_LEF) FLOORPLAN_INPUTS= \
  FLOORPLAN_OPTIONS="--derivative b --top-def $(FLOORPLAN_TOP_B_DEF)" \
  VT_LANE="$(LANE_B_DIR)/final.v $(LANE_B_DIR)/final.def" VT_TOP=$(ECO3_SYNTH_DIR)/synth.v \
  FLAT_DIR=$(B_CHECKS_DIR)/flat FLAT_TOP_NETLIST=$(TOP_B_ECO_DIR)/final.v FLAT_TOP_SPEF=$(TOP_B_ECO_DIR)/handoff.spef \
  FLAT_TOP_HANDOFF=$(TOP_B_HANDOFF) FLAT_TOP_SIGNOFF=$(B_SIGNOFF)/tok_array_b FLAT_TOP_DEF=$(TOP_B_ECO_DIR)/final.def \
  FLAT_LANE_NETLIST=$(LANE_B_DIR)/final.v FLAT_LANE_HANDOFF=$(LANE_B_HANDOFF) FLAT_LEVELS="tok_lane_b tok_array_b" \
  FLAT_SIGNOFF=$(B_SIGNOFF) \
  IR_LEVELS="tok_lane_b:$(LANE_B_DIR)/final.def tok_array_b:$(TOP_B_ECO_DIR)/final.def" IR_SIGNOFF=$(B_SIGNOFF) \
  SUMMARY_DIR=$(B_CHECKS_DIR)/summary \
  SUMMARY_OPTIONS="--level tok_lane_b --level eco3/tok_array_b --west-area --workload-run tok_array_b --signoff $(B_SIGNOFF)" \
  KEEPOUT_DEF=$(TOP_B_ECO_DIR)/final.def KEEPOUT_LANE_LEF=$(TOP_B_LANE_LEF) \
  CHECK_HANDOFF_OUT=$(B_CHECKS_DIR)/handoff \
  CHECK_HANDOFF_OPTIONS="--lane-views tok_lane_b --top-views tok_array_b --levels $(B_HANDOFF_LEVELS)"

# B's layouts are held with -o, so that no check starts a stage of B's flow. Make passes no -o on to a
# make of its own, so each NAME-b gives them to its own make.
B_HOLD = $(foreach file,$(LANE_B_DIR)/final.v $(LANE_B_DIR)/final.def $(TOP_B_DIR)/synth.v $(TOP_B_DIR)/final.v \
  $(TOP_B_DIR)/final.def $(ECO3_SYNTH_DIR)/synth.v $(TOP_B_ECO_DIR)/final.v $(TOP_B_ECO_DIR)/final.def,-o $(file))

# inputs of each check
b_inputs_check-scan-lane := $(LANE_B_DIR)/final.v $(B_LANE_STITCH_LOG)
b_inputs_check-scan-top := $(TOP_B_NETLIST) $(TOP_B_DIR)/logs/3_2_scan_stitch.log $(LANE_B_DIR)/final.v \
  $(B_LANE_STITCH_LOG)
b_inputs_check-fourstate-lane := $(LANE_B_DIR)/final.v $(ECO3_SRC)/patched
b_inputs_check-fourstate-top := $(LANE_B_DIR)/final.v $(ECO3_SRC)/patched
b_inputs_check-floorplan := $(LANE_B_DIR)/2_1_floorplan.def $(LANE_B_DIR)/3_3_place.def $(TOP_B_LANE_LEF) \
  $(FLOORPLAN_TOP_B_DEF)
b_inputs_vt-lane := $(LANE_B_DIR)/final.v $(LANE_B_DIR)/final.def
b_inputs_vt-top := $(ECO3_SYNTH_DIR)/synth.v
b_inputs_check-keepout := $(TOP_B_ECO_DIR)/final.def $(TOP_B_LANE_LEF)

# Until the array is routed, check-fourstate-top-b runs the RTL and fails for want of the netlist, unless
# TOP_B_NETLIST names a placed one.
B_CHECK_NAMES := check-scan-lane check-scan-top check-fourstate-lane check-fourstate-top check-floorplan vt-lane vt-top \
  check-flat-timing check-ir-sum check-summary check-keepout check-handoff

$(addsuffix -b,$(B_CHECK_NAMES)):
	@for file in $(b_inputs_$(@:-b=)); do test -e $$file || { echo "$@: $$file is missing" >&2; exit 1; }; done
	@$(MAKE) --no-print-directory $(@:-b=) $(B_CHECKS) $(B_HOLD)

# every check on both of B's levels, each run even where an earlier one failed
b-checks:
	@failed=""; \
	for check in $(addsuffix -b,$(B_CHECK_NAMES)) check-lane-tracks-b; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "b-checks: failed:$$failed" >&2; exit 1; }

.PHONY: $(addsuffix -b,$(B_CHECK_NAMES)) b-checks
