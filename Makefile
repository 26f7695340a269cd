SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build/uasp
LOGS := $(BUILD)/logs
THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# synthesis by OpenROAD-flow-scripts, everything after it by the scripts in flow/
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/uasp/base
RTL_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The platform sets its own list, so it is given again here with DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(abspath $(RTL_FILES))"

# A stage is redone only when the content of its inputs or the thread count changes: the hash of
# the inputs is kept beside the output and compared before each run. Results repeat only at one
# thread count, so a release is built at THREADS=6.
define stage
	@mkdir -p $(dir $(1)) $(LOGS); \
	hash=$$({ sha256sum $(2); echo "threads $(THREADS)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).hash; \
	  start=$$(date +%s); \
	  $(3) && echo "$$hash" > $(1).hash && echo "$(1) done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

SYNTH_INPUTS = $(RTL_FILES) flow/config.mk constraints/func.sdc scripts/fingerprint.tcl
STAGE_SCRIPTS = flow/settings.tcl flow/gate_liberty.tcl scripts/fingerprint.tcl constraints/func.sdc
FLOORPLAN_INPUTS = $(BUILD)/1_synth.odb flow/floorplan.tcl flow/scan_swap.tcl $(STAGE_SCRIPTS)
PDN_INPUTS = $(BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_SCRIPTS)
PLACE_INPUTS = $(BUILD)/3_pdn.odb flow/place.tcl flow/scan_swap.tcl $(STAGE_SCRIPTS)
CTS_INPUTS = $(BUILD)/4_place.odb flow/cts.tcl flow/skew_schedule.tcl flow/skew_schedule.csv flow/clock_leaves.tcl flow/clock_embed.tcl flow/clock_top.tcl flow/root_delay.tcl flow/settings_routing.tcl $(STAGE_SCRIPTS)
CTS_REPAIR_INPUTS = $(BUILD)/5_1_cts_tree.odb flow/cts_repair.tcl flow/shift_hold.tcl constraints/shift.sdc $(STAGE_SCRIPTS)
ROUTE_SCRIPTS = flow/settings_routing.tcl $(STAGE_SCRIPTS)
GROUTE_INPUTS = $(BUILD)/5_cts.odb flow/global_route.tcl $(ROUTE_SCRIPTS)
ROUTE_INPUTS = $(BUILD)/6_groute.odb flow/route.tcl $(ROUTE_SCRIPTS)
ECO_INPUTS = $(BUILD)/7_1_droute.odb flow/eco_rounds.sh flow/eco_verdict.py flow/eco.tcl flow/eco_schedule.tcl flow/register_groups.tcl flow/skew_schedule.tcl flow/skew_schedule.csv flow/eco_hold.tcl flow/gate_liberty.tcl flow/eco_leaves.tcl flow/clock_leaves.tcl flow/eco_markers.tcl signoff/uasp.toml signoff/uasp.limits.toml constraints/shift.sdc $(ROUTE_SCRIPTS)
TRIM_INPUTS = $(BUILD)/7_route.odb flow/trim_rounds.sh flow/trim.tcl flow/trim_edits.tcl flow/eco_hold.tcl flow/eco_markers.tcl flow/eco_verdict.py flow/skew_schedule.tcl flow/gate_liberty.tcl flow/eco_leaves.tcl flow/clock_leaves.tcl signoff/uasp.toml signoff/uasp.limits.toml constraints/shift.sdc $(ROUTE_SCRIPTS)
FINAL_INPUTS = $(BUILD)/7_4_trim.odb flow/finish.tcl $(ROUTE_SCRIPTS)

.PHONY: synth floorplan pdn place cts groute route eco trim final gds views views-parasitics views-check schedule-table drop-in signoff compare-builds ci ci-flow check-floorplan scan-shift cell-mix clock-report clock-groups tree-estimate early model bench formal four-state pictures clean

synth:
	$(call stage,$(BUILD)/1_synth.odb,$(SYNTH_INPUTS),\
	  $(ORFS) clean_synth synth 2>&1 | tee $(LOGS)/1_synth.log >/dev/null && \
	  mkdir -p $(BUILD)/synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/uasp.v && \
	  cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb && \
	  grep -A3 "Chip area" $(ORFS_WORK)/reports/asap7/uasp/base/synth_stat.txt | head -2 && \
	  FINGERPRINT_ODB=$(BUILD)/1_synth.odb FINGERPRINT_OUT=$(BUILD)/1_synth.odb.fingerprint \
	    $(OPENROAD) scripts/fingerprint.tcl 2>&1 | grep "^FINGERPRINT" | tee -a $(LOGS)/1_synth.log)

floorplan: synth
	$(call stage,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),\
	  $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log)

pdn: floorplan
	$(call stage,$(BUILD)/3_pdn.odb,$(PDN_INPUTS),\
	  $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log)

place: pdn
	$(call stage,$(BUILD)/4_place.odb,$(PLACE_INPUTS),\
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log)

cts: place
	$(call stage,$(BUILD)/5_1_cts_tree.odb,$(CTS_INPUTS),\
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_cts_tree.log)
	$(call stage,$(BUILD)/5_cts.odb,$(CTS_REPAIR_INPUTS),\
	  $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/5_cts.log && \
	  STAGE_IN=$(BUILD)/5_2_cts_repair.odb STAGE_OUT=$(BUILD)/5_cts.odb \
	  $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/5_3_shift_hold.log)

groute: cts
	$(call stage,$(BUILD)/6_groute.odb,$(GROUTE_INPUTS),\
	  $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/6_groute.log)

route: groute
	$(call stage,$(BUILD)/7_1_droute.odb,$(ROUTE_INPUTS),\
	  $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log)

# ECO rounds on the routed block, timed on sign-off's own parasitics of it, until sign-off's setup
# and hold slack hold 3 ps at every mode and corner, no register clock pin has more than 55 ps of
# slew at the typical corner (sign-off's limit is 60) and the round's route left no router marker,
# or three rounds have run. Fill follows each round.
eco: route
	$(call stage,$(BUILD)/7_route.odb,$(ECO_INPUTS),\
	  OPENROAD="$(OPENROAD)" ECO_MARGIN_NS=0.003 ECO_CLOCK_SLEW_PS=55 ECO_ROUNDS=3 flow/eco_rounds.sh $(BUILD))

# The schedule trim: named clock edits on the ECO's result (flow/trim_edits.tcl), then rounds that
# mend hold and signal slew until sign-off's setup and hold slack hold 3 ps, as after the ECO.
trim: eco
	$(call stage,$(BUILD)/7_4_trim.odb,$(TRIM_INPUTS),\
	  OPENROAD="$(OPENROAD)" TRIM_MARGIN_NS=0.003 TRIM_CLOCK_SLEW_PS=55 TRIM_ROUNDS=3 flow/trim_rounds.sh $(BUILD))

final: trim
	$(call stage,$(BUILD)/final/uasp.odb,$(FINAL_INPUTS),\
	  $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/8_final.log)

# The macros ship no layout, so the merge is allowed to leave them empty. The GDS dates are set
# to a fixed day, so that a rebuild of the same layout gives the same checksum.
gds: final
	$(call stage,$(BUILD)/final/uasp.gds,$(BUILD)/final/uasp.odb scripts/gds_fixed_date.py,\
	  $(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' 2>&1 | tee $(LOGS)/9_gds.log && \
	  cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/uasp.gds && \
	  $(PYTHON_EXE) scripts/gds_fixed_date.py $(BUILD)/final/uasp.gds && \
	  sha256sum $(BUILD)/final/uasp.gds | tee $(BUILD)/final/uasp.gds.fingerprint)

# Hand-off views of the final database, timed on sign-off's extraction of it: GDS, LEF abstract, netlist,
# SPEF per corner, early and late Liberty per mode and corner, the top's SDC per mode and the schedule
# table. RUN names the run in their headers. The views in views/ come from the run that VIEWS_RUN
# names, and sign-off compares them with these ([[rebuilt]] in signoff/views.toml), so a database
# of another content fails that comparison on the checksum in their headers.
VIEWS_RUN := release-12
RUN ?= $(VIEWS_RUN)
VIEWS_PARASITICS := $(BUILD)/views_signoff/parasitics
views-parasitics:
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/views_signoff
	signoff run signoff/uasp.toml --only slack --out $(BUILD)/views_signoff > $(LOGS)/views_signoff.log 2>&1; \
	tail -n 1 $(LOGS)/views_signoff.log; \
	for process in SS TT FF; do \
	  test -s $(VIEWS_PARASITICS)/$$process.spef || { echo "views: no sign-off extraction $(VIEWS_PARASITICS)/$$process.spef"; exit 1; }; \
	done

# The views are built again only when the content of their inputs or RUN changes. The schedule table
# is written and judged on every run, after the stage, so that a schedule miss fails the target
# without marking the views unbuilt. The sub-make is named through VIEWS_MAKE, so that make -n prints
# this recipe and does not run it.
VIEWS_MAKE = $(MAKE) --no-print-directory
VIEWS_INPUTS = $(BUILD)/final/uasp.odb $(BUILD)/final/uasp.gds $(BUILD)/views.run flow/views.tcl flow/gate_liberty.tcl flow/abstract.tcl \
	flow/settings.tcl flow/skew_schedule.tcl flow/skew_schedule.csv constraints/func.sdc \
	constraints/shift.sdc signoff/uasp.toml signoff/uasp.limits.toml signoff/views.toml signoff/benches.toml
views:
	@mkdir -p $(BUILD); echo "$(RUN)" > $(BUILD)/views.run
	$(call stage,$(BUILD)/views/uasp.lef,$(VIEWS_INPUTS),\
	  rm -f $(BUILD)/views/uasp.lef && \
	  $(VIEWS_MAKE) views-parasitics && \
	  for mode in func shift; do for corner in slow typ fast; do \
	    RUN=$(RUN) PARASITICS=$(VIEWS_PARASITICS) MODE=$$mode CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 \
	      | tee $(LOGS)/10_views_$${mode}_$$corner.log || exit 1; \
	  done; done)
	$(VIEWS_MAKE) schedule-table RUN=$(RUN) PARASITICS=$(VIEWS_PARASITICS)

# Port timing and clock insertion of the views at a one-instance top, against flat timing of the routed
# block on the same SPEF, one mode and corner a session; then the drop-in check. LAYOUT can name another
# database or netlist of the block.
views-check:
	@mkdir -p $(LOGS); \
	status=0; \
	for mode in func shift; do for corner in slow typ fast; do \
	  MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/views_check.tcl 2>&1 | tee $(LOGS)/views_check_$${mode}_$$corner.log || status=1; \
	done; done; \
	$(MAKE) --no-print-directory drop-in || status=1; \
	exit $$status

# the skew schedule per sink from the final database on sign-off's parasitics, one corner a session,
# as build/uasp/views/uasp_schedule.csv and .txt
PARASITICS ?= build/signoff/uasp/parasitics
schedule-table:
	@mkdir -p $(LOGS)
	RUN=$(RUN) PARASITICS=$(PARASITICS) $(OPENROAD) scripts/schedule_table.tcl 2>&1 | tee $(LOGS)/schedule_table.log; status=$$?; \
	grep -q "^SCHEDULE TABLE \(PASS\|FAIL\)" $(LOGS)/schedule_table.log || { echo "SCHEDULE TABLE FAIL: the session ended without a verdict"; status=1; }; \
	exit $$status

# A top of one block from its abstract and a placeholder PLL in the keep-out notch, placed and routed.
# DROP_IN_LEF, DROP_IN_LIB, PLL_SIZE and M8_PITCH can name another abstract, timing view, PLL size or pitch
# of the top's M8 straps.
drop-in:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/drop_in.tcl 2>&1 | tee $(LOGS)/drop_in.log; status=$$?; \
	grep -q "^DROP-IN \(PASS\|FAIL\)" $(LOGS)/drop_in.log || { echo "DROP-IN FAIL: the session ended without a verdict"; status=1; }; \
	exit $$status

# the views, the full sign-off, which compares them with the committed ones, then the project's own
# checks on the routed block; each runs whatever the others gave
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/uasp.toml || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory cell-mix CHECK_ODB=$(BUILD)/final/uasp.odb || status=1; \
	THREADS=$(THREADS) scripts/scan_shift.sh $(BUILD)/final/uasp.odb || status=1; \
	scripts/four_state.sh || status=1; \
	$(MAKE) --no-print-directory -j$(THREADS) formal || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# scan and cell checks run on the placed database unless CHECK_ODB names a later one
CHECK_ODB ?= $(BUILD)/4_place.odb

scan-shift: place
	THREADS=$(THREADS) scripts/scan_shift.sh $(CHECK_ODB) 2>&1 | tee $(LOGS)/scan_shift.log

cell-mix:
	CELL_MIX_ODB=$(CHECK_ODB) $(OPENROAD) scripts/cell_mix.tcl 2>&1 | tee $(LOGS)/cell_mix.log

# insertion delay, skew and the schedule on the routed block, one corner a session; both corners run
# whatever the first gives, and a miss at either fails the target
clock-report:
	status=0; \
	for corner in slow fast; do \
	  LAYOUT=$(BUILD)/final/uasp.odb CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# clock arrivals on global-route parasitics, to judge a tree change before routing
TREE_ODB ?= $(BUILD)/5_1_cts_tree.odb
TREE_CORNER ?= slow
# core register arrivals by tree branch: GROUPS_ODB, and GROUPS_SPEF for extracted parasitics
clock-groups:
	@mkdir -p $(BUILD)/reports $(LOGS)
	GROUPS_ODB=$(GROUPS_ODB) GROUPS_SPEF=$(GROUPS_SPEF) GROUPS_REPORT=$(BUILD)/reports/clock_groups.rpt \
	  $(OPENROAD) scripts/clock_groups.tcl 2>&1 | tee $(LOGS)/clock_groups.log

tree-estimate:
	@mkdir -p $(BUILD)/reports $(LOGS)
	TREE_ODB=$(TREE_ODB) TREE_CORNER=$(TREE_CORNER) TREE_REPORT=$(BUILD)/reports/tree_estimate_$(TREE_CORNER).rpt $(OPENROAD) scripts/tree_estimate.tcl 2>&1 | tee $(LOGS)/tree_estimate_$(TREE_CORNER).log

# Layout pictures into $(BUILD)/pictures: the cells by clock domain and the core tree by level from
# PICTURES_ODB, the congestion from PICTURES_GROUTE, and the supply straps and pins from
# PICTURES_SUPPLY. PICTURES_RUN names the run in their titles.
PICTURES_ODB ?= $(BUILD)/final/uasp.odb
PICTURES_GROUTE ?= $(BUILD)/6_groute.odb
PICTURES_SUPPLY ?= $(PICTURES_ODB)
PICTURES_RUN ?= build at $(shell git rev-parse --short HEAD)
pictures:
	@mkdir -p $(BUILD)/pictures $(LOGS)
	PICTURES_ODB=$(PICTURES_ODB) PICTURES_GROUTE=$(PICTURES_GROUTE) PICTURES_SUPPLY=$(PICTURES_SUPPLY) PICTURES_DATA=$(BUILD)/pictures/data.json \
	  openroad -no_init -exit -threads $(THREADS) -python scripts/picture_data.py 2>&1 | tee $(LOGS)/pictures.log
	PICTURES_DATA=$(BUILD)/pictures/data.json PICTURES_DIR=$(BUILD)/pictures PICTURES_RUN="$(PICTURES_RUN)" \
	  QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/pictures.py 2>&1 | tee -a $(LOGS)/pictures.log

# the stage fingerprints of this build against another build's folder, OTHER (its uasp folder)
compare-builds:
	scripts/compare_builds.sh $(BUILD) $(OTHER)

early:
	signoff run signoff/uasp.toml --early $(BUILD)/4_place.odb

ci-flow: place
	$(MAKE) --no-print-directory early check-floorplan

ci:
	signoff run signoff/uasp.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) --no-print-directory ci-flow

model:
	scripts/run_model.sh

bench:
	tb/run.sh

# Proofs for the mutants that no test can catch. Each file's proof tasks must pass and its reach and
# control tasks, which must find a trace, must fail; a time-out or an undecided proof fails. sby takes
# its solver processes from make's jobserver, so -j bounds them; without it sby starts one a core.
formal:
	@mkdir -p build/formal; \
	status=0; \
	for proof in formal/*.sby; do \
	  name=$$(basename $$proof .sby); \
	  start=$$(date +%s); \
	  if sby -f --prefix build/formal/$$name $$proof > build/formal/$$name.log 2>&1; then \
	    echo "PASS  $$name  ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL  $$name  (build/formal/$$name.log)"; \
	    status=1; \
	  fi; \
	  grep -h ' DONE ' build/formal/$$name.log | sed 's/^SBY *[0-9:]* /      /'; \
	done; \
	exit $$status

four-state:
	scripts/four_state.sh

clean:
	rm -rf $(BUILD)
