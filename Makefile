# Beetlehead-LSP

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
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
BACKEND := flow/backend.tcl $(COMMON) constraints/func.sdc
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
# Cell Liberty: the kit's own copy, which the stages read, and the installed flow platform's, which sign-off times with
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CELL_LIBERTY := $(CORNER_NAMES:%=$(KIT_CELLS)/lib/sg13g2_stdcell_%.lib) \
    $(CORNER_NAMES:%=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_%.lib)
SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS := $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
GDS_FILES := $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
STREAM := klayout -b -r flow/gds.py -rd top=beetlehead_lsp -rd def_file=$(FLOW)/final.def -rd out_file=$(FLOW)/final.gds \
    -rd map_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_FILES)"
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: help ci signoff review bench kit synth floorplan scan pdn place place_detail stitch cts global_route route eco finish views ir \
    check-floorplan check-clock power-estimate timing ci-flow test-flow test-backend clean-flow

help: ## list the targets
	@grep -E '^[a-z_-]+:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([a-z_-]+):.*## /  \1\t/' | expand -t 20

ci: ## the test command of CI: model, bench, coverage, mutants, flow through placement, early sign-off
	tests/run_ci.sh

signoff: views timing ## rebuild through the hand-off views and the final timing, run the whole sign-off and the project's own scripts
	signoff run signoff/beetlehead_lsp.toml; status=$$?; flow/checks/run_all.sh || status=1; exit $$status

bench: ## run the bench on the RTL through signoff
	signoff run signoff/beetlehead_lsp.toml --only lock,design,bench --out build/signoff/bench

kit: ## write the restricted Liberty of both revisions, LEF and removed-cell list to build/kit
	@$(STAGE) kit $(KIT)/removed_cells.txt flow/restrict_cells.py $(CELL_LIBERTY) $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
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

stitch: place_detail ## stitch the scan chains by placement and write their list
	@$(STAGE) stitch $(FLOW)/stitched.odb $(STAMPS)/place_detail flow/stitch.tcl $(BACKEND) \
	    -- bash -c '$(OPENROAD) flow/stitch.tcl && $(CHECK_CELLS) $(FLOW)/stitched.odb'

cts: stitch ## build the clock trees and repair setup and hold at the slow and fast corners
	@$(STAGE) cts $(FLOW)/cts.odb $(STAMPS)/stitch flow/cts.tcl $(BACKEND) \
	    -- bash -c '$(OPENROAD) flow/cts.tcl && $(CHECK_CELLS) --clock $(FLOW)/cts.odb'

global_route: cts ## route globally, repair timing and antennas; stops on any overflow
	@$(STAGE) global_route $(FLOW)/grt.odb $(STAMPS)/cts flow/global_route.tcl $(BACKEND) \
	    -- bash -c '$(OPENROAD) flow/global_route.tcl && $(CHECK_CELLS) --clock $(FLOW)/grt.odb'

route: global_route ## route in detail with 8 threads, repair antennas, time with extracted parasitics
	@$(STAGE) route $(FLOW)/routed.odb $(STAMPS)/global_route flow/route.tcl $(BACKEND) \
	    -- bash -c 'openroad -no_init -no_splash -threads 8 -exit flow/route.tcl && $(CHECK_CELLS) --clock $(FLOW)/routed.odb'

eco: route ## two rounds of repair on the extracted parasitics, each routing the changed nets again
	@$(STAGE) eco $(FLOW)/eco2.odb $(STAMPS)/route flow/eco.tcl $(BACKEND) \
	    -- bash -c 'for round in 1 2; do ECO_ROUND=$$round openroad -no_init -no_splash -threads 8 -exit flow/eco.tcl || exit 1; done \
	        && $(CHECK_CELLS) --clock $(FLOW)/eco2.odb'

finish: eco ## fill, write the final database, netlist, SPEF of each corner and GDS
	@$(STAGE) finish $(FLOW)/final.gds $(STAMPS)/eco flow/finish.tcl flow/gds.py $(BACKEND) \
	    -- bash -c '$(OPENROAD) flow/finish.tcl && $(STREAM) && $(CHECK_CELLS) --clock $(FLOW)/final.odb'

views: finish ## write and check the hand-off views: GDS, LEF, netlists, Liberty and SPEF of each corner, SDC of each mode
	@$(STAGE) views $(FLOW)/views/beetlehead_lsp.lef $(STAMPS)/finish flow/views.tcl $(BACKEND) constraints/shift.sdc \
	    -- bash -c 'VIEW=lef $(OPENROAD) flow/views.tcl \
	        && for corner in slow typ fast; do VIEW=liberty VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done \
	        && for mode in func shift; do VIEW=sdc VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; done \
	        && cp $(FLOW)/final.gds $(FLOW)/views/beetlehead_lsp.gds \
	        && cp $(FLOW)/final.v $(FLOW)/views/beetlehead_lsp.v \
	        && cp $(FLOW)/final_powered.v $(FLOW)/views/beetlehead_lsp_powered.v \
	        && for corner in slow typ fast; do cp $(FLOW)/final_$$corner.spef $(FLOW)/views/beetlehead_lsp_$$corner.spef || exit 1; done'
	@flow/check_views.sh $(FLOW)/views

timing: finish ## time the final layout in each mode at each corner with each cell Liberty revision, a session each
	@$(STAGE) timing $(FLOW)/timing/platform/shift_fast.tsv $(STAMPS)/finish flow/report_endpoints.tcl $(BACKEND) \
	    constraints/shift.sdc -- bash -c 'status=0; for revision in kit platform; do pids=(); \
	        for mode in func shift; do for corner in slow typ fast; do \
	        REVISION=$$revision MODE=$$mode CORNER=$$corner openroad -no_init -no_splash -threads 2 -exit \
	        flow/report_endpoints.tcl > $(FLOW)/logs/timing_$${revision}_$${mode}_$$corner.log 2>&1 & pids+=($$!); \
	        done; done; for pid in "$${pids[@]}"; do wait $$pid || status=1; done; done; \
	        grep -h "^metrics" $(FLOW)/logs/timing_*.log | sort; exit $$status'


check-clock: finish ## hold the final clock trees to their insertion and skew limits at the slow corner
	$(OPENROAD) flow/check_clock.tcl

test-backend: views ## show each back-end check failing on its bad input in tests/cases
	flow/test_backend.sh

review: finish ## report the review findings R5 (macro input hold) and R6 (channel density, output register distance)
	REVIEW_STEP=channels $(OPENROAD) flow/report_review.tcl
	REVIEW_STEP=hold $(OPENROAD) flow/report_review.tcl

power-estimate: ## estimate workload power on POWER_DB (default the clock tree) with sign-off's activity, to build/power
	POWER_DB=$${POWER_DB:-$(FLOW)/cts.odb} POWER_ACTIVITY=$${POWER_ACTIVITY:-build/signoff/beetlehead_lsp/activity/activity.tcl} \
	    POWER_OUT=$${POWER_OUT:-build/power} $(OPENROAD) flow/power_estimate.tcl

ir: place_detail ## estimate the static IR drop of each rail at the typical corner
	$(OPENROAD) flow/ir.tcl

check-floorplan: place ## hold the placed design and the settings to the floorplan and scan targets
	$(OPENROAD) flow/check_floorplan.tcl

ci-flow: place check-floorplan ## the flow checks of CI, through global placement

test-flow: place ## show each flow check failing on its bad input in tests/cases
	flow/test_checks.sh

clean-flow: ## remove build/flow and build/kit
	rm -rf $(FLOW) $(KIT)

.PHONY: checks test-checks density

density: finish ## read each layer's density in the final GDS with the kit's density rules (a reading: the block carries no fill)
	rm -rf build/density
	$${PYTHON_EXE:-python3} $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(FLOW)/final.gds \
	    --topcell=beetlehead_lsp --density_only --density_thr=4 --run_dir=build/density > build/density.log 2>&1; \
	    grep -E "Density % =|Violated rules" build/density.log && test -s build/density/final_beetlehead_lsp_density.lyrdb

checks: ## run the project's own sign-off scripts on the final layout
	flow/checks/run_all.sh

test-checks: ## show each sign-off script failing on its bad input in tests/cases
	flow/checks/test_all.sh
