# Metal-only ECO on a finished layout: make metal-eco ECO_CHANGE=eco/FILE.chg
# The stage reads ECO_BASE/6_final.odb and writes only into ECO_DIR.
#
# A change file holds one edit a line, with instance, pin and net names as
# the DEF writes them, and '#' starts a comment:
#   net NAME                   a new net
#   disconnect INSTANCE PIN
#   connect INSTANCE PIN NET   the pin must be free, or disconnected above
# A line that would add, remove, move or resize a cell is refused, as is an
# input left open or a net with two drivers.

ECO_BASE ?= $(BUILD_DIR)
ECO_CHANGE ?= eco/$(DESIGN_NAME).chg
ECO_DIR ?= $(SCRATCH_DIR)/metal-eco
ECO_FROM_STAGE = 6_final
ECO_LEFS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
ECO_WORK = $(ECO_DIR)/work
ECO_LOG = $(ECO_DIR)/logs/metal_eco.log

.PHONY: metal-eco

metal-eco:
	@for file in $(ECO_BASE)/$(ECO_FROM_STAGE).odb $(ECO_BASE)/final/$(DESIGN_NAME).def \
	    $(ECO_BASE)/final/$(DESIGN_NAME).gds $(ECO_CHANGE); do \
	  [ -s $$file ] || { echo "metal-eco: no $$file"; exit 1; }; \
	done
	@[ "$$(realpath -m $(ECO_DIR))" != "$$(realpath $(ECO_BASE))" ] && ! ls $(ECO_DIR)/*.stamp > /dev/null 2>&1 \
	  || { echo "metal-eco: ECO_DIR $(ECO_DIR) holds a flow build"; exit 1; }
	@rm -rf $(ECO_WORK) $(ECO_DIR)/final $(ECO_DIR)/reports $(ECO_DIR)/metal_eco.odb $(ECO_LOG)
	@mkdir -p $(ECO_WORK) $(ECO_DIR)/logs $(ECO_DIR)/reports
	@date +%s > $(ECO_WORK)/start
	@echo "metal-eco: $(ECO_CHANGE) on $(ECO_BASE)/$(ECO_FROM_STAGE).odb"
	@STAGE=metal_eco BUILD_DIR=$(ECO_BASE) FROM_STAGE=$(ECO_FROM_STAGE) ECO_DIR=$(ECO_DIR) ECO_CHANGE=$(ECO_CHANGE) \
	  $(PNR_CMD) -log $(ECO_LOG) flow/metal_eco.tcl > /dev/null && [ -s $(ECO_WORK)/router.txt ] \
	  || { echo "metal-eco: router run failed, see $(ECO_LOG)"; grep -E '^Error|metal_eco:' $(ECO_LOG) | tail -3; exit 1; }
	@grep '^metal_eco: ' $(ECO_LOG)
	@$(PYTHON) scripts/eco_def.py compare --base $(ECO_BASE)/final/$(DESIGN_NAME).def --eco $(ECO_WORK)/$(DESIGN_NAME).def \
	  --changed $(ECO_WORK)/changed_nets.txt --self-test | tee $(ECO_WORK)/compare.txt
	@$(KLAYOUT) -zz -rd def_file=$(ECO_WORK)/$(DESIGN_NAME).def -rd gds_out=$(ECO_WORK)/$(DESIGN_NAME).gds \
	  -rd tech_file=$(LAYER_MAP) -rd lef_files="$(ECO_LEFS)" -rd gds_files="$(SC_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r scripts/def_to_gds.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { echo "metal-eco: GDS merge failed, see $(ECO_DIR)/logs/gds.log"; tail -3 $(ECO_DIR)/logs/gds.log; exit 1; }
	@grep '^def_to_gds: ' $(ECO_DIR)/logs/gds.log
	@$(PYTHON) scripts/eco_report.py --base $(ECO_BASE) --base-def $(ECO_BASE)/final/$(DESIGN_NAME).def \
	  --base-gds $(ECO_BASE)/final/$(DESIGN_NAME).gds --eco-def $(ECO_WORK)/$(DESIGN_NAME).def \
	  --eco-gds $(ECO_WORK)/$(DESIGN_NAME).gds --result $(ECO_DIR)/final --change $(ECO_CHANGE) --changed $(ECO_WORK)/changed_nets.txt \
	  --router $(ECO_WORK)/router.txt --compare $(ECO_WORK)/compare.txt --layer-map $(LAYER_MAP) \
	  --lef $(ECO_LEFS) --start $$(cat $(ECO_WORK)/start) --out $(ECO_DIR)/reports/metal_eco.rpt
	@mkdir -p $(ECO_DIR)/final
	@mv $(ECO_WORK)/$(DESIGN_NAME).def $(ECO_WORK)/$(DESIGN_NAME).v $(ECO_WORK)/$(DESIGN_NAME)_pg.v \
	  $(ECO_WORK)/$(DESIGN_NAME).gds $(ECO_DIR)/final/
	@mv $(ECO_WORK)/metal_eco.odb $(ECO_DIR)/
	@echo "metal-eco: passed, layout in $(ECO_DIR)/final, report in $(ECO_DIR)/reports/metal_eco.rpt"

# Slack through chosen pins (ECO_SLACK_PINS, names as the netlist gives them)
# on the base and on the ECO, at SS and FF, each with the parasitics of its
# own sign-off run. A pin that a layout lacks fails the target.
ECO_BASE_SIGNOFF ?= $(SIGNOFF_DIR)/full
ECO_SLACK_PINS ?=
ECO_SLACK_TIMER = $(PIN) openroad -no_splash -exit -threads $(THREADS)

.PHONY: metal-eco-slack

metal-eco-slack:
	@[ -n "$(ECO_SLACK_PINS)" ] || { echo "metal-eco-slack: no ECO_SLACK_PINS given"; exit 1; }
	@mkdir -p $(ECO_DIR)/logs
	@for layout in base eco; do \
	  if [ $$layout = base ]; then def=$(ECO_BASE)/final/$(DESIGN_NAME).def; spefs=$(ECO_BASE_SIGNOFF)/parasitics; \
	  else def=$(ECO_DIR)/final/$(DESIGN_NAME).def; spefs=$(ECO_SIGNOFF_OUT)/parasitics; fi; \
	  for corner in SS FF; do \
	    log=$(ECO_DIR)/logs/pin_slack_$${layout}_$$corner.log; \
	    [ -s $$def ] && [ -s $$spefs/$$corner.spef ] || { echo "metal-eco-slack: no $$def or $$spefs/$$corner.spef"; exit 1; }; \
	    CORNER=$$corner LABEL=$$layout DEF=$$def SPEF=$$spefs/$$corner.spef SDC=$(SDC_FILE) PINS='$(ECO_SLACK_PINS)' \
	      $(ECO_SLACK_TIMER) scripts/pin_slack.tcl > $$log 2>&1 \
	      || { echo "metal-eco-slack: $$layout at $$corner failed, see $$log"; grep '^pin_slack' $$log; exit 1; }; \
	    grep '^pin_slack' $$log; \
	  done; \
	done
