# fec_slice repair ECO on the routed database

# ECO settings
# The repair runs twice. The first pass reads the final database and the
# parasitics that sign-off extracted from it, buffers far clock pins, trims the
# skew and repairs slew and hold, and writes repair.odb, .def, .v, .spef, .sdc
# and .gds beside final.*. The second pass reads repair.odb and sign-off's
# extraction of it, with the tree left as it is, and repairs what the first
# left: it writes eco.*, which sign-off judges at SS, TT and FF. The first
# pass's new clock buffers and resized leaves change the pins of clock nets,
# which the edit then times on estimates, so its hold repair sees their
# arrival only roughly: run 014's pass left one FF endpoint at -0.3 ps, which
# the same repair on each revision's extraction mended (run 016).
ECO_FIRST_DB          ?= $(BUILD)/final.odb
ECO_FIRST_EXTRACT_DIR ?= build/signoff/$(DESIGN_NAME)_routed
ECO_FIRST_SPEF_DIR    ?= $(ECO_FIRST_EXTRACT_DIR)/parasitics
ECO_FIRST_STEM        := $(BUILD)/repair
ECO_DB                ?= $(BUILD)/repair.odb
ECO_EXTRACT_DIR       ?= build/signoff/$(DESIGN_NAME)_repaired
ECO_SPEF_DIR          ?= $(ECO_EXTRACT_DIR)/parasitics
export ECO_CORNERS   = SS TT FF
# Rerouted and new nets are timed on placement estimates until extraction.
# A 5 ps hold margin covers the difference, which was a few ps at the fast
# corner where the hold buffers of run 010 were placed.
export ECO_HOLD_MARGIN_PS  = 5
export ECO_SLEW_MARGIN_PCT = 5
export ECO_CAP_MARGIN_PCT  = 5
# Clock pins at the typical corner may reach 60 ps in sign-off. Pins over
# 55 ps get a leaf buffer, which leaves room for the extracted wires.
export ECO_CLOCK_SLEW_LIMIT_PS = 60
export ECO_CLOCK_SLEW_PS   = 55
export ECO_CLOCK_GROUP_UM  = 20
export ECO_CLOCK_BUFFER    = BUFx4_ASAP7_75t_L
# The clock cells above the earliest and the latest register clock pins are
# resized, weaker at the early end and stronger at the late end, the leaf
# driver first and then up to ECO_CLOCK_TRIM_DEPTH cells from the pin, until
# each clock's skew lies ECO_CLOCK_SKEW_MARGIN_PS below the clock report's
# limit at its corners, at most ECO_CLOCK_TRIM_STEPS steps; zero leaves the
# tree alone. On run 012's
# extraction the skew of dsp_clk at SS was 69.8 ps, set by one leaf of 12
# registers at 391.5 ps; 33 of 2,015 leaves started before 405 ps. Earlier
# trims put delay buffers in front of leaves: one aimed every leaf at the
# 90th percentile and chose 919; one aimed at the limit, but each buffer
# changed the pins of a tree net whose extracted parasitics then gave way to
# estimates, and the skew it read after four buffers (76.5 ps) was worse.
export ECO_CLOCK_SKEW_PS        = 60
export ECO_CLOCK_SKEW_MARGIN_PS = 5
export ECO_CLOCK_SKEW_CORNERS   = SS FF
export ECO_CLOCK_SKEW_SDC       = constraints/func.sdc
export ECO_CLOCK_TRIM_STEPS     = 80
export ECO_CLOCK_LEAF_CELLS     = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
                                  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
export ECO_CLOCK_GATE_CELLS     = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export ECO_CLOCK_TRUNK_CELLS    = $(CTS_BUFFERS)
export ECO_CLOCK_TRIM_DEPTH     = 3
ECO_SETTINGS = ECO_CORNERS ECO_HOLD_MARGIN_PS ECO_SLEW_MARGIN_PCT ECO_CAP_MARGIN_PCT ECO_CLOCK_SLEW_LIMIT_PS \
               ECO_CLOCK_SLEW_PS ECO_CLOCK_GROUP_UM ECO_CLOCK_BUFFER ECO_CLOCK_SKEW_PS ECO_CLOCK_SKEW_MARGIN_PS \
               ECO_CLOCK_SKEW_CORNERS ECO_CLOCK_SKEW_SDC ECO_CLOCK_TRIM_STEPS ECO_CLOCK_LEAF_CELLS ECO_CLOCK_GATE_CELLS ECO_CLOCK_TRUNK_CELLS ECO_CLOCK_TRIM_DEPTH PLACE_DONT_USE HOLD_CELLS ROUTE_HOLD_BUFFER_PCT \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER GRT_LAYER_ADJUSTMENTS ROUTE_ITERATIONS ROUTE_THREADS \
               FILL_CELLS RCX_RULES FINAL_SDC KLAYOUT_TECH STREAM_LEFS STREAM_GDS THREADS

# ECO inputs
ECO_STEM    := $(BUILD)/eco
ECO_SCRIPTS := flow/eco_repair.tcl flow/eco_steps.tcl flow/eco_clock.tcl flow/eco_route.py flow/eco_violations.py \
               flow/eco_finish.tcl flow/stream.py \
               $(BACKEND_TCL) $(SDC)

# Stages of one repair
# Arguments: target prefix, stage prefix, sign-off configuration, variable
# prefix, target that writes the database. PREFIX_DB names the routed
# database, PREFIX_EXTRACT_DIR and PREFIX_SPEF_DIR sign-off's extraction of it,
# and PREFIX_STEM the repaired views. The revisions in flow/revisions.mk use
# the same stages on their own databases.
define repair_stages
.PHONY: $(1)-extract $(1)-repair

$(4)_SPEFS  = $$(foreach corner,$$(ECO_CORNERS),$$($(4)_SPEF_DIR)/$$(corner).spef)
$(4)_INPUTS = $$($(4)_DB) $$($(4)_SPEFS) $$(ECO_SCRIPTS)
$(4)_ENV    = env CORNERS="$$(ECO_CORNERS)" ECO_DB=$$($(4)_DB) ECO_SPEF_DIR=$$($(4)_SPEF_DIR) ECO_STEM=$$($(4)_STEM)

# Extract the routed database with sign-off's own extraction
$(1)-extract: $(5)
	$$(call stage,$(2)_extract,$$($(4)_DB) signoff/$(3).toml signoff/$$(DESIGN_NAME).limits.toml $$(SDC),,$$($(4)_SPEF_DIR)/SS.spef,\
	  signoff run signoff/$(3).toml -D database=$$(basename $$(notdir $$($(4)_DB))) --only parasitics --out $$($(4)_EXTRACT_DIR))

# Repair hold, slew and clock-pin slew on the routed database
$(1)-repair: $(1)-extract
	$$(call stage,$(2)_repair,$$($(4)_INPUTS),$$(ECO_SETTINGS),$$($(4)_STEM).gds,{ $$($(4)_ENV) $$(OPENROAD) flow/eco_repair.tcl && \
	  $$($(4)_ENV) $$(OPENROAD) -python flow/eco_route.py && \
	  $$($(4)_ENV) $$(OPENROAD) flow/eco_finish.tcl && \
	  $$(PYTHON_EXE) flow/stream.py --def $$($(4)_STEM).def --top $$(DESIGN_NAME) --tech $$(KLAYOUT_TECH) \
	  --lef $$(STREAM_LEFS) --gds $$(STREAM_GDS) --black-box '$$(MACRO_NAME)' --out $$($(4)_STEM).gds; })
endef

# First pass: final.odb to repair.odb, reports in reports/
$(eval $(call repair_stages,eco-first,eco_first,$(DESIGN_NAME),ECO_FIRST,finish))

# Second pass: repair.odb to eco.odb, reports in reports/second
# Like a revision's repair, it adds no clock buffer (no pin reaches 1 ns) and
# resizes no leaf, so that the tree it reads extracted stays as it is.
eco-extract eco-repair: private REPORTS_DIR := $(BUILD)/reports/second
eco-repair: private ECO_CLOCK_SLEW_PS := 1000
eco-repair: private ECO_CLOCK_TRIM_STEPS := 0
$(eval $(call repair_stages,eco,eco,$(DESIGN_NAME),ECO,eco-first-repair))
