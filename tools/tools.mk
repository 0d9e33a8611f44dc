# Tool commands, kept here so that no other file names a tool

THREADS ?= 4
TOOL_TIMEOUT ?= 3h

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# placer-router, for a Tcl script of OpenROAD commands
PNR = timeout $(TOOL_TIMEOUT) $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
# the placer-router's own settings for the top's stages, which its database keeps
TOP_PNR_HOOKS := tools/top_hooks.tcl
# array B adds the routing layers of single nets for its own clock trunk
TOP_B_PNR_HOOKS := tools/top_b_hooks.tcl

# simulator: SIMULATE compiles and runs at once, VERILATE takes Verilator's options
SIMULATE = timeout $(TOOL_TIMEOUT) $(SIM_TOOL) sim --threads $(THREADS)
VERILATE = timeout $(TOOL_TIMEOUT) $(SIM_TOOL) verilate

# synthesis: $(call synthesize,top,sources,sdc,output folder,black boxes,parameters,extra Liberty views)
define synthesize
mkdir -p $(4)
PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_FILES="$(strip $(2))" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
SYNTH_BLACKBOXES="$(strip $(5))" SYNTH_PARAMETERS="$(strip $(6))" SYNTH_VIEWS="$(strip $(7))" \
SYNTH_THREADS=$(THREADS) timeout $(TOOL_TIMEOUT) $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -n 30 $(4)/synth.log; exit 1; }
grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(4)/synth.log
cat $(4)/synth_counts.txt
endef

# equivalence of a synthesized netlist with its RTL: $(call check_equivalence,top,netlist,stages,work folder,sources,clocks)
define check_equivalence
python3 tools/equiv.py --top $(1) --netlist $(2) --stages $(3) --work $(4) --platform $(PLATFORM_DIR) \
  --clocks $(6) --threads $(THREADS) --wall 3600 $(5)
endef

# the tools that the flow needs, present or stop
tool-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done

# versions, as the tools print them
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions tool-check
