# Tool command lines of the flow; nothing outside tools/ names the tools

THREADS ?= 4
SYNTH_THREADS ?= 8
# PIN_CPUS=0-3 pins each run to those cores.
PIN_CPUS ?=
PIN = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

# Synthesis of the whole design, netlist to $(NETLIST)
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(PIN) $(SYNTH_TOOL) tools/synth.tcl -out $(NETLIST) -design $(DESIGN_JSON) \
  -sdc $(SDC_FILE) -threads $(SYNTH_THREADS)

# Place and route; each stage is one script run to completion
PNR_TOOL ?= laypnr
PNR_CMD = $(PIN) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
# Options of the router's own hold repair. Without -hold_missed_only it also
# pads ends that already meet the margin narrowly, which cost 316 buffers
# after global route in run sram-branch.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# Messages of the constraint reader for an object or clock that is not found
SDC_NOMATCH_PATTERN = STA-0366|STA-0363|STA-0364|STA-0365|STA-0138|does nothing

# Equivalence of a netlist to the RTL; EQ_NETLIST with scan stitched needs --scan
EQUIVALENCE_RUN = $(PIN) tools/eqcheck.sh --threads $(THREADS) --design $(DESIGN_JSON) --stages $(dir $(NETLIST))stages \
  --work $(SCRATCH_DIR)/eqcheck
