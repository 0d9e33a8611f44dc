# Scan shift and four-state checks beside sign-off

include tools/sim.mk

CHECKS_DIR := $(BUILD)/checks

# cell models
# The kit ships RVT models only. The LVT cells behave the same, so each
# model file is copied with the cell names changed.
STDCELL_MODELS := $(KIT)/verilog/stdcell
RVT_MODELS := $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_*.v))
LVT_MODELS := $(patsubst $(STDCELL_MODELS)/%.v,$(CHECKS_DIR)/cells/%_as_lvt.v,$(RVT_MODELS))
CELL_MODELS := $(RVT_MODELS) $(LVT_MODELS)
CLOCK_GATE_MODEL := $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
RAM_MODELS := $(sort $(wildcard tb/models/*.sv))

$(CHECKS_DIR)/cells/%_as_lvt.v: $(STDCELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# netlist of the placed lane
LANE_NETLIST := $(CHECKS_DIR)/tok_lane/3_3_place.v

$(LANE_NETLIST): $(LANE_DIR)/3_3_place.odb tb/scan/write_netlist.tcl
	@mkdir -p $(@D)
	PLACED_DB=$< NETLIST_OUT=$@ $(PNR) tb/scan/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

# scan shift
SCAN_NETLIST ?= $(LANE_NETLIST)
SCAN_LOG ?= $(LANE_DIR)/logs/3_2_scan_stitch.log
SCAN_DIR ?= $(CHECKS_DIR)/tok_lane
SCAN_PACKAGE := $(SCAN_DIR)/scan_chains_pkg.sv

check-scan-lane: $(SCAN_NETLIST) $(LVT_MODELS)
	@mkdir -p $(dir $(SCAN_PACKAGE))
	python3 tb/scan/chain_lengths.py --log $(SCAN_LOG) --netlist $(SCAN_NETLIST) \
	  --out $(SCAN_PACKAGE)
	@log=$(SCAN_DIR)/scan_shift.log; \
	$(call simulate,tb_scan_lane,$(CELL_MODELS) $(RAM_MODELS) $(SCAN_NETLIST) $(SCAN_PACKAGE) tb/scan/scan_shifter.sv tb/scan/tb_scan_lane.sv,,$$log); \
	status=$$?; grep -E "^chain|chains|error" $$log; exit $$status

# scan shift through the array's chains, lanes and top segments, on the routed netlists of both levels
SCAN_TOP_NETLIST ?= $(TOP_DIR)/final.v
SCAN_TOP_LANE ?= $(LANE_DIR)/final.v
SCAN_TOP_LANE_LOG ?= $(LANE_DIR)/logs/3_2_scan_stitch.log
SCAN_TOP_LOG ?= $(TOP_DIR)/logs/3_2_scan_stitch.log
SCAN_TOP_DIR ?= $(CHECKS_DIR)/scan_top
SCAN_TOP_PACKAGE := $(SCAN_TOP_DIR)/scan_array_pkg.sv

check-scan-top: $(LVT_MODELS)
	@mkdir -p $(dir $(SCAN_TOP_PACKAGE))
	python3 tb/scan/array_chain_lengths.py --lane-log $(SCAN_TOP_LANE_LOG) \
	  --lane-netlist $(SCAN_TOP_LANE) --top-log $(SCAN_TOP_LOG) \
	  --top-netlist $(SCAN_TOP_NETLIST) --out $(SCAN_TOP_PACKAGE)
	@log=$(SCAN_TOP_DIR)/scan_shift.log; \
	$(call simulate,tb_scan_top,$(CELL_MODELS) $(RAM_MODELS) $(SCAN_TOP_LANE) $(SCAN_TOP_NETLIST) \
	  $(SCAN_TOP_PACKAGE) tb/scan/scan_shifter.sv tb/scan/tb_scan_top.sv,,$$log); \
	status=$$?; grep -E "^chain|chains|error" $$log; \
	test $$status -eq 0 && grep -q "^all .* chains shift the pattern" $$log

# four-state runs, one per reset order
RESET_ORDERS := together core_first ring_first
FOURSTATE_COMMON := tb/fourstate/fourstate_pkg.sv tb/fourstate/fourstate_reset.sv
FOURSTATE_RTL ?= $(RTL)
FOURSTATE_NETLIST ?= $(LANE_NETLIST)
FOURSTATE_DIR ?= $(CHECKS_DIR)/fourstate

# $(call fourstate,name,bench,sources): a shell loop over the reset orders that leaves the names of the failed
# runs in $$failed
define fourstate
mkdir -p $(FOURSTATE_DIR); \
for order in $(RESET_ORDERS); do \
  log=$(FOURSTATE_DIR)/$(1)_$$order.log; \
  if $(call simulate,$(2),$(3),+reset_order=$$order,$$log); then \
    echo "pass  $(1) $$order"; \
  else \
    echo "FAIL  $(1) $$order ($$log)"; grep -m 6 -E "X or Z|did not|no value beat|error" $$log; failed="$$failed $(1)/$$order"; \
  fi; \
done
endef

check-fourstate-lane: $(FOURSTATE_NETLIST) $(LVT_MODELS)
	@failed=""; \
	$(call fourstate,lane_rtl,tb_fourstate_lane,$(CLOCK_GATE_MODEL) $(FOURSTATE_COMMON) $(FOURSTATE_RTL) \
	  $(RAM_MODELS) tb/fourstate/tb_fourstate_lane.sv); \
	$(call fourstate,lane_gates,tb_fourstate_lane,$(CELL_MODELS) $(FOURSTATE_COMMON) $(RAM_MODELS) \
	  $(FOURSTATE_NETLIST) tb/fourstate/tb_fourstate_lane.sv); \
	test -z "$$failed" || { echo "$@ failed:$$failed"; exit 1; }

# The top's gate-level runs take the routed netlists of both levels, once the top has one.
FOURSTATE_TOP_NETLIST ?= $(wildcard $(TOP_DIR)/final.v)
FOURSTATE_TOP_LANE ?= $(LANE_DIR)/final.v

check-fourstate-top: $(LVT_MODELS)
	@failed=""; \
	$(call fourstate,top_rtl,tb_fourstate_top,$(CLOCK_GATE_MODEL) $(FOURSTATE_COMMON) $(FOURSTATE_RTL) \
	  $(RAM_MODELS) tb/fourstate/tb_fourstate_top.sv); \
	$(if $(FOURSTATE_TOP_NETLIST),$(call fourstate,top_gates,tb_fourstate_top,$(CELL_MODELS) $(FOURSTATE_COMMON) \
	  $(RAM_MODELS) $(FOURSTATE_TOP_LANE) $(FOURSTATE_TOP_NETLIST) tb/fourstate/tb_fourstate_top.sv);, \
	  echo "FAIL  top_gates: no routed netlist of the top"; failed="$$failed top_gates";) \
	test -z "$$failed" || { echo "$@ failed:$$failed"; exit 1; }

# all checks of the project's own
checks: check-scan-lane check-scan-top check-fourstate-lane check-fourstate-top check-floorplan vt-lane vt-top

.PHONY: check-scan-lane check-scan-top check-fourstate-lane check-fourstate-top checks

# flat timing of the array, lanes by their routed netlists and parasitics
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
# Both levels are read with their hand-off parasitics from the open extractor, as sign-off reads them.
# The top's constraints are its hand-off SDC of each mode and corner, with the port budgets counted from
# the register that the top's sign-off on FLAT_TOP_DEF named. The hand-off SDC names the same register at
# SS, but at FF another one that sign-off's own arrivals put 0.06 ps further from the mean.
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/handoff.spef
FLAT_TOP_HANDOFF ?= $(BUILD)/handoff/tok_array
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/tok_array
FLAT_TOP_DEF ?= $(TOP_DIR)/final.def
FLAT_LANE_NETLIST ?= $(LANE_DIR)/final.v
FLAT_LANE_HANDOFF ?= $(BUILD)/handoff/tok_lane
# Another outline names its sign-off runs, which are also its build folders (lane, then top), and the folder
# that holds those runs.
FLAT_LEVELS ?=
FLAT_SIGNOFF ?=
flat_options = $(if $(FLAT_LEVELS), --levels $(FLAT_LEVELS))$(if $(FLAT_SIGNOFF), --signoff $(FLAT_SIGNOFF))
flat_top_sdc = $(FLAT_TOP_HANDOFF)/tok_array_$(1)_$(2).sdc
flat_lane_spef = $(FLAT_LANE_HANDOFF)/tok_lane_$(1).spef
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TOP_DEF) $(FLAT_LANE_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_lane_spef,$(corner))) \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_top_sdc,$(mode),$(corner))))

# One session: $(call flat_session,mode,corner). A failed session leaves no figures, which the
# comparison below counts as a miss.
define flat_session
out=$(FLAT_DIR)/$(1)_$(2); rm -rf $$out; mkdir -p $$out; echo "flat timing, $(1) $(2)"; \
PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$out \
  TOP_NETLIST=$(FLAT_DIR)/tok_array.v TOP_SPEF=$(FLAT_DIR)/tok_array.spef TOP_SDC=$(FLAT_DIR)/tok_array_$(1)_$(2).sdc \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(call flat_lane_spef,$(2)) \
  $(PNR) scripts/flat_timing.tcl > $$out.log 2>&1 || tail -n 20 $$out.log;
endef

# read_spef -path finds no hierarchical instance whose name holds brackets, so the lanes are renamed
# g_lane_N_u_lane in copies of the top's netlist and SPEF. The comparison prints the netlist's names.
check-flat-timing: TOOL_TIMEOUT = 15m
check-flat-timing:
	@for file in $(FLAT_INPUTS); do test -f $$file || { echo "$@: $$file is missing" >&2; exit 1; }; done
	@mkdir -p $(FLAT_DIR)
	sed -E 's/\\g_lane\[([0-9]+)\]\.u_lane /g_lane_\1_u_lane /' $(FLAT_TOP_NETLIST) > $(FLAT_DIR)/tok_array.v
	sed -E 's/^(\*[0-9]+ )g_lane\\\[([0-9]+)\\\]\\\.u_lane$$/\1g_lane_\2_u_lane/' $(FLAT_TOP_SPEF) > $(FLAT_DIR)/tok_array.spef
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),python3 scripts/flat_sdc.py \
	  --handoff $(call flat_top_sdc,$(mode),$(corner)) --signoff $(FLAT_TOP_SIGNOFF) --def $(FLAT_TOP_DEF) \
	  --mode $(mode) --corner $(corner) --out $(FLAT_DIR)/tok_array_$(mode)_$(corner).sdc || exit 1;))
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	python3 scripts/flat_timing.py --flat $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)$(flat_options)

.PHONY: check-flat-timing

# static IR drop of both levels from their sign-off reports
# IR_LEVELS names other sign-off runs and their DEFs (RUN:DEF), as for the lane with an ECO, and
# IR_SIGNOFF the folder of those runs, where not build/signoff.
IR_LEVELS ?=
IR_SIGNOFF ?=

check-ir-sum:
	python3 scripts/ir_sum.py$(if $(IR_SIGNOFF), --signoff $(IR_SIGNOFF)) $(foreach level,$(IR_LEVELS),--level $(level))

.PHONY: check-ir-sum

# summary of utilization, channels, keep-out, Vt mix and FIFO high-water marks
SUMMARY_DIR ?= $(CHECKS_DIR)/summary
# levels, workload runs and floorplan topics of another outline
SUMMARY_OPTIONS ?=

# The floorplan check's exit status also counts the scan chains, which are no part of the summary, so
# it is ignored here and the summary judges the lines that it shows.
check-summary:
	@mkdir -p $(SUMMARY_DIR)
	@python3 scripts/check_floorplan.py --lane $(FLOORPLAN_LANE) --top $(FLOORPLAN_TOP) \
	  --lane-config $(FLOORPLAN_LANE_CONFIG) --top-config $(FLOORPLAN_TOP_CONFIG) \
	  $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef) $(FLOORPLAN_LANE_LEF),--lef $(lef))$(floorplan_options) \
	  > $(SUMMARY_DIR)/floorplan.txt 2>&1 || true
	python3 scripts/summary.py --floorplan $(SUMMARY_DIR)/floorplan.txt$(if $(SUMMARY_OPTIONS), $(SUMMARY_OPTIONS))

.PHONY: check-summary

# the routed top's keep-out: no cell and no M1-M5 wire inside it
KEEPOUT_DEF ?= $(TOP_DIR)/final.def
KEEPOUT_LANE_LEF ?= $(TOP_LANE_LEF)

check-keepout: $(KEEPOUT_DEF)
	python3 flow/top/check_keepout.py $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/*.lef) $(KEEPOUT_LANE_LEF),--lef $(lef)) $<

.PHONY: check-keepout

# Both levels' hand-off views read back in the open timer, each mode at each corner, and the array's stream
# and result inputs' hold at FF against the earliest register near the mean arrival
CHECK_HANDOFF ?= $(BUILD)/handoff
CHECK_HANDOFF_OUT ?= $(CHECKS_DIR)/handoff
# view folders and levels of another outline
CHECK_HANDOFF_OPTIONS ?=

check-handoff:
	python3 scripts/check_handoff.py --platform $(PLATFORM_DIR) --handoff $(CHECK_HANDOFF) \
	  --out $(CHECK_HANDOFF_OUT)$(if $(CHECK_HANDOFF_OPTIONS), $(CHECK_HANDOFF_OPTIONS))

.PHONY: check-handoff

checks: check-flat-timing check-ir-sum check-summary check-keepout check-handoff

# The extractor's locality, as the hand-off extracts: release 1.2's lane twice, which must match net for
# net, and once with one new M4 wire in the east half, which must leave every port net as it was
EXTRACT_CHECK_DIR := $(BUILD)/checks/extract
extract_lane = DESIGN=tok_lane PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) HANDOFF_DEF=$(1) \
  HANDOFF_PARASITICS=$(EXTRACT_CHECK_DIR)/$(2).spef timeout $(TOOL_TIMEOUT) openroad -exit -no_init -no_splash \
  -threads $(THREADS) flow/common/handoff_spef.tcl > $(EXTRACT_CHECK_DIR)/$(2).log 2>&1 \
  || { tail -n 30 $(EXTRACT_CHECK_DIR)/$(2).log; exit 1; }

check-extract-locality: $(LANE_DIR)/final.def scripts/probe_wire.py scripts/spef_nets.py
	@mkdir -p $(EXTRACT_CHECK_DIR)
	python3 scripts/probe_wire.py $(LANE_DIR)/final.def $(EXTRACT_CHECK_DIR)/probe.def --x 240 --length 5 --y 30 \
	  --clearance 0.1
	$(call extract_lane,$(LANE_DIR)/final.def,first)
	$(call extract_lane,$(LANE_DIR)/final.def,second)
	$(call extract_lane,$(EXTRACT_CHECK_DIR)/probe.def,probe)
	python3 scripts/spef_nets.py $(EXTRACT_CHECK_DIR)/first.spef $(EXTRACT_CHECK_DIR)/second.spef
	python3 scripts/spef_nets.py $(EXTRACT_CHECK_DIR)/first.spef $(EXTRACT_CHECK_DIR)/probe.spef --fail-on ports

.PHONY: check-extract-locality
