SHELL := /usr/bin/env bash
.SHELLFLAGS := -euo pipefail -c
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
STAGE := scripts/stage.sh

DESIGN := sopris_fse
BUILD := $(CURDIR)/build
PLATFORM_DIR := $(BUILD)/platform/asap7
DESIGN_BUILD := $(BUILD)/$(DESIGN)

RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FUNC_SDC := constraints/sopris_fse_func.sdc
SHIFT_SDC := constraints/sopris_fse_shift.sdc

SYNTH_DIR := $(DESIGN_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/1_synth.v
SYNTH_DB := $(SYNTH_DIR)/1_synth.odb

.PHONY: signoff-power power-report power-estimate access-count
.PHONY: platform synth synth-report synth-timing check-slvt check-slvt-selftest floorplan pdn place picture-final \
  check-floorplan check-place check-place-selftest check-spares check-spares-final check-spares-selftest check-floorplan-selftest picture worst-paths signoff-early signoff-function signoff ci scan-shift scan-shift-selftest xcheck xcheck-final

define newline


endef

# PLATFORM
platform:
	$(STAGE) platform -i $(FLOW_HOME)/platforms/asap7 -i flow/platform.tcl \
	  -o $(PLATFORM_DIR)/config.mk -- \
	  tclsh flow/platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 has no scan twin and is kept out so that every flop can be swapped for SDFH.
ORFS_SYNTH := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(SYNTH_DIR) RESULTS_DIR=$(SYNTH_DIR) LOG_DIR=$(SYNTH_DIR)/logs \
  REPORTS_DIR=$(SYNTH_DIR)/reports OBJECTS_DIR=$(SYNTH_DIR)/objects \
  VERILOG_FILES="$(RTL_FILES)" NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

synth: platform
	$(STAGE) synth -i build/stamps/platform.sha -i flow/config.mk -i flow/synth/canonicalize.tcl -i $(FUNC_SDC) \
	  $(foreach file,$(RTL_FILES),-i $(file)) -o $(SYNTH_DIR)/1_2_yosys.v -o $(SYNTH_DB) -- \
	  $(ORFS_SYNTH) clean_synth synth
	cp $(SYNTH_DIR)/1_2_yosys.v $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory synth-report check-slvt

synth-report:
	$(STAGE) synth-report -i $(SYNTH_NETLIST) -i flow/synth/report.tcl \
	  -o $(SYNTH_DIR)/synth_area.rpt -- \
	  tclsh flow/synth/report.tcl $(SYNTH_NETLIST) $(PLATFORM_DIR) $(SYNTH_DIR)/synth_area.rpt

# Constraint check and slow-corner timing of the netlist with ideal clocks, one mode a run.
synth-timing: synth
	$(foreach mode,func shift,$(STAGE) synth-timing-$(mode) -i $(SYNTH_NETLIST) \
	  -i flow/synth/timing.tcl -i constraints/sopris_fse_$(mode).sdc \
	  -o $(SYNTH_DIR)/timing_$(mode)_wc.rpt -- \
	  env MODE=$(mode) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SYNTH_NETLIST) REPORT_DIR=$(SYNTH_DIR) \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/synth/timing.tcl$(newline))

# FLOORPLAN, POWER GRID AND PLACEMENT
# Each stage restarts from the database of the stage before it.
FRONT_ENV := env FSE_PLATFORM_DIR=$(PLATFORM_DIR) FSE_OUT=$(DESIGN_BUILD) FSE_NETLIST=$(SYNTH_NETLIST) \
  FSE_SDC=$(CURDIR)/$(FUNC_SDC) ASAP7_USE_VT="LVT RVT"
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
LOGS := $(DESIGN_BUILD)/logs

floorplan: synth
	@mkdir -p $(LOGS)
	$(STAGE) floorplan -i build/stamps/synth.sha -i flow/floorplan.tcl -i flow/scan_swap.tcl -i flow/outline.tcl \
	  -o $(DESIGN_BUILD)/2_floorplan.odb -- \
	  $(FRONT_ENV) $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl
	$(MAKE) --no-print-directory check-slvt SLVT_INPUTS=$(DESIGN_BUILD)/2_floorplan.odb

pdn: floorplan
	$(STAGE) pdn -i build/stamps/floorplan.sha -i flow/pdn.tcl -o $(DESIGN_BUILD)/2_pdn.odb -- \
	  $(FRONT_ENV) $(OPENROAD) -log $(LOGS)/2_pdn.log flow/pdn.tcl

place: pdn
	$(STAGE) place -i build/stamps/pdn.sha -i flow/place.tcl -i flow/scan_stitch.tcl -i flow/spares.tcl \
	  -i flow/corners.tcl -i $(FUNC_SDC) -o $(DESIGN_BUILD)/3_place.odb -- \
	  $(FRONT_ENV) $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl
	$(MAKE) --no-print-directory check-slvt SLVT_INPUTS=$(DESIGN_BUILD)/3_place.odb

check-floorplan: place
	$(FRONT_ENV) FSE_CHECK_FLOORPLAN=$(DESIGN_BUILD)/2_floorplan.odb FSE_CHECK_PLACED=$(DESIGN_BUILD)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-place: place
	$(FRONT_ENV) FSE_CHECK_DB=$(DESIGN_BUILD)/3_place.odb $(OPENROAD) scripts/check_place.tcl

# The placement check must fail on a copy of the placed database with one supply pin cut.
check-place-selftest: place
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(DESIGN_BUILD)/case_supply.odb \
	  $(OPENROAD) tests/cases/place_unconnected_supply.tcl
	status=0; $(FRONT_ENV) FSE_CHECK_DB=$(DESIGN_BUILD)/case_supply.odb $(OPENROAD) scripts/check_place.tcl || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-place-selftest: cut supply pin gave status $$status, expected 1"; exit 1; fi
	@echo "check-place-selftest: PASS"

# SPARE CELLS
# Spare coverage, ties, open outputs and locks, on the placed database or on SPARES_DB.
SPARES_DB ?= $(DESIGN_BUILD)/3_place.odb

check-spares: place
	$(FRONT_ENV) FSE_CHECK_DB=$(SPARES_DB) $(OPENROAD) scripts/check_spares.tcl

check-spares-final: final
	$(FRONT_ENV) FSE_CHECK_DB=$(DESIGN_BUILD)/6_final.odb $(OPENROAD) scripts/check_spares.tcl

# The spare check must fail on a copy with the clusters around the core centre removed, on one with
# a spare flop spliced into chain 0, on one with a used spare that drives no load, and on a missing
# database (status 2).
check-spares-selftest: place
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(DESIGN_BUILD)/case_spares_hole.odb \
	  $(OPENROAD) tests/cases/spares_hole.tcl
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(DESIGN_BUILD)/case_spares_on_chain.odb \
	  $(OPENROAD) tests/cases/spares_on_chain.tcl
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(DESIGN_BUILD)/case_spares_dangling.odb \
	  $(OPENROAD) tests/cases/spares_dangling.tcl
	$(foreach case,hole on_chain dangling,status=0; $(FRONT_ENV) FSE_CHECK_DB=$(DESIGN_BUILD)/case_spares_$(case).odb \
	  $(OPENROAD) scripts/check_spares.tcl || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-spares-selftest: case $(case) gave status $$status, expected 1"; exit 1; fi$(newline))
	status=0; $(FRONT_ENV) FSE_CHECK_DB=$(DESIGN_BUILD)/missing.odb $(OPENROAD) scripts/check_spares.tcl || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-spares-selftest: missing database gave status $$status, expected 2"; exit 1; fi
	@echo "check-spares-selftest: PASS"

# The floorplan check must fail on a copy of the placed database with hdr_* on the north edge.
check-floorplan-selftest: place
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(DESIGN_BUILD)/case_north_hdr.odb \
	  $(OPENROAD) tests/cases/floorplan_north_hdr.tcl
	status=0; $(FRONT_ENV) FSE_CHECK_FLOORPLAN=$(DESIGN_BUILD)/2_floorplan.odb \
	  FSE_CHECK_PLACED=$(DESIGN_BUILD)/case_north_hdr.odb $(OPENROAD) scripts/check_floorplan.tcl || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-selftest: moved pins gave status $$status, expected 1"; exit 1; fi
	@echo "check-floorplan-selftest: PASS"

picture: place
	$(PYTHON_EXE) scripts/layout_picture.py $(DESIGN_BUILD)/3_place.odb runs/place.png

picture-final: gds
	$(PYTHON_EXE) scripts/gds_picture.py $(DESIGN_BUILD)/6_final.gds runs/layout.png \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp

# Excerpts of the worst setup and hold paths at SS and FF from the whole sign-off run, for the run
# record: make worst-paths RUN_LABEL="run N, commit C" RUN_PATHS=runs/runN_worst_paths.txt
RUN_LABEL ?= this build
RUN_PATHS ?= $(BUILD)/worst_paths.txt
worst-paths:
	python3 scripts/worst_paths.py $(patsubst $(CURDIR)/%,%,$(SIGNOFF_OUT))/full "$(RUN_LABEL)" $(RUN_PATHS)

include flow/back.mk

# RELEASE 1.1 BASE
# Release 1.2 is a metal-only change of release 1.1's final database, so that database is rebuilt
# from the release commit's own sources, taken from this repository's history with git archive into
# build/base/src. Its make runs there with build/base/build as its build folder.
BASE_COMMIT := bdc3bad2cd8b5f1735fb683acfc770db35967147
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD := $(BASE_DIR)/build/$(DESIGN)
BASE_TARGETS := eco check-clock-tree check-spares-final

.PHONY: base
base:
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC) $(BASE_DIR)/build
	git -C $(CURDIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	ln -sfn ../build $(BASE_SRC)/build
	$(MAKE) --no-print-directory -C $(BASE_SRC) $(BASE_TARGETS) ROUTE_THREADS=10

# RELEASE 1.2
# A metal-only change of the base's final database with spare cells (doc/metal_eco.rst). The nets
# are found by function in the base's netlist, and the patched netlist is simulated beside the one
# synthesised from rtl/. make release-1.2 builds the base, the change, the views and the sign-off.
METAL_ECO_DIR := $(DESIGN_BUILD)/metal_eco
BASE_STAMP := build/base/build/stamps/eco.sha

.PHONY: metal-eco metal-eco-check metal-eco-check-selftest metal-eco-timing release-1.2

# Later steps of make release-1.2 set RELEASE_INPUTS_BUILT, so that the base and synthesis are not
# visited again while other makes read their files.
metal-eco: $(if $(RELEASE_INPUTS_BUILT),,base synth)
	@mkdir -p $(METAL_ECO_DIR) $(LOGS)
	$(STAGE) metal-eco-points -i $(BASE_STAMP) -i eco/find_points.py -i eco/netlist_sim.py \
	  -o $(METAL_ECO_DIR)/points.tcl -- \
	  python3 eco/find_points.py $(BASE_BUILD)/6_final.v $(PLATFORM_DIR) $(METAL_ECO_DIR)/points.tcl
	rm -f build/stamps/eco.sha
	$(STAGE) metal-eco -i $(BASE_STAMP) -i build/stamps/metal-eco-points.sha -i eco/metal_eco.tcl \
	  -i flow/corners.tcl -i flow/summary.tcl -i $(FUNC_SDC) \
	  -o $(DESIGN_BUILD)/6_final.odb -o $(DESIGN_BUILD)/6_final.def -o $(DESIGN_BUILD)/6_final.v -- \
	  env FSE_PLATFORM_DIR=$(PLATFORM_DIR) FSE_OUT=$(DESIGN_BUILD) FSE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  ASAP7_USE_VT="LVT RVT" FSE_BASE_DB=$(BASE_BUILD)/6_final.odb FSE_POINTS=$(METAL_ECO_DIR)/points.tcl \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit -log $(LOGS)/6_metal_eco.log eco/metal_eco.tcl
	$(STAGE) metal-eco-clean -i build/stamps/metal-eco.sha -i eco/metal_eco_clean.tcl -i flow/corners.tcl \
	  -i flow/summary.tcl -i $(FUNC_SDC) \
	  -o $(DESIGN_BUILD)/6_final.odb -o $(DESIGN_BUILD)/6_final.def -o $(DESIGN_BUILD)/6_final.v -- \
	  env FSE_PLATFORM_DIR=$(PLATFORM_DIR) FSE_OUT=$(DESIGN_BUILD) FSE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  ASAP7_USE_VT="LVT RVT" \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit -log $(LOGS)/6_metal_eco_clean.log \
	  eco/metal_eco_clean.tcl

metal-eco-check: metal-eco
	$(STAGE) metal-eco-check -i build/stamps/metal-eco-clean.sha -i build/stamps/synth.sha -i eco/check_patch.py \
	  -i eco/netlist_sim.py -o $(METAL_ECO_DIR)/check_patch.txt -- \
	  python3 eco/check_patch.py $(DESIGN_BUILD)/6_final.v $(SYNTH_NETLIST) $(PLATFORM_DIR) \
	  $(METAL_ECO_DIR)/check_patch.txt

# The simulation must fail (status 1) on the base's own netlist, which lacks the change, and with
# status 2 on a netlist that does not exist.
metal-eco-check-selftest: base synth
	@mkdir -p $(METAL_ECO_DIR)
	status=0; python3 eco/check_patch.py $(BASE_BUILD)/6_final.v $(SYNTH_NETLIST) $(PLATFORM_DIR) \
	  $(METAL_ECO_DIR)/check_base.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "metal-eco-check-selftest: base netlist gave status $$status, expected 1"; exit 1; fi
	status=0; python3 eco/check_patch.py $(METAL_ECO_DIR)/missing.v $(SYNTH_NETLIST) $(PLATFORM_DIR) \
	  $(METAL_ECO_DIR)/check_missing.txt || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "metal-eco-check-selftest: missing netlist gave status $$status, expected 2"; exit 1; fi
	@echo "metal-eco-check-selftest: PASS"

# Before and after, one corner a session: the ECO database's session at SS writes the changed
# endpoints, and the base's sessions read them.
metal-eco-timing: final
	@mkdir -p $(METAL_ECO_DIR)
	$(foreach corner,$(CORNERS),$(foreach side,eco base,env FSE_PLATFORM_DIR=$(PLATFORM_DIR) \
	  ASAP7_USE_VT="LVT RVT" FSE_SDC=$(CURDIR)/$(FUNC_SDC) FSE_CORNER=$(corner) \
	  FSE_DB=$(if $(filter eco,$(side)),$(DESIGN_BUILD),$(BASE_BUILD))/6_final.odb \
	  FSE_SPEF=$(if $(filter eco,$(side)),$(DESIGN_BUILD),$(BASE_BUILD))/6_final.spef \
	  FSE_ENDPOINTS=$(METAL_ECO_DIR)/endpoints.txt FSE_ECO_NETS=$(DESIGN_BUILD)/metal_eco_nets.txt \
	  $(if $(filter WC-eco,$(corner)-$(side)),FSE_WRITE_ENDPOINTS=1) \
	  FSE_REPORT=$(METAL_ECO_DIR)/timing_$(side)_$(corner).txt \
	  openroad -threads $(THREADS) -no_init -no_splash -exit eco/timing.tcl$(newline)))

# The reports beside the sign-off run read only finished views and databases.
RELEASE_MAKE = $(MAKE) --no-print-directory FINAL_STAGE=metal-eco ROUTE_THREADS=10

release-1.2:
	status=0; \
	  $(RELEASE_MAKE) metal-eco-check metal-eco-check-selftest || status=1; \
	  $(RELEASE_MAKE) gds views RELEASE_INPUTS_BUILT=1 || status=1; \
	  $(RELEASE_MAKE) metal-eco-timing views-compare views-compare-top RELEASE_INPUTS_BUILT=1 \
	    > $(METAL_ECO_DIR)/reports.log 2>&1 & reports=$$!; \
	  $(RELEASE_MAKE) signoff RELEASE_INPUTS_BUILT=1 || status=1; \
	  wait $$reports || { status=1; echo "release-1.2: reports failed, see $(METAL_ECO_DIR)/reports.log"; }; \
	  exit $$status

# SIGN-OFF
SIGNOFF_CONFIG := signoff/sopris_fse.toml
SIGNOFF_OUT := $(BUILD)/signoff

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(DESIGN_BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/function

# POWER
# The sign-off power check alone on the final database, and its breakdown by class, clock-tree
# level, unit, SRAM and clock gate: make signoff-power power-report RUN_LABEL="run N, commit C"
POWER_OUT := $(SIGNOFF_OUT)/power

signoff-power:
	signoff run $(SIGNOFF_CONFIG) --only power -j 4 --out $(POWER_OUT)

power-report:
	python3 scripts/power_report.py $(POWER_OUT) $(DESIGN_BUILD)/6_final.v $(BUILD)/power_report.txt \
	  --label "$(RUN_LABEL)"

# An estimate before routing, on the activity of an earlier sign-off run:
# make power-estimate POWER_DB=build/sopris_fse/3_place.odb POWER_ACTIVITY=<run>/activity/activity.tcl
POWER_DB ?= $(DESIGN_BUILD)/4_cts.odb
POWER_SPEF ?=
POWER_ACTIVITY ?= $(POWER_OUT)/activity/activity.tcl

power-estimate:
	env FSE_PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="LVT RVT" POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(BUILD)/power_estimate.txt \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/power_estimate.tcl

# SRAM accesses on the workload by cause, with the bench's macro models from the sign-off run.
access-count:
	ACCESS_BUILD=$(BUILD)/access ACCESS_MODELS=$(SIGNOFF_OUT)/full/bench/models.sv bash scripts/access_count.sh

# SCAN SHIFT
# Shifts a random sequence through all 16 chains of the final netlist.
# A metal-only release keeps the base's chains.
SCAN_CHAINS = $(if $(filter metal-eco,$(FINAL_STAGE)),$(BASE_BUILD),$(DESIGN_BUILD))/scan_chains.txt

scan-shift: final
	bash scripts/scan_shift.sh $(DESIGN_BUILD)/6_final.odb --chains $(SCAN_CHAINS)

# The shift check must fail on a copy with one chain cut, one shortened and two swapped.
scan-shift-selftest: place
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(BUILD)/scan_shift/broken_chains.odb \
	  $(OPENROAD) tests/cases/scan_broken_chains.tcl
	status=0; bash scripts/scan_shift.sh $(BUILD)/scan_shift/broken_chains.odb || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan-shift-selftest: broken chains gave status $$status, expected 1"; exit 1; fi
	@echo "scan-shift-selftest: PASS"

xcheck:
	bash scripts/xcheck.sh

# The same check on the final netlist, which has the metal-only change in a metal-only release.
xcheck-final: final
	bash scripts/xcheck.sh --netlist $(DESIGN_BUILD)/6_final.v

# Every check runs even when an earlier one fails, and the target fails if any of them did.
# A metal-only release has no tree stage of its own: the base's is checked by make base. An all-layer
# build also compares its Liberty models with the block in both modes.
signoff: gds views
	status=0; \
	  $(if $(filter eco,$(FINAL_STAGE)),$(MAKE) --no-print-directory check-clock-tree-cts || status=1;) \
	  $(MAKE) --no-print-directory check-clock-tree-route || status=1; \
	  $(MAKE) --no-print-directory check-spares-final || status=1; \
	  $(MAKE) --no-print-directory scan-shift || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  $(MAKE) --no-print-directory xcheck-final || status=1; \
	  $(if $(filter eco,$(FINAL_STAGE)),$(MAKE) --no-print-directory views-compare \
	    > $(VIEWS_CHECK)/views_compare.log 2>&1 & compare=$$!;) \
	  signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)/full || status=1; \
	  $(if $(filter eco,$(FINAL_STAGE)),wait $$compare || { status=1; \
	    echo "signoff: views-compare failed, see $(VIEWS_CHECK)/views_compare.log"; };) \
	  exit $$status

# CI
# The checks of the sources and the flow through placement, counted in one closing line.
ci:
	bash scripts/ci.sh

# SLVT CHECK
SLVT_INPUTS ?= $(SYNTH_NETLIST)

check-slvt:
	tclsh scripts/check_slvt.tcl $(SLVT_INPUTS)

# The check must reject a netlist with one SLVT cell (status 1) and a file it can't
# read (status 2).
check-slvt-selftest:
	status=0; tclsh scripts/check_slvt.tcl tests/cases/slvt_instance.v || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-slvt-selftest: SLVT netlist gave status $$status, expected 1"; exit 1; fi
	status=0; tclsh scripts/check_slvt.tcl tests/cases/missing_netlist.v || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-slvt-selftest: missing file gave status $$status, expected 2"; exit 1; fi
	@echo "check-slvt-selftest: PASS"
