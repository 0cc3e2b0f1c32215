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
  check-floorplan check-place check-place-selftest check-spares check-spares-final check-spares-selftest check-floorplan-selftest picture worst-paths signoff-early signoff-function signoff ci scan-shift scan-shift-selftest xcheck xcheck-final \
  prove-command-owed prove-command-owed-selftest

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

# The floorplan check must fail on a copy of the placed database with hdr_* on the north edge, and on
# one whose last core chain and AXI4-Lite chain cross over.
check-floorplan-selftest: place
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(DESIGN_BUILD)/case_north_hdr.odb \
	  $(OPENROAD) tests/cases/floorplan_north_hdr.tcl
	status=0; $(FRONT_ENV) FSE_CHECK_FLOORPLAN=$(DESIGN_BUILD)/2_floorplan.odb \
	  FSE_CHECK_PLACED=$(DESIGN_BUILD)/case_north_hdr.odb $(OPENROAD) scripts/check_floorplan.tcl || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-selftest: moved pins gave status $$status, expected 1"; exit 1; fi
	$(FRONT_ENV) FSE_CASE_INPUT=$(DESIGN_BUILD)/3_place.odb FSE_CASE_OUTPUT=$(DESIGN_BUILD)/case_mixed_clocks.odb \
	  $(OPENROAD) tests/cases/scan_mixed_clocks.tcl
	status=0; $(FRONT_ENV) FSE_CHECK_FLOORPLAN=$(DESIGN_BUILD)/2_floorplan.odb \
	  FSE_CHECK_PLACED=$(DESIGN_BUILD)/case_mixed_clocks.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(DESIGN_BUILD)/case_mixed_clocks.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-selftest: crossed clocks gave status $$status, expected 1"; exit 1; fi; \
	  grep -q '^FAIL  chains keep to one clock' $(DESIGN_BUILD)/case_mixed_clocks.log || \
	  { echo "check-floorplan-selftest: crossed clocks did not fail 'chains keep to one clock'"; exit 1; }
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

# EARLIER RELEASES
# Each is built from its own commit, checked out as a worktree under build/releases with its own
# build folder: releases 1.0, 1.1 and 1.3 to 1.6 by make signoff, release 1.2 by make release-1.2, which
# takes release 1.1's final database from bdc3bad in the same way and adds the metal-only ECO.
RELEASE_COMMIT_1.0 := 914c985aa8f49e9f9fbba8627aa3f32d2e04b159
RELEASE_COMMIT_1.1 := bdc3bad2cd8b5f1735fb683acfc770db35967147
RELEASE_COMMIT_1.2 := e5609ffe8a288831f0e1b7e15f5da066a4b49a8b
RELEASE_COMMIT_1.3 := a2889c7ddcedf0ef73d42fc3c797cc2cb7711b47
RELEASE_COMMIT_1.4 := efdd7c0758883c0b13c68dc5d756e56336521c69
RELEASE_COMMIT_1.5 := dd477cfcd8ed4144923da068608d44eca1079465
RELEASE_COMMIT_1.6 := 4e1ab7069cac3ce5105807ab7d8bc2d615679b76
RELEASE_TARGET_1.0 := signoff
RELEASE_TARGET_1.1 := signoff
RELEASE_TARGET_1.2 := release-1.2
RELEASE_TARGET_1.3 := signoff
RELEASE_TARGET_1.4 := signoff
RELEASE_TARGET_1.5 := signoff
RELEASE_TARGET_1.6 := signoff

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6
release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6: release-%:
	rm -rf $(BUILD)/releases/$*
	git -C $(CURDIR) worktree prune
	mkdir -p $(BUILD)/releases/$*/build
	git -C $(CURDIR) worktree add --detach $(BUILD)/releases/$*/src $(RELEASE_COMMIT_$*)
	ln -sfn ../build $(BUILD)/releases/$*/src/build
	$(MAKE) --no-print-directory -C $(BUILD)/releases/$*/src $(RELEASE_TARGET_$*) ROUTE_THREADS=10

# METAL ECO TRIAL
# A scratch run of the metal-only ECO stage on a copy of this build's final database, with a
# trial patch of free spares wired into a few register inputs (eco/trial_points.py). Nothing of it
# is released.
TRIAL_DIR := $(DESIGN_BUILD)/metal_eco_trial

.PHONY: metal-eco-trial
metal-eco-trial: final
	@mkdir -p $(TRIAL_DIR)
	python3 eco/trial_points.py $(DESIGN_BUILD)/6_final.v $(TRIAL_DIR)/points.tcl
	env FSE_PLATFORM_DIR=$(PLATFORM_DIR) FSE_OUT=$(TRIAL_DIR) FSE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  ASAP7_USE_VT="LVT RVT" FSE_BASE_DB=$(DESIGN_BUILD)/6_final.odb FSE_POINTS=$(TRIAL_DIR)/points.tcl \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit -log $(TRIAL_DIR)/metal_eco.log eco/metal_eco.tcl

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
SCAN_CHAINS = $(DESIGN_BUILD)/scan_chains.txt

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

# Proof that the done owed by the core never decides a table command issue, and its selftest.
prove-command-owed:
	bash scripts/prove_command_owed.sh

prove-command-owed-selftest:
	bash scripts/prove_command_owed.sh --selftest

# The same check on the final netlist, which has the metal-only change in a metal-only release.
xcheck-final: final
	bash scripts/xcheck.sh --netlist $(DESIGN_BUILD)/6_final.v

# Every check runs even when an earlier one fails, and the target fails if any of them did. The
# Liberty models are compared with the block in both modes beside the sign-off run. The clock tree's
# limits are judged on the final database: the tree stage's reading, on placement parasitics and
# before the ECO round's trim, is printed for the run record and decides nothing.
signoff: gds views
	status=0; \
	  $(MAKE) --no-print-directory check-clock-tree-cts \
	    || echo "signoff: the tree stage is over the clock limits, which the final database decides"; \
	  $(MAKE) --no-print-directory check-clock-tree-route || status=1; \
	  $(MAKE) --no-print-directory check-spares-final || status=1; \
	  $(MAKE) --no-print-directory scan-shift || status=1; \
	  $(MAKE) --no-print-directory xcheck || status=1; \
	  $(MAKE) --no-print-directory xcheck-final || status=1; \
	  $(MAKE) --no-print-directory views-compare > $(VIEWS_CHECK)/views_compare.log 2>&1 & compare=$$!; \
	  signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)/full || status=1; \
	  wait $$compare || { status=1; echo "signoff: views-compare failed, see $(VIEWS_CHECK)/views_compare.log"; }; \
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
