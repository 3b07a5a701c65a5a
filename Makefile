# fec_slice implementation

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the OpenROAD flow scripts, which hold the ASAP7 platform)
endif

include flow/config.mk

BUILD  := build/$(DESIGN_NAME)
LOGS   := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export QT_QPA_PLATFORM := offscreen

# RTL sources
# design.json lists the sources once it exists, and rtl/*.v stands in before.
ifneq ($(wildcard design.json),)
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
export RTL_FILES := $(sort $(wildcard rtl/*.v))
endif

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -threads $(THREADS) -exit

.PHONY: all flow synth floorplan pdn scan place check-floorplan clean ci test cases cases-check bench picture \
        cts grt route finish implement clock-report worst-paths signoff signoff-revisions \
        signoff-levels signoff-base signoff-eco1 signoff-eco2

all: flow

flow: place

# Stage runner
# A stage runs when the hash of its input files and settings differs from the
# one stamped by its last good run, or when its output is missing. Dates play
# no part, so a fresh checkout of unchanged files rebuilds nothing.
# Arguments: name, input files, setting names, output, command.
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS_DIR)
	@hash=$$( { sha256sum $(2); echo '$(foreach name,$(3),$(name)=$($(name)))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  if $(5) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$$hash" > $(STAMPS)/$(1); \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $(LOGS)/$(1).log; \
	    echo "$(1): failed"; \
	    exit 1; \
	  fi; \
	fi
endef

# Stage inputs
SHARED_TCL       := flow/libraries.tcl flow/parasitics.tcl
SDC              := constraints/flow.sdc constraints/func.sdc
SYNTH_INPUTS     := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl $(SHARED_TCL)
PDN_INPUTS       := $(BUILD)/2_floorplan.odb flow/pdn.tcl
SCAN_INPUTS      := $(BUILD)/3_pdn.odb $(REPORTS_DIR)/sync_cells.txt flow/scan.tcl $(SHARED_TCL)
PLACE_INPUTS     := $(BUILD)/4_scan.odb flow/place.tcl $(SHARED_TCL) $(SDC)

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) RTL_FILES,$(BUILD)/synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS),$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(PDN_SETTINGS),$(BUILD)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(SCAN_INPUTS),$(SCAN_SETTINGS),$(BUILD)/4_scan.odb,$(OPENROAD) flow/scan.tcl)

place: scan
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_SETTINGS),$(BUILD)/5_place.odb,$(OPENROAD) flow/place.tcl)

# Stage inputs
BACKEND_TCL   := flow/libraries.tcl flow/parasitics.tcl
CTS_INPUTS    := $(BUILD)/5_place.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/cts_repair.tcl $(BACKEND_TCL) $(SDC)
GRT_INPUTS    := $(BUILD)/6_cts.odb flow/grt.tcl $(BACKEND_TCL) $(SDC)
ROUTE_INPUTS  := $(BUILD)/7_grt.odb flow/route.tcl flow/libraries.tcl
FINISH_INPUTS := $(BUILD)/7_route.odb flow/finish.tcl flow/stream.py $(BACKEND_TCL) $(SDC)
TIMED         := env CORNERS="$(TIMING_CORNERS)"

PYTHON_EXE ?= python3
export PYTHON_EXE

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(CTS_SETTINGS),$(BUILD)/6_cts.odb,{ $(TIMED) $(OPENROAD) flow/cts.tcl && $(TIMED) $(OPENROAD) flow/cts_repair.tcl; })

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(GRT_SETTINGS),$(BUILD)/7_grt.odb,$(TIMED) $(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(ROUTE_SETTINGS),$(BUILD)/7_route.odb,$(TIMED) $(OPENROAD) flow/route.tcl)

# The GDS is streamed from the final DEF in the same stage, so that it always
# matches the database.
finish: route
	$(call stage,finish,$(FINISH_INPUTS),$(FINISH_SETTINGS),$(BUILD)/final.gds,{ $(TIMED) $(OPENROAD) flow/finish.tcl && \
	  $(PYTHON_EXE) flow/stream.py --def $(BUILD)/final.def --top $(DESIGN_NAME) --tech $(KLAYOUT_TECH) \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --black-box '$(MACRO_NAME)' --out $(BUILD)/final.gds; })

# Skew and insertion delay of every clock at every corner, on the signed-off
# database and its extracted parasitics
CLOCK_STEM ?= $(BUILD)/eco
clock-report:
	CLOCK_DB=$(CLOCK_STEM).odb CLOCK_SPEF=$(CLOCK_STEM).spef $(TIMED) $(OPENROAD) scripts/clock_report.tcl

# Three worst setup and hold paths of each mode at one corner, with their clock
# arrivals and common-path credit, and the worst scan link's full report. The
# SPEF is read when the stem has one; otherwise the database is extracted or,
# unrouted, estimated.
WORST_STEM ?= $(BUILD)/eco
WORST_SPEF ?= $(wildcard $(WORST_STEM).spef)
CORNER     ?= SS
worst-paths:
	WORST_DB=$(WORST_STEM).odb $(if $(WORST_SPEF),WORST_SPEF=$(WORST_SPEF)) CORNER=$(CORNER) \
	  $(OPENROAD) scripts/worst_paths.tcl

# Whole implementation to GDS, with the repair ECO on the routed database
implement: eco-repair

# Full sign-off of the three levels: the signoff command in every group and the
# project's own checks on each. A level's flow runs beside another level's
# sign-off, but only one sign-off runs at a time (SIGNOFF_LOCK): two revision
# sign-offs together took 34 GB and more, and the kernel killed one of them
# twice (runs 020 and 021). ECO 2 comes first in the list because its chain is
# the longest. Each level is judged even when another fails (-k), and the
# target fails if any does.
SIGNOFF_LOCK := build/signoff.lock
signoff:
	$(MAKE) -j3 -k signoff-levels

signoff-levels: signoff-eco2 signoff-base signoff-eco1

signoff-base: implement
	flock $(SIGNOFF_LOCK) bash scripts/signoff.sh

signoff-eco1: $(DESIGN_NAME)_eco1 eco1-src
	flock $(SIGNOFF_LOCK) bash scripts/signoff.sh eco1

signoff-eco2: $(DESIGN_NAME)_eco2 eco2-src
	flock $(SIGNOFF_LOCK) bash scripts/signoff.sh eco2

# Both ECO revisions, each built through its repair and signed off like the base
signoff-revisions:
	$(MAKE) -j2 -k signoff-eco1 signoff-eco2  # one sign-off at a time, through SIGNOFF_LOCK

# Floorplan and scan targets
# CHECK_DB names another placed database to judge.
CHECK_DB ?= $(BUILD)/5_place.odb
check-floorplan:
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(BUILD)/4_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# Test frames
cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# Model and unit tests
test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	bash tests/unit/run_arith.sh
	bash tests/unit/run_lanes.sh
	bash tests/unit/run_ring.sh
	bash tests/unit/run_core.sh
	python3 tests/unit/test_eco_violations.py
	$(PYTHON_EXE) tests/unit/test_eco_deck.py

# Bench, coverage and mutants on the RTL
bench:
	signoff run signoff/fec_slice.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Checks of every landing
ci:
	bash scripts/ci.sh

# Layout picture for the README (needs ImageMagick)
PICTURE_DB ?= $(BUILD)/eco.odb
PICTURE_PNG ?= runs/fec_slice_route.png
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_RESOLUTION=0.25 PICTURE_PNG=$(REPORTS_DIR)/picture_full.png \
	  $(OPENROAD) scripts/picture.tcl
	convert $(REPORTS_DIR)/picture_full.png -resize 900x -colors 64 $(PICTURE_PNG)

include flow/eco.mk

include flow/revisions.mk

include flow/views.mk

include eco/eco.mk
