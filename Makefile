# Beetlehead-LSP

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export DESIGN_JSON ?= design.json
export FLOW_SETTINGS ?=

export FLOW_DIR ?= build/flow
FLOW := $(FLOW_DIR)
KIT := build/kit
STAMPS := $(FLOW)/stamps
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECK_CELLS := python3 flow/check_cells.py --kit $(KIT)
# A speed grade's own settings and constraints, empty for the base level and engineering change 1
GRADE_INPUTS ?=
COMMON := flow/common.tcl flow/settings.tcl $(GRADE_INPUTS)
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

# Views and final timing of a finished layout, for the base level's flow and for engineering change 1
LAYOUT_STAMP ?= finish

define write_views
	@$(STAGE) views $(FLOW)/views/beetlehead_lsp.lef $(STAMPS)/$(LAYOUT_STAMP) flow/views.tcl $(BACKEND) constraints/shift.sdc \
	    -- bash -c 'VIEW=lef $(OPENROAD) flow/views.tcl \
	        && for corner in slow typ fast; do VIEW=liberty VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done \
	        && for mode in func shift; do VIEW=sdc VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; done \
	        && cp $(FLOW)/final.gds $(FLOW)/views/beetlehead_lsp.gds \
	        && cp $(FLOW)/final.v $(FLOW)/views/beetlehead_lsp.v \
	        && cp $(FLOW)/final_powered.v $(FLOW)/views/beetlehead_lsp_powered.v \
	        && for corner in slow typ fast; do cp $(FLOW)/final_$$corner.spef $(FLOW)/views/beetlehead_lsp_$$corner.spef || exit 1; done'
	@flow/check_views.sh $(FLOW)/views
endef

define time_layout
	@$(STAGE) timing $(FLOW)/timing/platform/shift_fast.tsv $(STAMPS)/$(LAYOUT_STAMP) flow/report_endpoints.tcl $(BACKEND) \
	    constraints/shift.sdc -- bash -c 'status=0; for revision in kit platform; do pids=(); \
	        for mode in func shift; do for corner in slow typ fast; do \
	        REVISION=$$revision MODE=$$mode CORNER=$$corner openroad -no_init -no_splash -threads 2 -exit \
	        flow/report_endpoints.tcl > $(FLOW)/logs/timing_$${revision}_$${mode}_$$corner.log 2>&1 & pids+=($$!); \
	        done; done; for pid in "$${pids[@]}"; do wait $$pid || status=1; done; done; \
	        grep -h "^metrics" $(FLOW)/logs/timing_*.log | sort; exit $$status'
endef

.PHONY: help ci signoff signoff-base signoff-eco1 signoff-150 review bench kit synth floorplan scan pdn place place_detail stitch cts global_route route eco finish views ir \
    check-floorplan check-clock power-estimate timing ci-flow test-flow test-backend clean-flow

help: ## list the targets
	@grep -E '^[a-z_-]+:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([a-z_-]+):.*## /  \1\t/' | expand -t 20

ci: ## the test command of CI: model, bench, coverage, mutants, flow through placement, early sign-off
	tests/run_ci.sh

signoff: signoff-base signoff-eco1 signoff-150 ## rebuild and sign off the base level, engineering change 1 and the speed grade, with the project's scripts

signoff-base: views timing ## rebuild the base level, sign it off and run the project's scripts on it
	signoff run signoff/beetlehead_lsp.toml; status=$$?; flow/checks/run_all.sh || status=1; exit $$status

signoff-eco1: views timing ec1 ## apply engineering change 1, sign it off and run the project's scripts on it
	signoff run signoff/beetlehead_lsp_eco1.toml; status=$$?; $(EC1_CHECKS) flow/checks/run_all.sh || status=1; exit $$status

signoff-150: finish s150 ## build the speed grade, sign it off and run the project's scripts on it
	signoff run signoff/beetlehead_lsp_150.toml; status=$$?; $(MAKE) --no-print-directory s150-checks || status=1; exit $$status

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
	@$(STAGE) place $(FLOW)/place.odb $(STAMPS)/pdn flow/place.tcl flow/pins.tsv $(COMMON) constraints/func.sdc \
	    -- bash -c '$(OPENROAD) flow/place.tcl && $(CHECK_CELLS) $(FLOW)/place.odb'

place_detail: place ## legalize, report timing and write build/flow/placed.odb
	@$(STAGE) place_detail $(FLOW)/placed.odb $(STAMPS)/place flow/place_detail.tcl flow/spares.tcl $(COMMON) constraints/func.sdc \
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
	$(write_views)

timing: finish ## time the final layout in each mode at each corner with each cell Liberty revision, a session each
	$(time_layout)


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

# Engineering change 1: per-spot result mask, applied to the base level's final database
EC1 := build/ec1
EC1_FLOW := $(EC1)/flow
EC1_PATCHES := eco/ec1_rtl.patch eco/ec1_bench.patch
EC1_CHECKS := CHECK_LEVEL=beetlehead_lsp_eco1 CHECK_DB=$(EC1_FLOW)/final.odb CHECK_GDS=$(EC1_FLOW)/final.gds CHECK_CHAINS=$(EC1_FLOW)/scan_chains.txt \
    CHECK_DESIGN=eco/ec1_design.json CHECK_TIMING=$(EC1_FLOW)/timing CHECK_SIGNOFF=build/signoff/beetlehead_lsp_eco1/timing \
    CHECK_OUT=build/ec1/checks

.PHONY: ec1 ec1-copy ec1-synth ec1-layout ec1-finish ec1-checks ec1-layers ec1-density ec1-bench

ec1-copy: ## copy the RTL and bench to build/ec1 and apply engineering change 1's patches
	@rm -rf $(EC1)/rtl $(EC1)/tb
	@mkdir -p $(EC1)
	@cp -r rtl tb $(EC1)/
	@for patch in $(EC1_PATCHES); do patch -s -d $(EC1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "ec1-copy: $(EC1_PATCHES) applied to $(EC1)"

ec1-synth: ec1-copy ## synthesize the patched copy to build/ec1/flow/synth.v
	@$(MAKE) --no-print-directory FLOW_DIR=$(EC1_FLOW) DESIGN_JSON=eco/ec1_design.json synth

ec1: finish ec1-synth ## build engineering change 1 alone from the base level's final database, with its views and timing
	@$(MAKE) --no-print-directory FLOW_DIR=$(EC1_FLOW) LAYOUT_STAMP=ec1 ec1-layout ec1-finish

ec1-layout: ## (with FLOW_DIR=build/ec1/flow) synthesize the change's logic and apply it to the base database
	@$(STAGE) ec1_logic $(EC1)/logic/ec1_logic.json eco/ec1_logic.sv eco/ec1_logic.ys $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    -- bash -c 'mkdir -p $(EC1)/logic && yosys -q -s eco/ec1_logic.ys && $(CHECK_CELLS) $(EC1)/logic/ec1_logic.v'
	@$(STAGE) ec1 $(FLOW)/final.gds build/flow/final.odb build/flow/final_slow.spef build/flow/final_fast.spef \
	    build/flow/scan_chains.txt $(EC1)/logic/ec1_logic.json eco/ec1.tcl flow/gds.py $(BACKEND) \
	    -- bash -c 'EC1_BASE=build/flow EC1_LOGIC=$(EC1)/logic/ec1_logic.json openroad -no_init -no_splash -threads 8 -exit \
	        eco/ec1.tcl && $(STREAM) && $(CHECK_CELLS) --clock $(FLOW)/final.odb'

ec1-finish: ## (with FLOW_DIR=build/ec1/flow) write the change's hand-off views and time it
	$(write_views)
	$(time_layout)

ec1-checks: ## run the project's own sign-off scripts on engineering change 1's layout
	$(EC1_CHECKS) flow/checks/run_all.sh

ec1-layers: ## report the routing that engineering change 1 changed, layer by layer, and draw its new cells
	python3 eco/ec1_layers.py --base build/flow/final.def --changed $(EC1_FLOW)/final.def --cells $(EC1)/new_cells.txt \
	    > $(EC1)/layers.txt; status=$$?; cat $(EC1)/layers.txt; exit $$status
	klayout -b -r eco/ec1_picture.py -rd gds=$(EC1_FLOW)/final.gds -rd cells=$(EC1)/new_cells.txt -rd out=$(EC1)/ec1.png

ec1-density: ## read each layer's density in engineering change 1's GDS with the kit's density rules
	rm -rf $(EC1)/density
	$${PYTHON_EXE:-python3} $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(EC1_FLOW)/final.gds \
	    --topcell=beetlehead_lsp --density_only --density_thr=4 --run_dir=$(EC1)/density > $(EC1)/density.log 2>&1; \
	    grep -E "Density % =|Violated rules" $(EC1)/density.log && test -s $(EC1)/density/final_beetlehead_lsp_density.lyrdb

ec1-bench: ec1-copy ## run the patched bench on the patched RTL through signoff
	signoff run signoff/beetlehead_lsp_eco1.toml --only lock,design,bench --out build/signoff/ec1_bench

# 150 MHz speed grade: engineering change 1's function, a new layout in the base level's outline and release 1.3's pins
S150 := build/s150
S150_FLOW := $(S150)/flow
S150_PATCHES ?= $(EC1_PATCHES) speed150/rtl.patch
S150_VARS := FLOW_DIR=$(S150_FLOW) DESIGN_JSON=speed150/design.json FLOW_SETTINGS=speed150/settings.tcl \
    GRADE_INPUTS="speed150/settings.tcl speed150/func.sdc speed150/shift.sdc"

.PHONY: s150 s150-copy s150-synth s150-proofs test-s150-proofs s150-checks s150-density s150-bench s150-picture

s150-copy: ## copy the RTL and bench to build/s150 and apply engineering change 1's patches, then the speed grade's
	@rm -rf $(S150)/rtl $(S150)/tb
	@mkdir -p $(S150)
	@cp -r rtl tb $(S150)/
	@for patch in $(S150_PATCHES); do patch -s -d $(S150) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@echo "s150-copy: $(S150_PATCHES) applied to $(S150)"

s150: s150-copy ## build the 150 MHz speed grade, with release 1.3's pins, and its views and timing
	@$(MAKE) --no-print-directory $(S150_VARS) views timing

S150_CHECKS := CHECK_LEVEL=beetlehead_lsp_150 CHECK_DB=$(S150_FLOW)/final.odb CHECK_START_DB=$(S150_FLOW)/floorplan.odb CHECK_GDS=$(S150_FLOW)/final.gds \
    CHECK_CHAINS=$(S150_FLOW)/scan_chains.txt CHECK_DESIGN=speed150/design.json CHECK_TIMING=$(S150_FLOW)/timing \
    CHECK_SIGNOFF=build/signoff/beetlehead_lsp_150/timing CHECK_OUT=$(S150)/checks CHECK_SDC="speed150/func.sdc speed150/shift.sdc"

s150-synth: s150-copy ## synthesize the speed grade's RTL to build/s150/flow/synth.v
	@$(MAKE) --no-print-directory $(S150_VARS) synth

s150-proofs: s150-copy ## prove that the speed grade's register copies equal what they copy
	python3 speed150/prove_copies.py --rtl $(S150)/rtl --work $(S150)/proofs

test-s150-proofs: s150-copy ## show the copy proofs failing on a demodulator whose copy differs
	@if python3 speed150/prove_copies.py --rtl $(S150)/rtl --work $(S150)/proofs_bad \
	    --unit lsp_demodulator=tests/cases/prove_copies_bad_demodulator.sv; then \
	    echo "test-s150-proofs: FAIL the bad demodulator was proved"; exit 1; \
	else echo "test-s150-proofs: PASS the bad demodulator was not proved"; fi

s150-checks: s150-proofs ## run the project's scripts on the speed grade's layout: sign-off scripts, floorplan and scan, review figures, power
	@status=0; $(S150_VARS) $(S150_CHECKS) flow/checks/run_all.sh || status=1; \
	    $(S150_VARS) $(OPENROAD) flow/check_floorplan.tcl || status=1; \
	    $(S150_VARS) REVIEW_STEP=channels $(OPENROAD) flow/report_review.tcl || status=1; \
	    $(S150_VARS) REVIEW_STEP=hold $(OPENROAD) flow/report_review.tcl || status=1; \
	    $(S150_VARS) POWER_DB=$(S150_FLOW)/final.odb POWER_SPEF=$(S150_FLOW)/final_typ.spef \
	        POWER_ACTIVITY=build/signoff/beetlehead_lsp_150/activity/activity.tcl POWER_OUT=$(S150)/power \
	        $(OPENROAD) flow/power_estimate.tcl || status=1; \
	    exit $$status

s150-picture: ## draw the speed grade's layout with its spare groups marked, to build/s150/speed_grade.png
	$(S150_VARS) CHECK_DB=$(S150_FLOW)/final.odb CHECK_SPARE_PLACES=$(S150)/spare_places.txt $(OPENROAD) flow/checks/spare_reach.tcl
	klayout -b -r eco/ec1_picture.py -rd gds=$(S150_FLOW)/final.gds -rd cells=$(S150)/spare_places.txt -rd out=$(S150)/speed_grade.png

s150-density: ## read each layer's density in the speed grade's GDS with the kit's density rules
	rm -rf $(S150)/density
	$${PYTHON_EXE:-python3} $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(S150_FLOW)/final.gds \
	    --topcell=beetlehead_lsp --density_only --density_thr=4 --run_dir=$(S150)/density > $(S150)/density.log 2>&1; \
	    grep -E "Density % =|Violated rules" $(S150)/density.log && test -s $(S150)/density/final_beetlehead_lsp_density.lyrdb

s150-bench: s150-copy ## run the speed grade's bench on its RTL through signoff
	signoff run signoff/beetlehead_lsp_150.toml --only lock,design,bench --out build/signoff/s150_bench
