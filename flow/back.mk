# BACK END

PYTHON_EXE ?= python3
BACK_LOGS := $(DESIGN_BUILD)/logs
BACK_ENV := env FSE_PLATFORM_DIR=$(PLATFORM_DIR) FSE_OUT=$(DESIGN_BUILD) FSE_SDC=$(CURDIR)/$(FUNC_SDC) \
  ASAP7_USE_VT="LVT RVT"
BACK_OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
BACK_COMMON := -i flow/corners.tcl -i flow/summary.tcl -i $(FUNC_SDC)
VIEWS_DIR := $(DESIGN_BUILD)/views
CORNERS := WC TC BC

.PHONY: cts route eco final gds views views-check views-compare check-views-selftest check-clock-tree check-clock-tree-cts \
  check-clock-tree-route check-clock-tree-selftest

cts: place
	@mkdir -p $(BACK_LOGS)
	$(STAGE) cts -i build/stamps/place.sha -i flow/cts.tcl $(BACK_COMMON) \
	  -o $(DESIGN_BUILD)/4_cts.odb -- \
	  $(BACK_ENV) $(BACK_OPENROAD) -log $(BACK_LOGS)/4_cts.log flow/cts.tcl
	$(MAKE) --no-print-directory check-slvt SLVT_INPUTS=$(DESIGN_BUILD)/4_cts.odb

# A quick pass (DROUTE_END_ITER=1 ECO_ROUND=0) caps detailed routing and leaves out the ECO round,
# so that the later stages and the sign-off run can be tried on a database with router violations
# left. It is not a sign-off flow. The routing stages run at ROUTE_THREADS, pinned at 10 so that a
# route repeats exactly; the other stages at THREADS.
ROUTE_THREADS ?= 10
DROUTE_END_ITER ?= 64
ECO_ROUND ?= 1

route: cts
	@mkdir -p $(BACK_LOGS)
	$(STAGE) route -i build/stamps/cts.sha -i flow/route.tcl -i flow/fill.tcl $(BACK_COMMON) \
	  -o $(DESIGN_BUILD)/5_route.odb -- \
	  $(BACK_ENV) FSE_DROUTE_END_ITER=$(DROUTE_END_ITER) \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit -log $(BACK_LOGS)/5_route.log flow/route.tcl
	$(STAGE) route-spef -i build/stamps/route.sha -i flow/extract.tcl \
	  -o $(DESIGN_BUILD)/5_route.spef -- \
	  env FSE_PLATFORM_DIR=$(PLATFORM_DIR) FSE_DB=$(DESIGN_BUILD)/5_route.odb FSE_SPEF=$(DESIGN_BUILD)/5_route.spef \
	  $(BACK_OPENROAD) -log $(BACK_LOGS)/5_route_spef.log flow/extract.tcl

# The ECO round copies the routed database when extracted timing shows no violation. It and the
# metal-only ECO of a release (FINAL_STAGE=metal-eco) write the same final database, so each
# removes the other's stamp.
FINAL_STAGE ?= eco
FINAL_STAMP = build/stamps/$(if $(filter metal-eco,$(FINAL_STAGE)),metal-eco-clean,$(FINAL_STAGE)).sha

eco: route
	rm -f build/stamps/metal-eco.sha build/stamps/metal-eco-clean.sha
	$(STAGE) eco -i build/stamps/route-spef.sha -i flow/eco.tcl -i flow/clock_trim.tcl -i flow/fill.tcl $(BACK_COMMON) \
	  -o $(DESIGN_BUILD)/6_final.odb -o $(DESIGN_BUILD)/6_final.def -o $(DESIGN_BUILD)/6_final.v -- \
	  $(BACK_ENV) FSE_SPEF=$(DESIGN_BUILD)/5_route.spef FSE_ECO_ROUND=$(ECO_ROUND) \
	  openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit -log $(BACK_LOGS)/6_eco.log flow/eco.tcl

# After the ECO round's database is extracted, the last Vt step (flow/vt_final.tcl) times it with the
# extracted parasitics, SS and FF in one session with the SDC read after the SPEF, and mends a
# margin under 3 ps by swapping cells between LVT and RVT. A swap keeps the footprint, the pins and
# the wires, so the SPEF stays valid; the step writes the final database, DEF and netlist again.
# It changes base layers, so a metal-only ECO (FINAL_STAGE=metal-eco) leaves it out. It works on the
# final database in place: run again without the ECO round, it starts from the swaps made before.
# The stages after it take its stamp.
VT_FINAL := $(if $(filter eco,$(FINAL_STAGE)),1,0)
LAST_STAMP = build/stamps/$(if $(filter 1,$(VT_FINAL)),vt-final,final-spef).sha

final: $(FINAL_STAGE)
	$(STAGE) final-spef -i $(FINAL_STAMP) -i flow/extract.tcl \
	  -o $(DESIGN_BUILD)/6_final.spef -- \
	  env FSE_PLATFORM_DIR=$(PLATFORM_DIR) FSE_DB=$(DESIGN_BUILD)/6_final.odb FSE_SPEF=$(DESIGN_BUILD)/6_final.spef \
	  $(BACK_OPENROAD) -log $(BACK_LOGS)/6_final_spef.log flow/extract.tcl
	$(if $(filter 1,$(VT_FINAL)),$(STAGE) vt-final -i build/stamps/final-spef.sha -i flow/vt_final.tcl -i flow/clock_trim.tcl $(BACK_COMMON) \
	  -o $(DESIGN_BUILD)/vt_final_summary.txt -- \
	  $(BACK_ENV) FSE_SPEF=$(DESIGN_BUILD)/6_final.spef FSE_VT_WRITE=1 \
	  $(BACK_OPENROAD) -log $(BACK_LOGS)/6_vt_final.log flow/vt_final.tcl)
	$(MAKE) --no-print-directory check-slvt SLVT_INPUTS="$(DESIGN_BUILD)/6_final.odb $(DESIGN_BUILD)/6_final.v"

gds: final
	$(STAGE) gds -i $(FINAL_STAMP) -i $(LAST_STAMP) -i scripts/gds.py \
	  -o $(DESIGN_BUILD)/6_final.gds -- \
	  $(PYTHON_EXE) scripts/gds.py --def $(DESIGN_BUILD)/6_final.def --gds $(DESIGN_BUILD)/6_final.gds \
	  --platform $(PLATFORM_DIR) --flow-home $(FLOW_HOME)

# One session for the abstract, netlist and constraints, then one for each corner and mode's
# Liberty models. The three corners run side by side, each with func before shift. Each read-back
# stage takes the stamp of its corner and mode.
VIEWS_THREADS := 4
VIEWS_MODEL = $(STAGE) views-$(1)$(if $(filter shift,$(2)),-shift) -i $(LAST_STAMP) \
  -i flow/views.tcl -i scripts/liberty_model.tcl -i constraints/sopris_fse_shift.sdc $(BACK_COMMON) \
  -o $(VIEWS_DIR)/sopris_fse_$(1)_$(2)_max.lib -o $(VIEWS_DIR)/sopris_fse_$(1)_$(2)_min.lib \
  $(if $(filter func,$(2)),-o $(VIEWS_DIR)/sopris_fse_$(1).spef) -- \
  $(BACK_ENV) FSE_VIEWS=$(VIEWS_DIR) FSE_CORNER=$(1) FSE_MODE=$(2) FSE_SPEF=$(DESIGN_BUILD)/6_final.spef \
  openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit -log $(BACK_LOGS)/views_$(1)_$(2).log flow/views.tcl

views: final
	$(STAGE) views -i $(LAST_STAMP) -i flow/views.tcl -i constraints/sopris_fse_shift.sdc \
	  -i constraints/sopris_fse_shift_sta.sdc \
	  $(BACK_COMMON) -o $(VIEWS_DIR)/sopris_fse.lef -o $(VIEWS_DIR)/sopris_fse.v -- \
	  $(BACK_ENV) FSE_VIEWS=$(VIEWS_DIR) $(BACK_OPENROAD) -log $(BACK_LOGS)/views.log flow/views.tcl
	pids=""; $(foreach corner,$(CORNERS),( $(call VIEWS_MODEL,$(corner),func) && \
	  $(call VIEWS_MODEL,$(corner),shift) ) & pids="$$pids $$!"; ) \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(MAKE) --no-print-directory views-check

# VIEWS READ BACK
# The abstract is read by OpenROAD with the kit's technology LEF and held to the pin plan. OpenSTA
# then times the netlist view with each corner's SPEF in each mode, one session each, and reads the
# corner's model in the functional session. A view that does not load fails the target.
VIEWS_CHECK := $(DESIGN_BUILD)/views_check
CHECK_LEF_PINS := env FSE_PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(VIEWS_DIR)/sopris_fse.v
MODES := func shift

views-check:
	@mkdir -p $(VIEWS_CHECK)
	$(STAGE) views-lef -i build/stamps/views.sha -i scripts/check_lef_pins.tcl -o $(VIEWS_CHECK)/lef_pins.log -- \
	  $(CHECK_LEF_PINS) CHECK_LEF=$(VIEWS_DIR)/sopris_fse.lef \
	  openroad -threads 1 -no_init -no_splash -exit -log $(VIEWS_CHECK)/lef_pins.log scripts/check_lef_pins.tcl
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(STAGE) views-read-$(corner)-$(mode) \
	  -i build/stamps/views.sha -i build/stamps/views-$(corner)$(if $(filter shift,$(mode)),-shift).sha \
	  -i scripts/read_views.tcl -i flow/corners.tcl \
	  -o $(VIEWS_CHECK)/read_$(corner)_$(mode).txt -- \
	  env FSE_PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT="LVT RVT" VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(corner) \
	  VIEWS_MODE=$(mode) VIEWS_REPORT=$(VIEWS_CHECK)/read_$(corner)_$(mode).txt \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/read_views.tcl$(newline)))

# LIBERTY MODELS AGAINST THE BLOCK
# Every arc of the two models of each corner and mode is timed around a wrapper, and the final
# database with its SPEF and the mode's SDC at the same index points, one corner and mode a
# session. An arc off by more than 0.5 ps or missing from a model fails the target with status 1,
# and anything that cannot run with status 2. It stays out of the sign-off run, so run it after
# make views.
.PHONY: check-views-compare-selftest views-compare-top
COMPARE_DIR := $(VIEWS_CHECK)/compare
COMPARE_ENV := env VIEWS_DIR=$(VIEWS_DIR)
COMPARE_STA := sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl

views-compare:
	@mkdir -p $(COMPARE_DIR)
	worst=0; for corner in $(CORNERS); do for mode in $(MODES); do status=0; \
	  for side in max min; do $(COMPARE_ENV) COMPARE_OUT=$(COMPARE_DIR) COMPARE_CORNER=$$corner COMPARE_MODE=$$mode \
	    COMPARE_SIDE=$$side $(COMPARE_STA) || status=$$?; done; \
	  if [ $$status -eq 0 ]; then $(BACK_ENV) $(COMPARE_ENV) COMPARE_OUT=$(COMPARE_DIR) COMPARE_CORNER=$$corner \
	    COMPARE_MODE=$$mode COMPARE_SDC=$(CURDIR)/constraints/sopris_fse_$$mode.sdc \
	    $(BACK_OPENROAD) scripts/compare_views.tcl || status=$$?; fi; \
	  if [ $$status -gt 2 ]; then status=2; fi; if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	  done; done; exit $$worst

# The compare must fail with status 1 on a copy of the BC func minimum model with one hold value
# 5 ps high and one setup arc taken out, and name both, and with status 2 on a line that is not
# Liberty and on a missing model. It reuses the block's figures of make views-compare.
COMPARE_CASE := $(VIEWS_CHECK)/compare_case
COMPARE_CASE_ENV := $(COMPARE_ENV) COMPARE_OUT=$(COMPARE_CASE) COMPARE_CORNER=BC COMPARE_MODE=func

check-views-compare-selftest:
	@mkdir -p $(COMPARE_CASE)
	$(foreach damage,arcs syntax,env FSE_CASE_INPUT=$(VIEWS_DIR)/sopris_fse_BC_func_min.lib \
	  FSE_CASE_OUTPUT=$(COMPARE_CASE)/$(damage)_min.lib FSE_CASE_DAMAGE=$(damage) tclsh tests/cases/liberty_damaged.tcl$(newline))
	$(COMPARE_CASE_ENV) COMPARE_SIDE=max $(COMPARE_STA)
	$(COMPARE_CASE_ENV) COMPARE_SIDE=min COMPARE_MODEL=$(COMPARE_CASE)/arcs_min.lib $(COMPARE_STA)
	status=0; $(COMPARE_CASE_ENV) COMPARE_BLOCK=$(COMPARE_DIR) tclsh scripts/compare_views.tcl || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-views-compare-selftest: damaged model gave status $$status, expected 1"; exit 1; fi
	while IFS='|' read -r prefix text; do \
	  if ! grep -F -- "$$text" $(COMPARE_CASE)/compare_BC_func.txt | grep -q "^$$prefix "; then \
	    echo "check-views-compare-selftest: no $$prefix line for $$text"; exit 1; fi; done < $(COMPARE_CASE)/arcs_min.lib.expected
	$(foreach model,syntax_min.lib missing.lib,status=0; \
	  $(COMPARE_CASE_ENV) COMPARE_SIDE=min COMPARE_MODEL=$(COMPARE_CASE)/$(model) $(COMPARE_STA) || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-views-compare-selftest: $(model) gave status $$status, expected 2"; exit 1; fi$(newline))
	@echo "check-views-compare-selftest: PASS"

# MODELS IN A TOP
# A generated top puts a flop on every signal port, with the path outside taking exactly the
# port's budget, and is timed around the netlist view with its SPEF and the block's own clocks
# and derates, then around the two models. The slack of each port group is compared. The netlist
# sessions take about two minutes a corner and mode. It is a report, and fails only when a
# session cannot run.
TOP_DIR := $(VIEWS_CHECK)/top
TOP_CLOCK_SLEW := 20

views-compare-top:
	@mkdir -p $(TOP_DIR)
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(foreach view,netlist model,env FSE_PLATFORM_DIR=$(PLATFORM_DIR) \
	  ASAP7_USE_VT="LVT RVT" VIEWS_DIR=$(VIEWS_DIR) TOP_OUT=$(TOP_DIR) TOP_VIEW=$(view) TOP_CORNER=$(corner) \
	  TOP_MODE=$(mode) TOP_CLOCK_SLEW=$(TOP_CLOCK_SLEW) TOP_MODEL_MAX=$(VIEWS_DIR)/sopris_fse_$(corner)_$(mode)_max.lib \
	  TOP_MODEL_MIN=$(VIEWS_DIR)/sopris_fse_$(corner)_$(mode)_min.lib \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/time_top.tcl$(newline))))

# The abstract check must fail on copies with flow_valid moved to the west edge, hdr_valid half a
# track off, and clk cut short, and on a missing file.
check-views-selftest:
	@mkdir -p $(VIEWS_CHECK)
	env FSE_CASE_INPUT=$(VIEWS_DIR)/sopris_fse.lef FSE_CASE_OUTPUT=$(VIEWS_CHECK)/case_moved_pin.lef \
	  tclsh tests/cases/lef_moved_pin.tcl
	status=0; $(CHECK_LEF_PINS) CHECK_LEF=$(VIEWS_CHECK)/case_moved_pin.lef \
	  openroad -threads 1 -no_init -no_splash -exit scripts/check_lef_pins.tcl || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-views-selftest: moved pin gave status $$status, expected 1"; exit 1; fi
	env FSE_CASE_INPUT=$(VIEWS_DIR)/sopris_fse.lef FSE_CASE_OUTPUT=$(VIEWS_CHECK)/case_off_track.lef \
	  tclsh tests/cases/lef_pin_off_track.tcl
	status=0; $(CHECK_LEF_PINS) CHECK_LEF=$(VIEWS_CHECK)/case_off_track.lef \
	  openroad -threads 1 -no_init -no_splash -exit -log $(VIEWS_CHECK)/case_off_track.log \
	  scripts/check_lef_pins.tcl || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL  pins on tracks' $(VIEWS_CHECK)/case_off_track.log; then \
	    echo "check-views-selftest: pin off its track gave status $$status, expected 1 on pins on tracks"; exit 1; fi
	env FSE_CASE_INPUT=$(VIEWS_DIR)/sopris_fse.lef FSE_CASE_OUTPUT=$(VIEWS_CHECK)/case_short_pin.lef \
	  tclsh tests/cases/lef_short_pin.tcl
	status=0; $(CHECK_LEF_PINS) CHECK_LEF=$(VIEWS_CHECK)/case_short_pin.lef \
	  openroad -threads 1 -no_init -no_splash -exit -log $(VIEWS_CHECK)/case_short_pin.log \
	  scripts/check_lef_pins.tcl || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL  pin length' $(VIEWS_CHECK)/case_short_pin.log; then \
	    echo "check-views-selftest: short pin gave status $$status, expected 1 on pin length"; exit 1; fi
	status=0; $(CHECK_LEF_PINS) CHECK_LEF=$(VIEWS_CHECK)/missing.lef \
	  openroad -threads 1 -no_init -no_splash -exit scripts/check_lef_pins.tcl || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-views-selftest: missing abstract gave status $$status, expected 2"; exit 1; fi
	@echo "check-views-selftest: PASS"

# CLOCK TREE CHECK
# Insertion and skew of each clock at every corner, after the tree with estimated parasitics
# and on the final database with extracted ones.
CHECK_CLOCK_TREE := $(BACK_OPENROAD) scripts/check_clock_tree.tcl

check-clock-tree: check-clock-tree-cts check-clock-tree-route

check-clock-tree-cts: cts
	$(STAGE) check-clock-tree-cts -i build/stamps/cts.sha -i scripts/check_clock_tree.tcl $(BACK_COMMON) \
	  -o $(DESIGN_BUILD)/clock_tree/cts/clock_tree.txt -- \
	  $(BACK_ENV) CHECK_DB=$(DESIGN_BUILD)/4_cts.odb CHECK_OUT=$(DESIGN_BUILD)/clock_tree/cts $(CHECK_CLOCK_TREE)

check-clock-tree-route: final
	$(STAGE) check-clock-tree-route -i $(LAST_STAMP) -i scripts/check_clock_tree.tcl $(BACK_COMMON) \
	  -o $(DESIGN_BUILD)/clock_tree/route/clock_tree.txt -- \
	  $(BACK_ENV) CHECK_DB=$(DESIGN_BUILD)/6_final.odb CHECK_SPEF=$(DESIGN_BUILD)/6_final.spef \
	  CHECK_OUT=$(DESIGN_BUILD)/clock_tree/route $(CHECK_CLOCK_TREE)

# The check must fail with a skew limit of 1 ps and with a database that does not exist.
check-clock-tree-selftest:
	status=0; $(BACK_ENV) CHECK_DB=$(DESIGN_BUILD)/4_cts.odb CHECK_OUT=/tmp/check_clock_tree_selftest CHECK_SKEW=1 \
	  $(CHECK_CLOCK_TREE) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-clock-tree-selftest: 1 ps skew limit gave status $$status, expected 1"; exit 1; fi
	status=0; $(BACK_ENV) CHECK_DB=$(DESIGN_BUILD)/missing.odb CHECK_OUT=/tmp/check_clock_tree_selftest \
	  $(CHECK_CLOCK_TREE) || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "check-clock-tree-selftest: missing database gave status $$status, expected 2"; exit 1; fi
	@echo "check-clock-tree-selftest: PASS"
