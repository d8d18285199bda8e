# Tiler build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Design
DESIGN_JSON ?= design.json
TOP ?= tiler
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
MACROS := $(call design_field,macros)

# Tools
THREADS ?= 4
BUILD ?= build/tiler
OPENROAD := openroad -no_init -no_splash -exit
STAGE := python3 flow/stage.py --build $(BUILD)
export TMPDIR := /tmp
export TILER_TOP := $(TOP)
export TILER_BUILD := $(BUILD)
export TILER_THREADS := $(THREADS)
export TILER_RTL := $(RTL)
export TILER_INCLUDE := $(RTL_INCLUDE)
export TILER_SDC := constraints/flow.sdc

FLOW_COMMON := flow/config.tcl flow/common.tcl $(wildcard constraints/*.sdc)

.PHONY: help
help:
	@echo "make synth        synthesis to $(BUILD)/1_synth.v"
	@echo "make floorplan    outline, macros, pins and taps"
	@echo "make pdn          power grid"
	@echo "make scan         scan flop swap"
	@echo "make gpl          global placement and design repair"
	@echo "make stitch       scan chains by location, $(BUILD)/scan_chains.json"
	@echo "make place        detailed placement and reports, through $(BUILD)/6_placed.odb"
	@echo "make resize       timing repair after placement, through $(BUILD)/6_resized.odb"
	@echo "make cts          clock tree, timing repair"
	@echo "make groute       global route and antennas"
	@echo "make droute       fill and detailed route"
	@echo "make eco          timing and slew repair on the extracted routed database, $(BUILD)/10_eco_placed.odb"
	@echo "make eco-route    detailed route of the nets that the ECO changed, $(BUILD)/10_eco.odb"
	@echo "make finish       final checks, $(BUILD)/final.odb"
	@echo "make gds          $(BUILD)/final.gds"
	@echo "make signoff      clean build to GDS, full sign-off run, then OWN_CHECKS"
	@echo "make views        hand-off views in $(BUILD)/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan chains"
	@echo "make check-scan   scan chains of the final database against scan_chains.json"
	@echo "make check-floorplan   floorplan and scan targets on the placed design"
	@echo "make check-grid   power grid connectivity of $(BUILD)/3_pdn.odb"
	@echo "make early        signoff --early on the placed design"
	@echo "make ci-place     place, check-floorplan and early"
	@echo "make power-sources   M9 feed points for signoff's [power] table"
	@echo "make unit-timing UNIT=name   one unit's timing before placement"
	@echo "make picture      placement map of $(CHECK_DB); make layout-picture: layers of $(BUILD)/final.gds"
	@echo "make xreset       control outputs known after reset, Yosys elaboration of the RTL in Icarus"
	@echo "make scan-sim     scan shift through every chain of $(SCAN_NETLIST)"
	@echo "make clock-branches  register clock arrival by gated branch at SS and TT on $(BRANCH_DB)"
	@echo "make check-routed utilisation, SLVT share, macro setup and floorplan rules on $(ROUTED_DB)"

# ---------------------------------------------------------------- implementation

.PHONY: synth floorplan pdn scan gpl stitch place resize cts groute droute eco eco-route finish gds
synth:
	@test -n "$(RTL)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(STAGE) synth --inputs flow/synth.tcl flow/config.tcl flow/abc_nf.script $(RTL) \
	  --outputs $(BUILD)/1_synth.v -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan --after synth --inputs flow/floorplan.tcl $(FLOW_COMMON) \
	  --outputs $(BUILD)/2_floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn --after floorplan --inputs flow/pdn.tcl $(FLOW_COMMON) \
	  --outputs $(BUILD)/3_pdn.odb -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(STAGE) scan --after pdn --inputs flow/scan_swap.tcl $(FLOW_COMMON) \
	  --outputs $(BUILD)/4_scan.odb -- $(OPENROAD) flow/scan_swap.tcl

gpl: scan
	$(STAGE) gpl --after scan --inputs flow/global_place.tcl $(FLOW_COMMON) \
	  --outputs $(BUILD)/5_gpl.odb -- $(OPENROAD) flow/global_place.tcl

stitch: gpl
	$(STAGE) stitch --after gpl --inputs flow/scan_stitch.tcl flow/scan_trace.tcl $(FLOW_COMMON) \
	  --outputs $(BUILD)/5_stitch.odb $(BUILD)/scan_chains.json -- $(OPENROAD) flow/scan_stitch.tcl

place: stitch
	$(STAGE) place --after stitch --inputs flow/place.tcl flow/placed_report.tcl $(FLOW_COMMON) \
	  --outputs $(BUILD)/6_placed.odb -- $(OPENROAD) flow/place.tcl

resize: place
	$(STAGE) resize --after place --inputs flow/resize.tcl flow/placed_report.tcl $(FLOW_COMMON) \
	  --outputs $(BUILD)/6_resized.odb -- $(OPENROAD) flow/resize.tcl

cts: resize
	$(STAGE) cts --after resize --inputs flow/cts.tcl flow/clock_balance.tcl flow/scan_trace.tcl $(FLOW_COMMON) --timeout 10800 \
	  --outputs $(BUILD)/7_cts.odb -- $(OPENROAD) flow/cts.tcl

groute: cts
	$(STAGE) groute --after cts --inputs flow/global_route.tcl flow/clock_balance.tcl $(FLOW_COMMON) --timeout 14400 \
	  --outputs $(BUILD)/8_groute.odb -- $(OPENROAD) flow/global_route.tcl

droute: groute
	$(STAGE) droute --after groute --inputs flow/detail_route.tcl $(FLOW_COMMON) --timeout 43200 \
	  --outputs $(BUILD)/9_route.odb -- $(OPENROAD) flow/detail_route.tcl

eco: droute
	$(STAGE) eco --after droute --inputs flow/eco.tcl flow/eco_calibrate.tcl flow/eco_modes.tcl flow/mode_check.tcl flow/mode_check.py \
	  flow/spef_filter.py flow/clock_balance.tcl flow/extract.tcl $(FLOW_COMMON) --timeout 14400 \
	  --outputs $(BUILD)/10_eco_placed.odb -- $(OPENROAD) flow/eco.tcl

# A route that finds pins without access points (exit code 3) notes their nets, and the second try
# routes every net again from the stored global routes
ECO_ROUTE_TRIES := for try in 1 2; do $(OPENROAD) flow/eco_route.tcl; status=$$?; \
  test $$status -eq 3 || exit $$status; done; exit 3
eco-route: eco
	$(STAGE) eco_route --after eco --inputs flow/eco_route.tcl $(FLOW_COMMON) --timeout 14400 \
	  --outputs $(BUILD)/10_eco.odb -- bash -c '$(ECO_ROUTE_TRIES)'

finish: eco-route
	$(STAGE) finish --after eco_route --inputs flow/finish.tcl flow/hold_swap.tcl flow/eco_modes.tcl flow/mode_check.tcl flow/mode_check.py $(FLOW_COMMON) --timeout 7200 \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v -- $(OPENROAD) flow/finish.tcl

# Stream with the kit's layer map and cell layouts, every Vt flavour, and the macros as black boxes
KIT = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(filter-out %_SRAM_1x_220121a.lef,$(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
GDS_CELLS = $(filter-out %_SRAM_220121a.gds,$(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds))
gds: finish
	@test -n "$(FLOW_HOME)" -a -n "$(PYTHON_EXE)" || { echo "gds: set FLOW_HOME and PYTHON_EXE"; exit 1; }
	$(STAGE) gds --after finish --inputs flow/gds.py --outputs $(BUILD)/final.gds -- \
	  $(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --top $(TOP) --lyt $(KIT)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --black-box '$(subst $(eval) ,|,$(MACROS))' --out $(BUILD)/final.gds

# Timing of one unit before placement, with its ports at zero external delay
UNIT ?= tiler_vcache
.PHONY: unit-timing
unit-timing:
	$(MAKE) synth TOP=$(UNIT) BUILD=build/unit/$(UNIT) THREADS=1
	TILER_TOP=$(UNIT) TILER_BUILD=build/unit/$(UNIT) sta -no_init -exit flow/unit_timing.tcl

# ---------------------------------------------------------------- checks

CHECK_DB ?= $(BUILD)/6_placed.odb

.PHONY: check-floorplan check-grid check-scan early ci-place power-sources
check-floorplan:
	TILER_CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

GRID_DB ?= $(BUILD)/3_pdn.odb
check-grid: $(if $(filter $(BUILD)/3_pdn.odb,$(GRID_DB)),pdn)
	TILER_CHECK_DB=$(GRID_DB) $(OPENROAD) flow/check_grid.tcl

check-scan:
	TILER_CHECK_DB=$(BUILD)/final.odb TILER_SCAN_CHAINS=$(BUILD)/scan_chains.json $(OPENROAD) flow/check_scan.tcl

early:
	signoff run signoff/tiler.toml --early $(CHECK_DB)

power-sources:
	$(OPENROAD) flow/power_sources.tcl

ci-place: place
	$(MAKE) check-floorplan
	$(MAKE) early

# Register clock arrival by gated branch, at SS and at TT, each corner in a session of its own
BRANCH_DB ?= $(BUILD)/7_cts.odb
BRANCH_SPEF ?=
BRANCH_REPORT ?= $(BUILD)/reports/branches
.PHONY: clock-branches
clock-branches:
	for corner in SS TT; do \
	  TILER_BRANCH_DB=$(BRANCH_DB) TILER_BRANCH_CORNER=$$corner TILER_BRANCH_SPEF=$(BRANCH_SPEF) \
	  TILER_BRANCH_REPORT=$(BRANCH_REPORT)_$$corner.txt $(OPENROAD) flow/clock_branches.tcl || exit 1; \
	done

# ---------------------------------------------------------------- own checks

# Checks that signoff does not make, for make signoff to run after it
OWN_CHECKS := xreset scan-sim check-routed check-scan read-views

XRESET_DESIGN ?= $(DESIGN_JSON)
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.json
SCAN_CHAIN_COUNT ?= 16
ROUTED_DB ?= $(BUILD)/final.odb
ROUTED_SPEF ?=

# Small scan cases, whose netlists are generated here and never committed
SCAN_CASE ?=
SCAN_CASE_BUILD := build/scan_cases
SCAN_CASE_NAMES := scan_small scan_small_broken scan_small_short scan_small_length
SCAN_CASE_NETLISTS := $(foreach name,$(SCAN_CASE_NAMES),$(SCAN_CASE_BUILD)/$(name)/netlist.v)
SCAN_CASE_GENERATOR := tests/cases/scan_small/make_cases.py
ifneq ($(SCAN_CASE),)
SCAN_NETLIST := $(SCAN_CASE_BUILD)/$(SCAN_CASE)/netlist.v
SCAN_CHAINS := tests/cases/$(SCAN_CASE)/scan_chains.json
SCAN_CHAIN_COUNT := 3
endif

.PHONY: $(OWN_CHECKS)
xreset:
	python3 flow/xreset.py --design $(XRESET_DESIGN) --build $(BUILD)/xreset

scan-sim: $(filter $(SCAN_CASE_NETLISTS),$(SCAN_NETLIST))
	python3 flow/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --expect-chains $(SCAN_CHAIN_COUNT) --build $(BUILD)/scan_sim

$(SCAN_CASE_NETLISTS) &: $(SCAN_CASE_GENERATOR) $(wildcard tests/cases/scan_small*/scan_chains.json)
	python3 $(SCAN_CASE_GENERATOR) --netlists $(SCAN_CASE_BUILD)

check-routed:
	TILER_ROUTED_DB=$(ROUTED_DB) TILER_ROUTED_SPEF=$(ROUTED_SPEF) TILER_ROUTED_PARASITICS= \
	  $(OPENROAD) flow/check_routed.tcl

# ---------------------------------------------------------------- hand-off views

# Each corner's views (flow/views.tcl) and each mode's standalone SDC (flow/views_sdc.tcl) are
# written in a session of their own
VIEWS := $(BUILD)/views
VIEW_MODES := func shift bist
.PHONY: views read-views
views: gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in SS TT FF; do TILER_VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl || exit 1; done
	for mode in $(VIEW_MODES); do TILER_VIEW_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl || exit 1; done
	$(OPENROAD) flow/views_scan.tcl
	$(OPENROAD) flow/views_bist.tcl
	cp $(BUILD)/final.gds $(VIEWS)/$(TOP).gds
	cp $(BUILD)/final.v $(VIEWS)/$(TOP).v
	cp $(BUILD)/final.spef $(VIEWS)/$(TOP).spef
	ls -l $(VIEWS)

# Read each view once in a fresh session, as the chip's tools would. Every reader runs, and the
# target fails if any of them fails.
read-views:
	status=0; \
	TILER_VIEWS=$(VIEWS) $(OPENROAD) flow/read_views_macro.tcl || status=1; \
	for mode in $(VIEW_MODES); do \
	  TILER_VIEWS=$(VIEWS) TILER_VIEW_MODE=$$mode sta -no_init -no_splash -exit flow/read_views_sta.tcl || status=1; \
	done; \
	python3 flow/views_check.py --views $(VIEWS) --top $(TOP) || status=1; \
	exit $$status

# ---------------------------------------------------------------- sign-off

# The full run goes on to the own checks even when sign-off fails, and past a detailed route that
# leaves violations (which sign-off's DRC then reports), so that one run shows everything. The
# views are built in the same call, because each stage's stamp holds the TILER_ settings, and a
# later make views without TILER_DROUTE_KEEP_DIRTY would rebuild every stage.
# The thread count is pinned, because the placer, router and repair give a different layout at
# another count.
SIGNOFF_THREADS := 14
.PHONY: signoff
signoff:
	rm -rf $(BUILD)
	TILER_DROUTE_KEEP_DIRTY=1 $(MAKE) gds views THREADS=$(SIGNOFF_THREADS)
	status=0; \
	signoff run signoff/tiler.toml -j $(SIGNOFF_THREADS) --out build/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# ---------------------------------------------------------------- housekeeping

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------- verification

include model/cases.mk

.PHONY: bench mutants count-proof lanes model ci ci-verify
VERIFY_JOBS ?= 4
bench:
	signoff run signoff/tiler.toml --only lock,design,bench,coverage -j $(VERIFY_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/tiler.toml --only mutants -j $(VERIFY_JOBS) --out build/signoff/mutants

# The bench at two and eight lanes, on the model's cases for those lane counts
lanes:
	python3 tests/lanes/run_lanes.py 2 8 --build build/lanes

# The bench never carries into the high half of the split status counts, so a proof compares them
# with a plain 32-bit count
count-proof:
	sby -f -d build/count_proof tests/count/count.sby

# Murphi models of the write-combining protocol, outside CI
model:
	model/murphi/run.sh

# The bench and mutants run beside the flow, which has 8 threads of its own
ci-verify: bench count-proof lanes vertex-rule mode-check-cases
	$(MAKE) mutants

ci:
	$(MAKE) -j 3 ci-verify ci-place check-grid THREADS=8

# The flow's mode check merges hand-written session reports as expected, and stops on a report
# with an unparsed line or a hold endpoint count that its list does not match
MODE_CHECK_BUILD ?= build/mode_check
.PHONY: mode-check-cases
mode-check-cases:
	rm -rf $(MODE_CHECK_BUILD)
	TILER_BUILD=$(MODE_CHECK_BUILD) python3 flow/mode_check.py --merge-only tests/cases/mode_check_small --tag small \
	  --hold-margin 3 --slew-limit 55 > /dev/null
	grep -v '^#' $(MODE_CHECK_BUILD)/reports/small_modes.txt | diff - tests/cases/mode_check_small/expected.txt
	for case in unparsed count; do \
	  if TILER_BUILD=$(MODE_CHECK_BUILD) python3 flow/mode_check.py --merge-only tests/cases/mode_check_$$case --tag $$case; then \
	    echo "mode-check-cases: mode_check_$$case was not refused"; exit 1; fi; \
	done
	@echo "mode-check-cases: passed"

# Placement map of the placed database
PICTURE ?= $(BUILD)/reports/placed.png
.PHONY: picture
picture:
	TILER_PICTURE_DB=$(CHECK_DB) TILER_PICTURE_BOXES=$(BUILD)/reports/boxes.csv $(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/reports/boxes.csv $(PICTURE) 300 450

# Layout picture of the GDS, every layer in the kit's colours
LAYOUT_PICTURE ?= $(BUILD)/reports/layout.png
.PHONY: layout-picture
layout-picture:
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/final.gds $(KIT)/KLayout/asap7.lyp $(LAYOUT_PICTURE) 300 450

# ---------------------------------------------------------------- vertex rule

# Every bench run with the park rule of verif/tiler_vertex_rule.sv bound into the block, then the
# clip run with a front end that breaks the rule once, which must fire it exactly once
VERTEX_RULE_BUILD ?= build/vertex_rule
.PHONY: vertex-rule
vertex-rule:
	python3 verif/run_vertex_rule.py --build $(VERTEX_RULE_BUILD) -j $(VERIFY_JOBS)
