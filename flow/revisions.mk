# fec_slice ECO revisions on the routed database

# Start databases
# ECO 1 starts from the signed-off base, after its repair ECO, and ECO 2 from
# ECO 1 after its own repair. An empty target takes the database as it is.
# Each start has its scan chain list in reports/ beside it.
ECO1_START        ?= $(BUILD)/eco.odb
ECO1_START_TARGET ?= eco-repair
ECO1_START_CHAINS ?= $(dir $(ECO1_START))reports/scan_chains.txt
ECO2_START        ?= $(ECO1_DIR)/eco.odb
ECO2_START_TARGET ?= $(DESIGN_NAME)_eco1
ECO2_START_CHAINS ?= $(dir $(ECO2_START))reports/scan_chains.txt

# Resynthesized netlists of the patched RTL
ECO1_NETLIST        ?= build/eco/$(DESIGN_NAME)_eco1/synth.v
ECO1_NETLIST_TARGET ?= eco1-synth
ECO2_NETLIST        ?= build/eco/$(DESIGN_NAME)_eco2/synth.v
ECO2_NETLIST_TARGET ?= eco2-synth

# Changed registers
# Each revision names the registers whose next state it changes, as the
# netlist names them without the flop type. Flops that a revision adds are
# found by name and need no entry.
ECO1_REGISTERS ?= u_row_datapath.flip_enable
ECO2_REGISTERS ?= u_ring_node.ring_out_data[4]

# Output folders
ECO1_DIR ?= build/$(DESIGN_NAME)_eco1
ECO2_DIR ?= build/$(DESIGN_NAME)_eco2

# Corners
# The edit times nothing, so it reads the slow corner alone. The finished
# database is reported at the corners that sign-off judges.
REVISION_CORNERS := SS TT FF
REVISION_EDIT_SETTINGS  = VT_LIST THREADS
REVISION_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_LAYER_ADJUSTMENTS ROUTE_THREADS ROUTE_ITERATIONS THREADS
REVISION_FINISH_SETTINGS = REVISION_CORNERS ECO_CLOCK_SLEW_LIMIT_PS FILL_CELLS RCX_RULES FINAL_SDC KLAYOUT_TECH \
                           STREAM_LEFS STREAM_GDS THREADS

# Repair of a revision
# The clock tree is frozen, so the repair buffers no clock pin (none reaches
# 1 ns) and delays no leaf group. Hold buffers count against the revision's
# 150-cell budget and are held to 0.1% of the instances, some 70 cells. A
# repair that needs more stops with RSZ-0060.
REVISION_HOLD_BUFFER_PCT ?= 0.1

# Scan chains of a revision
# The edit reads the start's list, puts each new flop into a shortest chain
# of its clock, just ahead of the flop whose scan input it takes, and records
# the pair in its summary as flop_joined. The revision's list is the start's
# with those flops inserted. A recorded flop that is in no chain stops the
# edit. The summary writes names as Tcl list elements, in braces where they
# hold a dollar sign or brackets, and the braces are dropped.
REVISION_CHAINS = FILENAME == ARGV[1] { if ($$1 == "flop_joined") { gsub(/[{}]/, ""); ahead[$$4] = ahead[$$4] " " $$2; joined++ } next } \
  function flush() { if (header != "") { sub(/ [0-9]+$$/, " " count, header); printf "%s\n%s", header, members } header = "" } \
  /^chain / { flush(); header = $$0; count = $$6; members = ""; next } \
  /^  [^ ]/ { n = split(ahead[$$1], extra, " "); for (i = 1; i <= n; i++) members = members "  " extra[i] "\n"; \
              count += n; placed += n; members = members $$0 "\n"; next } \
  { flush(); print } \
  END { flush(); if (placed != joined) { print "scan chains: " (joined - placed) " joined flops ahead of no listed flop" > "/dev/stderr"; exit 1 } }

# Stages of one revision
# Arguments: revision (eco1), setting prefix (ECO1).
# The edit copies the changed cones into the start database and places the
# new cells, the route stage routes the nets whose wires the edit removed,
# and the finish stage fills, extracts and streams. The kit has one set of
# extraction rules, so every corner's SPEF is the same extraction. The
# base's repair stages then work on final.odb and write eco.odb, which
# sign-off judges, with their reports in reports/repair.
define revision_flow
.PHONY: $(DESIGN_NAME)_$(1) $(DESIGN_NAME)_$(1)-edit $(DESIGN_NAME)_$(1)-route $(DESIGN_NAME)_$(1)-finish \
        $(DESIGN_NAME)_$(1)-signoff

$(1)_TARGETS = $(DESIGN_NAME)_$(1) $(DESIGN_NAME)_$(1)-edit $(DESIGN_NAME)_$(1)-route $(DESIGN_NAME)_$(1)-finish
$$($(1)_TARGETS) $(DESIGN_NAME)_$(1)-extract $(DESIGN_NAME)_$(1)-repair: private STAMPS := $$($(2)_DIR)/stamps
$$($(1)_TARGETS) $(DESIGN_NAME)_$(1)-extract $(DESIGN_NAME)_$(1)-repair: private LOGS := $$($(2)_DIR)/logs
$$($(1)_TARGETS): private REPORTS_DIR := $$($(2)_DIR)/reports
$(DESIGN_NAME)_$(1)-extract $(DESIGN_NAME)_$(1)-repair: private REPORTS_DIR := $$($(2)_DIR)/reports/repair
$(DESIGN_NAME)_$(1)-repair: private ECO_CLOCK_SLEW_PS := 1000
$(DESIGN_NAME)_$(1)-repair: private ECO_CLOCK_TRIM_STEPS := 0
$(DESIGN_NAME)_$(1)-repair: private ROUTE_HOLD_BUFFER_PCT := $$(REVISION_HOLD_BUFFER_PCT)

$(1)_ENV = env ECO_NAME=$(1) ECO_DB=$$($(2)_START) ECO_SYNTH=$$($(2)_NETLIST) ECO_NETLIST=$$($(2)_DIR)/netlist.tcl \
           ECO_REGISTERS='$$($(2)_REGISTERS)' ECO_STEM=$$($(2)_DIR)/final
$(1)_EDIT_INPUTS = $$($(2)_START) $$($(2)_START_CHAINS) $$($(2)_NETLIST) flow/eco_netlist.tcl flow/eco_revision.tcl \
                   flow/eco_steps.tcl flow/libraries.tcl flow/parasitics.tcl

$(2)_REPAIR_DB          = $$($(2)_DIR)/final.odb
$(2)_REPAIR_EXTRACT_DIR = build/signoff/$(DESIGN_NAME)_$(1)_routed
$(2)_REPAIR_SPEF_DIR    = $$($(2)_REPAIR_EXTRACT_DIR)/parasitics
$(2)_REPAIR_STEM        = $$($(2)_DIR)/eco

$(DESIGN_NAME)_$(1): $(DESIGN_NAME)_$(1)-repair

$(DESIGN_NAME)_$(1)-edit: $$($(2)_NETLIST_TARGET) $$($(2)_START_TARGET)
	@for file in $$($(2)_START) $$($(2)_START_CHAINS) $$($(2)_NETLIST); do \
	  [ -f $$$$file ] || { echo "$(1)_edit: $$$$file is missing"; exit 1; }; \
	done
	$$(call stage,$(1)_edit,$$($(1)_EDIT_INPUTS),$(2)_START $(2)_REGISTERS $$(REVISION_EDIT_SETTINGS),$$($(2)_DIR)/final_placed.odb,\
	  { $$($(1)_ENV) CORNERS=SS $$(OPENROAD) flow/eco_netlist.tcl && $$($(1)_ENV) ECO_CHAINS=$$($(2)_START_CHAINS) CORNERS=SS $$(OPENROAD) flow/eco_revision.tcl && \
	    awk '$$(REVISION_CHAINS)' $$($(2)_DIR)/reports/eco_summary.txt $$($(2)_START_CHAINS) > $$($(2)_DIR)/reports/scan_chains.txt; })

$(DESIGN_NAME)_$(1)-route: $(DESIGN_NAME)_$(1)-edit
	$$(call stage,$(1)_route,$$($(2)_DIR)/final_placed.odb flow/eco_route.py flow/eco_violations.py,$$(REVISION_ROUTE_SETTINGS),$$($(2)_DIR)/final_routed.odb,\
	  $$($(1)_ENV) $$(OPENROAD) -python flow/eco_route.py)

$(DESIGN_NAME)_$(1)-finish: $(DESIGN_NAME)_$(1)-route
	$$(call stage,$(1)_finish,$$($(2)_DIR)/final_routed.odb flow/eco_finish.tcl flow/eco_steps.tcl flow/stream.py $$(BACKEND_TCL) $$(SDC),\
	  $$(REVISION_FINISH_SETTINGS),$$($(2)_DIR)/final.gds,\
	  { $$($(1)_ENV) CORNERS="$$(REVISION_CORNERS)" ECO_CLOCK_SLEW_LIMIT_PS=$$(ECO_CLOCK_SLEW_LIMIT_PS) $$(OPENROAD) flow/eco_finish.tcl && \
	    $$(foreach corner,$$(REVISION_CORNERS),cp $$($(2)_DIR)/final.spef $$($(2)_DIR)/final_$$(corner).spef &&) \
	    $$(PYTHON_EXE) flow/stream.py --def $$($(2)_DIR)/final.def --top $$(DESIGN_NAME) --tech $$(KLAYOUT_TECH) \
	    --lef $$(STREAM_LEFS) --gds $$(STREAM_GDS) --black-box '$$(MACRO_NAME)' --out $$($(2)_DIR)/final.gds; })

$$(eval $$(call repair_stages,$(DESIGN_NAME)_$(1),$(1),$(DESIGN_NAME)_$(1),$(2)_REPAIR,$(DESIGN_NAME)_$(1)-finish))

# Sign off the repaired revision from its patched copy
$(DESIGN_NAME)_$(1)-signoff: $(DESIGN_NAME)_$(1) $(1)-src
	bash scripts/signoff.sh $(1)
endef

$(eval $(call revision_flow,eco1,ECO1))
$(eval $(call revision_flow,eco2,ECO2))
