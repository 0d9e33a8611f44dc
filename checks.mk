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
SCAN_PACKAGE := $(CHECKS_DIR)/tok_lane/scan_chains_pkg.sv

check-scan-lane: $(SCAN_NETLIST) $(LVT_MODELS)
	python3 tb/scan/chain_lengths.py --log $(LANE_DIR)/logs/3_2_scan_stitch.log --netlist $(SCAN_NETLIST) \
	  --out $(SCAN_PACKAGE)
	@log=$(CHECKS_DIR)/tok_lane/scan_shift.log; \
	$(call simulate,tb_scan_lane,$(CELL_MODELS) $(RAM_MODELS) $(SCAN_NETLIST) $(SCAN_PACKAGE) tb/scan/tb_scan_lane.sv,,$$log); \
	status=$$?; grep -E "^chain|chains|error" $$log; exit $$status

# four-state runs, one per reset order
RESET_ORDERS := together core_first ring_first
FOURSTATE_COMMON := tb/fourstate/fourstate_pkg.sv tb/fourstate/fourstate_reset.sv
FOURSTATE_RTL ?= $(RTL)
FOURSTATE_NETLIST ?= $(LANE_NETLIST)

# $(call fourstate,name,bench,sources): a shell loop over the reset orders that leaves the names of the failed
# runs in $$failed
define fourstate
mkdir -p $(CHECKS_DIR)/fourstate; \
for order in $(RESET_ORDERS); do \
  log=$(CHECKS_DIR)/fourstate/$(1)_$$order.log; \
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

check-fourstate-top:
	@failed=""; \
	$(call fourstate,top_rtl,tb_fourstate_top,$(CLOCK_GATE_MODEL) $(FOURSTATE_COMMON) $(FOURSTATE_RTL) \
	  $(RAM_MODELS) tb/fourstate/tb_fourstate_top.sv); \
	test -z "$$failed" || { echo "$@ failed:$$failed"; exit 1; }

# all checks of the project's own
checks: check-scan-lane check-fourstate-lane check-fourstate-top check-floorplan vt-lane vt-top

.PHONY: check-scan-lane check-fourstate-lane check-fourstate-top checks
