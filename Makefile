# Bamako-TSU layout flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
# A flow variable given on make's command line is defined before the include,
# so the names that flow/config.mk and the part files set are added by name.
CONFIG_NAMES := $(shell sed -nE 's/^(export +)?([A-Z][A-Z0-9_]*) *[:?]?=.*/\2/p' flow/config.mk flow/part_*.mk)
VARS_BEFORE := $(.VARIABLES)
include flow/config.mk
FLOW_VARS := $(sort $(filter-out $(VARS_BEFORE) VARS_BEFORE,$(.VARIABLES)) $(CONFIG_NAMES))

# PART=compact builds the compact part in its own folder; the main part is
# the default. The part's design description is the one source of its queue
# depth.
BUILD_DIR ?= $(PART_BUILD_DIR)
NETLIST ?= $(BUILD_DIR)/synth/tsu.v
PYTHON ?= python3
export PART BUILD_DIR NETLIST THREADS SYNTH_THREADS
ifeq ($(PART),main)
SCRATCH_DIR = build
OTHER_PART = compact
else
SCRATCH_DIR = build/$(PART)
OTHER_PART = main
endif
SIGNOFF_DIR ?= $(SCRATCH_DIR)/signoff

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# What every stage reads: the flow settings, setup.tcl, the functional
# constraints with each file that a constraint file sources, and the kit
# views that setup.tcl loads. A stage that reads more names it in its
# further inputs. The Makefile itself is left out: the settings enter through
# SETTINGS, so a new target or check does not redo the layout.
SDC_SOURCES = $(sort $(shell sed -nE 's/^[[:space:]]*source[[:space:]]+([^[:space:];]+).*/\1/p' $(SDC_FILE) $(SDC_SHIFT_FILE)))
kit_libs = $(foreach vt,$(VT_TAGS),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
KIT_VIEWS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(call kit_libs,SS) $(call kit_libs,FF) $(MACRO_LIBS) $(SET_RC_TCL)
KIT_EXTRACTION = $(PLATFORM_DIR)/rcx_patterns.rules
FLOW_COMMON = tools/tools.mk flow/config.mk flow/part_$(PART).mk flow/setup.tcl $(SDC_FILE) $(SDC_SOURCES) $(KIT_VIEWS)
SETTINGS := $(foreach v,$(FLOW_VARS),$(v)=$($(v))) BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST)

# A stage runs again only when the content of its inputs or the settings
# change, so a cache restored under a fresh checkout stays valid.
# $(1) stage, $(2) script, $(3) stage it starts from, $(4) further inputs
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@[ $(words $(call kit_libs,SS) $(call kit_libs,FF)) -eq $$(( 10 * $(words $(VT_TAGS)) )) ] \
	  || { echo "$(1): the kit's Liberty files for $(VT_TAGS) are not all in $(LIB_DIR)"; exit 1; }
	@sum=$$( (cat $(FLOW_COMMON) flow/$(2).tcl $(4) $(if $(3),$(BUILD_DIR)/$(3).stamp) && echo '$(SETTINGS)') | sha256sum | cut -d' ' -f1) \
	  || { echo "$(1): an input of the stage cannot be read"; exit 1; }; \
	if [ -f $(BUILD_DIR)/$(1).stamp ] && [ "$$(cat $(BUILD_DIR)/$(1).stamp)" = "$$sum" ] && [ -f $(BUILD_DIR)/$(1).odb ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD_DIR)/$(1).stamp; \
	  echo "$(1): running flow/$(2).tcl"; \
	  start=$$(date +%s); \
	  STAGE=$(1) FROM_STAGE=$(3) $(PNR_CMD) -log $(BUILD_DIR)/logs/$(1).log flow/$(2).tcl > /dev/null && \
	  [ -f $(BUILD_DIR)/$(1).odb ] && echo $$sum > $(BUILD_DIR)/$(1).stamp && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi; \
	[ -f $(BUILD_DIR)/$(1).stamp ] || { echo "$(1): failed, see $(BUILD_DIR)/logs/$(1).log"; tail -5 $(BUILD_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: part-settings frozen-pins port-clocks sram-clocks signoff all synth floorplan spares gplace place cts route finish eco recover early check-floorplan picture congestion ir-map utilization ci-flow ci clean-layout equivalence equivalence-final

all: finish

# The part's folders and configuration, for scripts/signoff.sh and scripts/ci.sh
part-settings:
	@echo "PART=$(PART) DESIGN_JSON=$(DESIGN_JSON) BUILD_DIR=$(BUILD_DIR) SCRATCH_DIR=$(SCRATCH_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) FROZEN_PINS=$(FROZEN_PINS)"

# GIVEN_NETLIST=1 takes $(NETLIST) as it is, for a netlist made elsewhere.
synth:
	@mkdir -p $(dir $(NETLIST)) $(BUILD_DIR)/logs
	@if [ -n "$(GIVEN_NETLIST)" ]; then \
	  echo "synth: taking $(NETLIST) as given"; \
	else \
	  sum=$$( (cat $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILE) $(SDC_SOURCES) $(call kit_libs,SS) $(MACRO_LIBS)) | sha256sum | cut -d' ' -f1) \
	    || { echo "synth: an input cannot be read"; exit 1; }; \
	  if [ -f $(BUILD_DIR)/synth.stamp ] && [ "$$(cat $(BUILD_DIR)/synth.stamp)" = "$$sum" ] && [ -f $(NETLIST) ]; then \
	    echo "synth: inputs unchanged"; \
	  else \
	    rm -f $(BUILD_DIR)/synth.stamp; \
	    echo "synth: running"; \
	    $(SYNTH_RUN) > $(BUILD_DIR)/logs/synth.log 2>&1 && echo $$sum > $(BUILD_DIR)/synth.stamp \
	      || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }; \
	  fi; \
	fi
	@$(PYTHON) scripts/design_depth.py $(DESIGN_JSON) --netlist $(NETLIST)
	@sha256sum $(NETLIST) | cut -d' ' -f1 > $(BUILD_DIR)/netlist.sum

floorplan: synth
	$(call run_stage,2_floorplan,floorplan,,$(BUILD_DIR)/netlist.sum flow/pdn.tcl flow/scan.tcl $(FROZEN_PINS) $(PLATFORM_DIR)/openRoad/make_tracks.tcl)

spares: floorplan
	$(call run_stage,2_1_spares,spares,2_floorplan,)

gplace: spares
	$(call run_stage,3_1_gplace,place,2_1_spares,flow/scan.tcl)

place: gplace
	$(call run_stage,3_place,place,3_1_gplace,flow/scan.tcl)

cts: place
	$(call run_stage,4_cts,cts,3_place,)

route: cts
	$(call run_stage,5_route,route,4_cts,)

eco: route
	$(call run_stage,5_2_eco,eco,5_route,$(KIT_EXTRACTION))

recover: eco
	$(call run_stage,5_3_recover,recover,5_2_eco,$(SDC_SHIFT_FILE) $(KIT_EXTRACTION))

finish: recover
	$(call run_stage,6_final,finish,5_3_recover,scripts/def_to_gds.py $(SC_GDS) $(LAYER_MAP))

# Checks of the flow itself: every endpoint timed in some mode, every
# constraint matching an object, legal SRAMs and a connected supply grid.
ci-flow: gplace
	@rm -f $(BUILD_DIR)/logs/check_*.log
	STAGE=check FROM_STAGE=3_1_gplace CHECK_MODE=shift $(PNR_CMD) -log $(BUILD_DIR)/logs/check_shift.log flow/check.tcl > /dev/null
	STAGE=check FROM_STAGE=3_1_gplace CHECK_MODE=func $(PNR_CMD) -log $(BUILD_DIR)/logs/check_func.log flow/check.tcl > /dev/null
	@if grep -E '$(SDC_NOMATCH_PATTERN)' $(BUILD_DIR)/logs/check_*.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/3_1_gplace.def --stage gplace
	@echo "ci-flow: passed"

ci:
	scripts/ci.sh

# Whole level from the checkout to GDS, the sign-off command and the own checks
signoff:
	scripts/signoff.sh

# The last netlist of the CI flow (global placement, scan stitched) against the RTL
equivalence: gplace
	$(EQUIVALENCE_RUN) --netlist $(BUILD_DIR)/3_1_gplace.v --synth $(NETLIST) --scan

equivalence-final: finish
	$(EQUIVALENCE_RUN) --netlist $(BUILD_DIR)/final/$(DESIGN_NAME).v --synth $(NETLIST) --scan

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def --stage place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def --stage place --self-test
	$(PYTHON) scripts/frozen_pins.py check --def $(BUILD_DIR)/3_place.def --pins $(FROZEN_PINS) --self-test

# Every signal pin of the final layout against the part's frozen pins
# (FROZEN_PINS), and against the other part's, which must fail
OTHER_FROZEN_PINS = $(shell sed -nE 's/^export FROZEN_PINS *= *//p' flow/part_$(OTHER_PART).mk)
FROZEN_PINS_DEF ?= $(BUILD_DIR)/final/$(DESIGN_NAME).def
frozen-pins:
	$(PYTHON) scripts/frozen_pins.py check --def $(FROZEN_PINS_DEF) --pins $(FROZEN_PINS) --self-test
	@[ -n "$(OTHER_FROZEN_PINS)" ] || { echo "frozen-pins: no FROZEN_PINS in flow/part_$(OTHER_PART).mk"; exit 1; }
	@if $(PYTHON) scripts/frozen_pins.py check --def $(FROZEN_PINS_DEF) --pins $(OTHER_FROZEN_PINS) > $(BUILD_DIR)/frozen_pins_other.log; then \
	  echo "frozen-pins: FAIL, the $(PART) part's DEF passes the $(OTHER_PART) part's pins ($(OTHER_FROZEN_PINS))"; exit 1; \
	else \
	  echo "frozen-pins: the $(OTHER_PART) part's pins fail as they must: $$(tail -1 $(BUILD_DIR)/frozen_pins_other.log)"; \
	fi

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SCRATCH_DIR)/signoff-early

picture:
	@mkdir -p $(BUILD_DIR)/logs
	@for stage in 6_final 5_route 4_cts 3_place 2_floorplan; do \
	  if [ -f $(BUILD_DIR)/$$stage.def ]; then \
	    LAYOUT_DEF=$(BUILD_DIR)/$$stage.def LAYOUT_PNG=$(BUILD_DIR)/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	      openroad -no_splash -exit -threads $(THREADS) scripts/layout_png.tcl \
	      > $(BUILD_DIR)/logs/picture.log 2>&1 || { tail $(BUILD_DIR)/logs/picture.log; exit 1; }; \
	    echo "picture of $$stage in $(BUILD_DIR)/$(DESIGN_NAME).png"; exit 0; \
	  fi; \
	done; echo "picture: no layout in $(BUILD_DIR)"; exit 1

# Global-route congestion of the placed layout with its clock tree: heat map
# over the cells and the worst gcell of each 10 um tile
congestion: cts
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	LAYOUT_DEF=$(BUILD_DIR)/4_cts.def CONGESTION_PNG=$(BUILD_DIR)/reports/congestion.png \
	  CONGESTION_CSV=$(BUILD_DIR)/reports/congestion.csv QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(THREADS) scripts/congestion_png.tcl \
	  > $(BUILD_DIR)/logs/congestion.log 2>&1 || { tail $(BUILD_DIR)/logs/congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(BUILD_DIR)/reports/congestion.csv | tee $(BUILD_DIR)/reports/congestion.txt

# Static drop map of both rails from the last full sign-off run
IR_RUN_DIR ?= $(SIGNOFF_DIR)/full
ir-map:
	@for rail in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $$rail --voltage $(IR_RUN_DIR)/ir/$$rail.voltage.csv \
	    --current $(IR_RUN_DIR)/ir/$$rail.current.csv --def $(BUILD_DIR)/final/$(DESIGN_NAME).def \
	    --power $(IR_RUN_DIR)/power/instances.tsv --vdd 0.7 --sram-mw 3 || exit 1; \
	done

# Workload power of the spares and of the clock buffers that serve only the
# spare flops, from the last full sign-off run
spare-power:
	$(PYTHON) scripts/spare_power.py --power $(IR_RUN_DIR)/power/instances.tsv \
	  --def $(BUILD_DIR)/final/$(DESIGN_NAME).def

utilization:
	$(PYTHON) scripts/utilization.py --def $(BUILD_DIR)/final/$(DESIGN_NAME).def

# Workload power by group and unit, the clock gates' hold share and the
# energy per view record, from a sign-off run and the layout it judged
POWER_RUN_DIR ?= $(SIGNOFF_DIR)/full
POWER_LAYOUT_DIR ?= $(BUILD_DIR)/final
POWER_LABEL ?=
POWER_DETAIL ?=
.PHONY: power-groups power-groups-faults

power-groups:
	@mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) scripts/power_groups.py --run $(POWER_RUN_DIR) --layout $(POWER_LAYOUT_DIR) --design $(DESIGN_NAME) \
	  $(if $(POWER_LABEL),--label $(POWER_LABEL)) $(foreach unit,$(POWER_DETAIL),--detail $(unit)) | tee $(BUILD_DIR)/reports/power_groups.rst

power-groups-faults:
	$(PYTHON) tests/cases/power_groups_faults.py --run $(POWER_RUN_DIR) --layout $(POWER_LAYOUT_DIR) \
	  --design $(DESIGN_NAME) --scratch $(SCRATCH_DIR)/power-groups-faults

# SRAM power by macro and pin, the SRAM access rates and the costliest
# register groups, from the same run and layout
POWER_BUDGET_REPORT ?= $(SCRATCH_DIR)/reports/power_budget.rst
.PHONY: power-budget power-budget-faults

power-budget:
	@mkdir -p $(dir $(POWER_BUDGET_REPORT))
	$(PYTHON) scripts/power_budget.py --run $(POWER_RUN_DIR) --layout $(POWER_LAYOUT_DIR) --design $(DESIGN_NAME) \
	  $(if $(POWER_LABEL),--label $(POWER_LABEL)) --out $(POWER_BUDGET_REPORT)

power-budget-faults:
	$(PYTHON) tests/cases/power_budget_faults.py --run $(POWER_RUN_DIR) --layout $(POWER_LAYOUT_DIR) \
	  --design $(DESIGN_NAME) --scratch $(SCRATCH_DIR)/power-budget-faults

# Spare cells of the final layout against their insertion, with the reach
# that the plan commits to (section Spare cells), and the report's own bad
# inputs
SPARE_MAX_DISTANCE = 34
SPARE_SCRATCH ?= $(SCRATCH_DIR)/spare-faults
.PHONY: spare-report spare-faults spare-power

spare-report:
	@mkdir -p $(BUILD_DIR)/reports
	$(PYTHON) scripts/spare_report.py --def $(BUILD_DIR)/final/$(DESIGN_NAME).def \
	  --insertion $(BUILD_DIR)/2_1_spares.def --max-distance $(SPARE_MAX_DISTANCE) \
	  --out $(BUILD_DIR)/reports/spares.rst

spare-faults:
	$(PYTHON) tests/cases/spare_faults.py --def $(BUILD_DIR)/final/$(DESIGN_NAME).def \
	  --insertion $(BUILD_DIR)/2_1_spares.def --out $(SPARE_SCRATCH)

clean-layout:
	rm -rf $(BUILD_DIR)/[2-6]_* $(BUILD_DIR)/*.stamp $(BUILD_DIR)/logs $(BUILD_DIR)/final

# Scan shift through every chain of the routed netlist, and the reset check of the RTL.
# SCAN_CHAIN_TABLE takes the chain table from a file instead of the trace, and
# XCHECK_PATCH runs the reset check on a patched copy of the RTL, XCHECK_NETLIST
# on a netlist instead.
SCAN_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN_NAME).v

.PHONY: scan-shift xcheck

scan-shift:
	$(PIN) tools/scan_shift.sh --netlist $(SCAN_NETLIST) --flow-log $(BUILD_DIR)/logs/3_1_gplace.log --work $(SCRATCH_DIR)/scan-sim/shift \
	  $(if $(SCAN_CHAIN_TABLE),--chains $(SCAN_CHAIN_TABLE)) --threads $(THREADS)

xcheck:
	$(if $(XCHECK_NETLIST),$(PYTHON) scripts/design_depth.py $(DESIGN_JSON) --netlist $(XCHECK_NETLIST))
	$(PIN) tools/xcheck.sh $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST),--design $(DESIGN_JSON)) \
	  $(if $(XCHECK_PATCH),--patch $(XCHECK_PATCH)) --work $(SCRATCH_DIR)/scan-sim/xcheck --threads $(THREADS)

# Clock insertion delay and skew at the port registers, from the last full
# sign-off run's extracted parasitics
PORT_CLOCKS_SPEF_DIR ?= $(SIGNOFF_DIR)/full/parasitics
port-clocks:
	@for corner in SS FF; do \
	  CORNER=$$corner NETLIST=$(BUILD_DIR)/final/$(DESIGN_NAME).v SPEF=$(PORT_CLOCKS_SPEF_DIR)/$$corner.spef \
	    sta -no_splash -exit scripts/port_clocks.tcl > $(BUILD_DIR)/logs/port_clocks_$$corner.log 2>&1 \
	    || { tail -3 $(BUILD_DIR)/logs/port_clocks_$$corner.log; exit 1; }; \
	  grep -E '^(SS|FF) |port_clocks' $(BUILD_DIR)/logs/port_clocks_$$corner.log; \
	done

# The worst setup and hold paths of the final layout by class, with where
# their time goes, from a sign-off run's parasitics, against that run's worst
# slack. Each corner and mode is one run of the timer.
WORST_PATHS_SPEF_DIR ?= $(SIGNOFF_DIR)/full/parasitics
WORST_PATHS_REPORT ?= $(WORST_PATHS_SPEF_DIR)/../report.json
WORST_PATHS_DIR ?= $(SCRATCH_DIR)/worst-paths
WORST_PATHS_THREADS ?= 2
.PHONY: worst-paths worst-paths-faults
worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@for run in SS_func SS_shift FF_func FF_shift; do \
	  rm -f $(WORST_PATHS_DIR)/$$run.paths; \
	  CORNER=$${run%_*} MODE=$${run#*_} NETLIST=$(BUILD_DIR)/final/$(DESIGN_NAME).v \
	  SPEF=$(WORST_PATHS_SPEF_DIR)/$${run%_*}.spef SLACK_LIMIT=50 PATH_COUNT=10 PATHS_OUT=$(WORST_PATHS_DIR)/$$run.paths \
	    sta -threads $(WORST_PATHS_THREADS) -no_splash -exit scripts/worst_paths.tcl > $(WORST_PATHS_DIR)/$$run.log 2>&1 \
	    || { tail -3 $(WORST_PATHS_DIR)/$$run.log; exit 1; }; \
	  grep -q '^worst_paths: .* written' $(WORST_PATHS_DIR)/$$run.log || { tail -3 $(WORST_PATHS_DIR)/$$run.log; exit 1; }; \
	  grep '^worst_paths' $(WORST_PATHS_DIR)/$$run.log; \
	done
	$(PYTHON) scripts/worst_paths.py $(WORST_PATHS_DIR) --report $(WORST_PATHS_REPORT) | tee $(WORST_PATHS_DIR)/worst_paths.rst

# The same report on bad copies of the path files and the sign-off report,
# one fault each, after make worst-paths
worst-paths-faults:
	$(PYTHON) tests/cases/worst_paths_faults.py $(WORST_PATHS_DIR) --report $(WORST_PATHS_REPORT)

# SRAM read and write clock latency against their windows, hold buffers on
# the SRAM inputs, and the slack of paths through the SRAMs against what their
# typical-only view leaves out (the plan, section SRAM clock branch), from the
# last full sign-off run's parasitics, at SS and at FF.
SRAM_LEFT_OUT = LEFT_OUT_READ_SETUP=87 LEFT_OUT_READ_HOLD=41 LEFT_OUT_INPUT_HOLD=$(SRAM_HOLD_MARGIN)
# The windows of each part (plan, sections SRAM clock branch and Compact
# part), the compact part's from its first full pass by scripts/sram_windows.py
SRAM_READ_WINDOW_SS_main = 183 332
SRAM_READ_WINDOW_FF_main = 54 132
SRAM_WRITE_MAX_SS_main = 331
SRAM_WRITE_MAX_FF_main = 129
SRAM_READ_WINDOW_SS_compact = 146 339
SRAM_READ_WINDOW_FF_compact = 37 126
SRAM_WRITE_MAX_SS_compact = 308
SRAM_WRITE_MAX_FF_compact = 114
SRAM_READ_WINDOW_SS = $(SRAM_READ_WINDOW_SS_$(PART))
SRAM_READ_WINDOW_FF = $(SRAM_READ_WINDOW_FF_$(PART))
SRAM_WRITE_MAX_SS = $(SRAM_WRITE_MAX_SS_$(PART))
SRAM_WRITE_MAX_FF = $(SRAM_WRITE_MAX_FF_$(PART))
sram-clocks:
	@[ -n "$(SRAM_READ_WINDOW_SS)" ] && [ -n "$(SRAM_WRITE_MAX_FF)" ] || { echo "sram-clocks: no SRAM clock windows for the $(PART) part"; exit 1; }
	@for corner in SS FF; do \
	  window="$(SRAM_READ_WINDOW_SS)"; write_max=$(SRAM_WRITE_MAX_SS); \
	  if [ $$corner = FF ]; then window="$(SRAM_READ_WINDOW_FF)"; write_max=$(SRAM_WRITE_MAX_FF); fi; \
	  $(SRAM_LEFT_OUT) CORNER=$$corner READ_WINDOW="$$window" WRITE_MAX=$$write_max \
	    NETLIST=$(BUILD_DIR)/final/$(DESIGN_NAME).v SPEF=$(PORT_CLOCKS_SPEF_DIR)/$$corner.spef \
	    sta -no_splash -exit scripts/sram_clocks.tcl > $(BUILD_DIR)/logs/sram_clocks_$$corner.log 2>&1 \
	    || { grep -E '^(SS|FF) |sram_clocks' $(BUILD_DIR)/logs/sram_clocks_$$corner.log; exit 1; }; \
	  grep -E '^(SS|FF) |sram_clocks' $(BUILD_DIR)/logs/sram_clocks_$$corner.log; \
	done

sram-clocks-faults:
	$(PYTHON) tests/cases/sram_clocks_faults.py --build $(BUILD_DIR) --spef $(PORT_CLOCKS_SPEF_DIR) \
	  --scratch $(SCRATCH_DIR)/sram-clocks-faults

# Views for chip integration, from the routed layout. The target reads the
# layout as it stands and does not depend on finish, because the stage
# checksums cover this Makefile and any edit here would redo the layout.
# Run make finish first where the layout is missing or out of date.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SCRATCH ?= $(SCRATCH_DIR)/handoff-scratch
HANDOFF_DB ?= 6_final.odb
HANDOFF_INPUTS := $(HANDOFF_DB) final/$(DESIGN_NAME).def final/$(DESIGN_NAME).v final/$(DESIGN_NAME).gds
# The hand-off SDCs are made and checked in the sign-off timer, which applies
# the committed SDCs' reference pins differently from the router.
HANDOFF_TIMER = $(PIN) openroad -no_splash -exit -threads $(THREADS)
HANDOFF_CHECK_ARGS = --dir $(HANDOFF_DIR) --design $(DESIGN_NAME) --def $(BUILD_DIR)/final/$(DESIGN_NAME).def \
  --timer "$(HANDOFF_TIMER)" --sdc func=$(SDC_FILE) --sdc shift=$(SDC_SHIFT_FILE) --reference $(HANDOFF_SCRATCH)/sdc

.PHONY: handoff

handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -s $(BUILD_DIR)/$$file ] || { echo "handoff: no $(BUILD_DIR)/$$file, run make finish first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_SCRATCH)/sdc $(HANDOFF_SCRATCH)/check $(HANDOFF_SCRATCH)/faults
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_SCRATCH)/logs
	@start=$$(date +%s); \
	for corner in SS FF; do \
	  log=$(HANDOFF_SCRATCH)/logs/handoff_$$corner.log; \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) HANDOFF_ODB=$(BUILD_DIR)/$(HANDOFF_DB) \
	    $(PNR_CMD) -log $$log flow/handoff.tcl > /dev/null \
	    || { echo "handoff: $$corner run failed, see $$log"; tail -5 $$log; exit 1; }; \
	  grep '^handoff ' $$log; \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(SDC_FILE) || echo $(SDC_SHIFT_FILE)); \
	    log=$(HANDOFF_SCRATCH)/logs/handoff_sdc_$${mode}_$$corner.log; \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_MODE_SDC=$$sdc HANDOFF_DIR=$(HANDOFF_DIR) \
	      HANDOFF_DEF=$(BUILD_DIR)/final/$(DESIGN_NAME).def HANDOFF_SDC_SCRATCH=$(HANDOFF_SCRATCH)/sdc \
	      $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$log 2>&1 \
	      || { echo "handoff: $$mode SDC at $$corner failed, see $$log"; tail -5 $$log; exit 1; }; \
	    grep '^handoff_sdc ' $$log; \
	  done; \
	done; \
	echo "handoff: views and SDCs done in $$(( $$(date +%s) - start )) s"
	cp $(BUILD_DIR)/final/$(DESIGN_NAME).gds $(BUILD_DIR)/final/$(DESIGN_NAME).v $(HANDOFF_DIR)/
	$(PYTHON) scripts/vt_report.py --def $(BUILD_DIR)/final/$(DESIGN_NAME).def \
	  --netlist $(BUILD_DIR)/final/$(DESIGN_NAME).v --log $(HANDOFF_SCRATCH)/logs/leakage.log \
	  --out $(HANDOFF_DIR)/vt_leakage.rst
	@$(PYTHON) scripts/pin_map.py --def $(BUILD_DIR)/final/$(DESIGN_NAME).def --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --design $(DESIGN_NAME) > $(HANDOFF_SCRATCH)/pin_map.rst; status=$$?; \
	  echo "pin map: $$(head -1 $(HANDOFF_SCRATCH)/pin_map.rst)"; exit $$status
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_ARGS) --scratch $(HANDOFF_SCRATCH)/check
	$(PYTHON) tests/cases/handoff_faults.py $(HANDOFF_CHECK_ARGS) --cache $(HANDOFF_SCRATCH)/check \
	  --out $(HANDOFF_SCRATCH)/faults

# Metal-only ECO stage (make metal-eco), then its checks against the base:
# every instance as in the base, no change on the base layers of the GDS,
# the ECO netlist equal to the RTL, and sign-off with the ECO's own
# configuration. The checks' own bad inputs run in metal-eco-faults.
include flow/metal_eco.mk

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
ECO_SIGNOFF_OUT ?= $(SIGNOFF_DIR)/metal-eco
ECO_SIGNOFF_CONFIG_main = signoff/tsu_eco.toml
ECO_SIGNOFF_CONFIG_compact = signoff/tsu_compact_eco.toml
ECO_SIGNOFF_CONFIG ?= $(ECO_SIGNOFF_CONFIG_$(PART))
ECO_SIGNOFF_VARS ?=
# A change of function proves the ECO netlist against its patched copy's RTL.
ECO_EQ_SYNTH ?= $(ECO_BASE)/synth/$(DESIGN_NAME).v
ECO_EQ_DESIGN ?= $(DESIGN_JSON)
ECO_EQ_WORK ?= $(SCRATCH_DIR)/equivalence-eco
ECO_FAULTS_SCRATCH ?= $(SCRATCH_DIR)/metal-eco-faults
.PHONY: metal-eco-check metal-eco-faults

metal-eco-check:
	@[ -s $(ECO_DIR)/final/$(DESIGN_NAME).def ] || { echo "metal-eco-check: no ECO layout in $(ECO_DIR), run make metal-eco first"; exit 1; }
	@[ -n "$(KLAYOUT_PYTHON)" ] || { echo "metal-eco-check: no Python with the klayout module (KLAYOUT_PYTHON)"; exit 1; }
	$(PYTHON) scripts/eco_instances.py $(ECO_BASE)/final/$(DESIGN_NAME).def $(ECO_DIR)/final/$(DESIGN_NAME).def \
	  --report $(ECO_DIR)/reports/instances.txt
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds_xor.py $(ECO_BASE)/final/$(DESIGN_NAME).gds $(ECO_DIR)/final/$(DESIGN_NAME).gds \
	  --threads $(THREADS) --report $(ECO_DIR)/reports/gds_xor.txt
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds_digest.py check $(ECO_DIR)/final/$(DESIGN_NAME).gds --digest $(GDS_DIGEST) \
	  --below-m1 --jobs 2 --report $(ECO_DIR)/reports/gds_digest.txt
	$(EQUIVALENCE_RUN) --netlist $(ECO_DIR)/final/$(DESIGN_NAME).v --synth $(ECO_EQ_SYNTH) --stages $(dir $(ECO_EQ_SYNTH))stages \
	  --design $(ECO_EQ_DESIGN) --scan \
	  --work $(ECO_EQ_WORK)
	signoff run $(ECO_SIGNOFF_CONFIG) -D base=$(ECO_BASE) -D eco=$(ECO_DIR) $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1; status=$$?; grep -v '^        note' $(ECO_SIGNOFF_OUT).log | tail -40; \
	  [ $$status -eq 0 ] && tail -1 $(ECO_SIGNOFF_OUT).log | grep -q "SIGNOFF PASS"

metal-eco-faults:
	@[ -n "$(KLAYOUT_PYTHON)" ] || { echo "metal-eco-faults: no Python with the klayout module (KLAYOUT_PYTHON)"; exit 1; }
	$(PIN) $(KLAYOUT_PYTHON) tests/cases/metal_eco_faults.py --def $(ECO_BASE)/final/$(DESIGN_NAME).def \
	  --gds $(ECO_BASE)/final/$(DESIGN_NAME).gds --scratch $(ECO_FAULTS_SCRATCH)

# The committed digest of every layer of the part's released GDS
# (runs/digests) against the layout in BUILD_DIR, and its bad inputs. A
# rebuild of an earlier release is checked against its own digest, as with
# GDS_DIGEST=runs/digests/release-2.0.gds.sha256.
GDS_DIGEST_main = runs/digests/release-2.1.gds.sha256
GDS_DIGEST_compact = runs/digests/release-2.2-compact.gds.sha256
GDS_DIGEST ?= $(GDS_DIGEST_$(PART))
.PHONY: gds-digest gds-digest-faults spare-report-eco

gds-digest:
	$(PIN) $(KLAYOUT_PYTHON) scripts/gds_digest.py check $(BUILD_DIR)/final/$(DESIGN_NAME).gds --digest $(GDS_DIGEST) --jobs 2

gds-digest-faults:
	$(PIN) $(KLAYOUT_PYTHON) tests/cases/gds_digest_faults.py --gds $(BUILD_DIR)/final/$(DESIGN_NAME).gds --digest $(GDS_DIGEST) \
	  --scratch $(SCRATCH_DIR)/gds-digest-faults --jobs 2

# Spare report of an ECO layout, reading its change file
spare-report-eco:
	$(PYTHON) scripts/spare_report.py --def $(ECO_DIR)/final/$(DESIGN_NAME).def --insertion $(ECO_BASE)/2_1_spares.def \
	  --max-distance $(SPARE_MAX_DISTANCE) --change $(ECO_CHANGE) --out $(ECO_DIR)/reports/spares.rst

spare-faults-eco:
	$(PYTHON) tests/cases/spare_faults.py --def $(BUILD_DIR)/final/$(DESIGN_NAME).def \
	  --insertion $(BUILD_DIR)/2_1_spares.def --out $(SPARE_SCRATCH) \
	  --eco-def $(ECO_DIR)/final/$(DESIGN_NAME).def --change $(ECO_CHANGE)

# The change file (ECO_CHANGE) of a cone description (ECO_CONE), derived from
# the new logic and the base's final layout, or derived again and compared
# with it. The faults are the derivation's refusals of a patch that needs a
# type the pool lacks and of a cone that needs more spares than remain, and
# with DERIVE_TAMPERED a moved connection in a copy of ECO_CHANGE.
ECO_CONE ?=
DERIVE_JOBS ?= 8
.PHONY: eco-derive eco-derive-check eco-derive-faults

eco-derive:
	@[ -n "$(ECO_CONE)" ] || { echo "eco-derive: no cone description given (ECO_CONE)"; exit 1; }
	@mkdir -p $(dir $(ECO_CHANGE))
	$(PIN) $(PYTHON) scripts/eco_derive.py $(ECO_CONE) --out $(ECO_CHANGE) --work $(SCRATCH_DIR)/eco-derive --jobs $(DERIVE_JOBS)

eco-derive-check:
	@[ -n "$(ECO_CONE)" ] || { echo "eco-derive-check: no cone description given (ECO_CONE)"; exit 1; }
	$(PIN) $(PYTHON) scripts/eco_derive.py $(ECO_CONE) --out $(ECO_CHANGE) --check --work $(SCRATCH_DIR)/eco-derive --jobs $(DERIVE_JOBS)

eco-derive-faults:
	@[ -z "$(DERIVE_TAMPERED)" ] || [ -n "$(ECO_CONE)" ] || { echo "eco-derive-faults: DERIVE_TAMPERED needs the cone of ECO_CHANGE (ECO_CONE)"; exit 1; }
	$(PIN) $(PYTHON) tests/cases/eco_derive_faults.py --layout $(ECO_BASE)/final/$(DESIGN_NAME).def \
	  $(if $(DERIVE_TAMPERED),--cone $(ECO_CONE) --committed $(ECO_CHANGE))

# Setup endpoints of a saved stage at SS, failing and near, sorted by stage
# group and path class (ENDPOINT_STAGE, default the placed design)
ENDPOINT_STAGE ?= 3_place
ENDPOINT_SLACK_LIMIT ?= 150
.PHONY: path-classes
path-classes:
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	STAGE=report FROM_STAGE=$(ENDPOINT_STAGE) ENDPOINT_SLACK_LIMIT=$(ENDPOINT_SLACK_LIMIT) ENDPOINTS_OUT=$(BUILD_DIR)/reports/$(ENDPOINT_STAGE).endpoints \
	  $(PNR_CMD) -log $(BUILD_DIR)/logs/endpoints_$(ENDPOINT_STAGE).log scripts/failing_endpoints.tcl > /dev/null
	$(PYTHON) scripts/path_classes.py $(BUILD_DIR)/reports/$(ENDPOINT_STAGE).endpoints | tee $(BUILD_DIR)/reports/$(ENDPOINT_STAGE).classes.txt

# Mutants of the freeze, view and empty-box control and the bad inputs of the
# gate rules (tests/cases), each on its own copy of the design: the top-level
# testbench through the sign-off command and the clock gating testbench in the
# simulator. Fails if a mutant survives or a gate rule passes its bad input.
OWN_MUTANTS_WORK ?= $(SCRATCH_DIR)/own-mutants
.PHONY: own-mutants
own-mutants:
	$(PIN) $(PYTHON) scripts/own_mutants.py --jobs $(THREADS) --work $(OWN_MUTANTS_WORK)

# Idle power of a final layout at TT by group: a window of idle cycles simulated
# on its netlist, analysed with the parasitics and SRAM view of its full sign-off
# run, and the same analysis on that run's workload activity, which must give
# the run's own total. The faults target feeds the analysis bad inputs.
IDLE_LAYOUT_DIR ?= $(BUILD_DIR)
IDLE_RUN_DIR ?= $(POWER_RUN_DIR)
IDLE_LABEL ?= $(notdir $(abspath $(IDLE_LAYOUT_DIR)/..))
IDLE_WORK ?= $(SCRATCH_DIR)/idle-power
IDLE_WINDOW_CYCLES ?= 4000
IDLE_POWER = $(PIN) $(PYTHON) scripts/idle_power.py --layout $(IDLE_LAYOUT_DIR) --run $(IDLE_RUN_DIR) --threads $(THREADS)
.PHONY: idle-power idle-power-faults

idle-power:
	$(PIN) tools/idle_sim.sh --netlist $(IDLE_LAYOUT_DIR)/final/$(DESIGN_NAME).v --work $(IDLE_WORK)/sim \
	  --window-cycles $(IDLE_WINDOW_CYCLES) --threads $(THREADS)
	$(IDLE_POWER) --activity $(IDLE_WORK)/sim/activity.saif --sim-log $(IDLE_WORK)/sim/sim.log \
	  --window-cycles $(IDLE_WINDOW_CYCLES) --out $(IDLE_WORK)/idle --label "idle, $(IDLE_LABEL)"
	$(IDLE_POWER) --activity $(IDLE_RUN_DIR)/activity/activity.tcl --check-total \
	  --out $(IDLE_WORK)/workload --label "workload, $(IDLE_LABEL)"

idle-power-faults:
	$(PIN) $(PYTHON) tests/cases/idle_power_faults.py --layout $(IDLE_LAYOUT_DIR) --run $(IDLE_RUN_DIR) \
	  --sim $(IDLE_WORK)/sim --window-cycles $(IDLE_WINDOW_CYCLES) --scratch $(SCRATCH_DIR)/idle-power-faults --threads $(THREADS)

# Nets on the worst setup paths at SS whose slack-rich loads can move behind
# a free spare buffer within the pool's reach, ranked, each change timed with
# estimated wires at SS and FF, and a draft change file for the best one that
# is predicted to gain (the plan, section Metal-only changes). The timer reads
# the final netlist with a sign-off run's SS and FF parasitics.
ECO_CAND_LAYOUT ?= $(BUILD_DIR)
ECO_CAND_SIGNOFF ?= $(SIGNOFF_DIR)/full
ECO_CAND_COUNT ?= 20
ECO_CAND_MARGIN ?= 150
ECO_CAND_OUT ?= $(ECO_CAND_LAYOUT)/reports
ECO_CAND_RUN ?= $(ECO_CAND_SIGNOFF)
ECO_CAND_THREADS ?= 2
ECO_CAND_SCRATCH ?= $(SCRATCH_DIR)/eco-candidates-faults
ECO_CAND_INPUTS = --def $(ECO_CAND_LAYOUT)/final/$(DESIGN_NAME).def --netlist $(ECO_CAND_LAYOUT)/final/$(DESIGN_NAME).v \
  --spef $(ECO_CAND_SIGNOFF)/parasitics/SS.spef --ff-spef $(ECO_CAND_SIGNOFF)/parasitics/FF.spef
.PHONY: eco-candidates eco-candidates-faults

eco-candidates:
	@mkdir -p $(ECO_CAND_OUT)
	@rm -f $(ECO_CAND_OUT)/eco_candidates.paths
	@NETLIST=$(ECO_CAND_LAYOUT)/final/$(DESIGN_NAME).v SPEF=$(ECO_CAND_SIGNOFF)/parasitics/SS.spef \
	  CANDIDATE_PATHS=$(ECO_CAND_OUT)/eco_candidates.paths PATH_COUNT=$(ECO_CAND_COUNT) \
	  $(PIN) sta -threads $(ECO_CAND_THREADS) -no_splash -exit scripts/eco_candidates.tcl > $(ECO_CAND_OUT)/eco_candidates.log 2>&1 \
	  || { grep -E '^eco_candidates|^Error' $(ECO_CAND_OUT)/eco_candidates.log || tail -3 $(ECO_CAND_OUT)/eco_candidates.log; exit 1; }
	@grep '^eco_candidates' $(ECO_CAND_OUT)/eco_candidates.log
	@$(PYTHON) scripts/eco_candidates.py $(ECO_CAND_INPUTS) --paths $(ECO_CAND_OUT)/eco_candidates.paths \
	  --margin $(ECO_CAND_MARGIN) --max-distance $(SPARE_MAX_DISTANCE) --run "$(ECO_CAND_RUN)" \
	  --timer "$(PIN) sta -threads $(ECO_CAND_THREADS) -no_splash -exit" \
	  --command "make eco-candidates ECO_CAND_LAYOUT=$(ECO_CAND_LAYOUT) ECO_CAND_SIGNOFF=$(ECO_CAND_SIGNOFF) ECO_CAND_COUNT=$(ECO_CAND_COUNT) ECO_CAND_MARGIN=$(ECO_CAND_MARGIN)" \
	  --out $(ECO_CAND_OUT)/eco_candidates.rst --change $(ECO_CAND_OUT)/eco_candidates.chg

eco-candidates-faults:
	$(PYTHON) tests/cases/eco_candidates_faults.py $(ECO_CAND_INPUTS) --count $(ECO_CAND_COUNT) --margin $(ECO_CAND_MARGIN) \
	  --max-distance $(SPARE_MAX_DISTANCE) \
	  --timer "$(PIN) sta -threads $(ECO_CAND_THREADS) -no_splash -exit" --scratch $(ECO_CAND_SCRATCH)

# Workload records per cycle of both parts under rasterizer back-pressure, on
# the RTL, and the table's bad inputs
BACKPRESSURE_DIR ?= build/backpressure
BACKPRESSURE_SEED ?= 1
.PHONY: backpressure backpressure-faults

backpressure:
	$(PIN) $(PYTHON) scripts/backpressure_table.py --simulate --runs $(BACKPRESSURE_DIR) --seed $(BACKPRESSURE_SEED) \
	  --threads $(THREADS) --out $(BACKPRESSURE_DIR)/backpressure.rst

backpressure-faults:
	$(PIN) $(PYTHON) tests/cases/backpressure_table_faults.py --scratch $(BACKPRESSURE_DIR)-faults \
	  --seed $(BACKPRESSURE_SEED) --threads $(THREADS)
