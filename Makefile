# Beetlehead-LSP

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export DESIGN_JSON ?= design.json

export FLOW_DIR ?= build/flow
FLOW := $(FLOW_DIR)
KIT := build/kit
STAMPS := $(FLOW)/stamps
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECK_CELLS := python3 flow/check_cells.py --kit $(KIT)
COMMON := flow/common.tcl flow/settings.tcl
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: help ci bench kit synth floorplan scan pdn place place_detail ir check-floorplan ci-flow test-flow clean-flow

help: ## list the targets
	@grep -E '^[a-z_-]+:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([a-z_-]+):.*## /  \1\t/' | expand -t 20

ci: ## the test command of CI: model, bench, coverage, mutants, flow through placement, early sign-off
	tests/run_ci.sh

bench: ## run the bench on the RTL through signoff
	signoff run signoff/beetlehead_lsp.toml --only lock,design,bench --out build/signoff/bench

kit: ## write the restricted Liberty, LEF and removed-cell list to build/kit
	@$(STAGE) kit $(KIT)/removed_cells.txt flow/restrict_cells.py \
	    $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
	    -- python3 flow/restrict_cells.py --out $(KIT)
	@cat $(FLOW)/logs/kit.log

synth: kit ## synthesize the RTL of design.json to build/flow/synth.v
	@$(STAGE) synth $(FLOW)/synth.v $(STAMPS)/kit flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL) \
	    -- bash -c 'yosys -c flow/synth.tcl && $(CHECK_CELLS) $(FLOW)/synth.v'

floorplan: synth ## size the core, place macros and pins
	@$(STAGE) floorplan $(FLOW)/floorplan.odb $(STAMPS)/synth flow/floorplan.tcl $(COMMON) constraints/func.sdc \
	    -- bash -c '$(OPENROAD) flow/floorplan.tcl && $(CHECK_CELLS) $(FLOW)/floorplan.odb'

scan: floorplan ## replace the flops by scan flops and check the shift constraints
	@$(STAGE) scan $(FLOW)/scan.odb $(STAMPS)/floorplan flow/scan.tcl $(COMMON) constraints/shift.sdc \
	    -- bash -c '$(OPENROAD) flow/scan.tcl && $(CHECK_CELLS) $(FLOW)/scan.odb'

pdn: scan ## build the power grid
	@$(STAGE) pdn $(FLOW)/pdn.odb $(STAMPS)/scan flow/pdn.tcl $(COMMON) \
	    -- bash -c '$(OPENROAD) flow/pdn.tcl && $(CHECK_CELLS) $(FLOW)/pdn.odb'

place: pdn ## place globally, buffer the ports and repair the design
	@$(STAGE) place $(FLOW)/place.odb $(STAMPS)/pdn flow/place.tcl $(COMMON) constraints/func.sdc \
	    -- bash -c '$(OPENROAD) flow/place.tcl && $(CHECK_CELLS) $(FLOW)/place.odb'

place_detail: place ## legalize, report timing and write build/flow/placed.odb
	@$(STAGE) place_detail $(FLOW)/placed.odb $(STAMPS)/place flow/place_detail.tcl $(COMMON) constraints/func.sdc \
	    -- bash -c '$(OPENROAD) flow/place_detail.tcl && $(CHECK_CELLS) $(FLOW)/placed.odb'

ir: place_detail ## estimate the static IR drop of each rail at the typical corner
	$(OPENROAD) flow/ir.tcl

check-floorplan: place ## hold the placed design and the settings to the floorplan and scan targets
	$(OPENROAD) flow/check_floorplan.tcl

ci-flow: place check-floorplan ## the flow checks of CI, through global placement

test-flow: place ## show each flow check failing on its bad input in tests/cases
	flow/test_checks.sh

clean-flow: ## remove build/flow and build/kit
	rm -rf $(FLOW) $(KIT)

.PHONY: checks test-checks

checks: ## run the project's own sign-off scripts on the final layout
	flow/checks/run_all.sh

test-checks: ## show each sign-off script failing on its bad input in tests/cases
	flow/checks/test_all.sh
