# -----------------------------------------------------------------------------
# dcu_top.mk : top-level flow through placement
# -----------------------------------------------------------------------------

export TOP_RESULTS ?= $(BUILD)/dcu_top

include flow/dcu_top/config.mk

export TOP_FLOW    := flow/dcu_top
export TOP_REPORTS := $(TOP_RESULTS)/reports
TOP_LOGS           := $(TOP_RESULTS)/logs
TOP_HASH           := $(TOP_RESULTS)/hash
TOP_THREADS        ?= 4

TOP_DESIGN_FILES := $(if $(wildcard $(TOP_DESIGN_JSON)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN_JSON)'))['files']))"),$(wildcard rtl/*.sv))
TOP_RTL_FILES    := $(filter-out tb/% $(patsubst %,rtl/%.sv,$(TOP_PART_MODULES)),$(TOP_DESIGN_FILES))

TOP_OPENROAD = openroad -exit -no_splash -threads $(TOP_THREADS)
TOP_PYTHON   = openroad -python -exit -no_splash

TOP_SDC_COMMON := constraints/dcu_top_gates.sdc constraints/dcu_top_ports.sdc /opt/signoff/sdc.tcl
TOP_MODES      := func shift capture

.PHONY: dcu_top dcu_top-estimate dcu_top-synth dcu_top-floorplan dcu_top-bumps dcu_top-global-place dcu_top-place \
        dcu_top-cts dcu_top-global-route dcu_top-route dcu_top-eco-edit dcu_top-eco dcu_top-vt dcu_top-path dcu_top-final dcu_top-scan-check dcu_top-scan-check-test \
        dcu_top-scan-shift dcu_top-scan-shift-test dcu_top-chains dcu_top-cts-timing dcu_top-final-timing \
        dcu_top-timing dcu_top-congestion dcu_top-picture dcu_top-check dcu_top-check-test \
        dcu_top-early dcu_top-early-floorplan dcu_top-ci dcu_top-bump-sources dcu_top-bump-check \
        dcu_top-clean dcu_top-force

dcu_top: dcu_top-place dcu_top-timing dcu_top-congestion dcu_top-picture dcu_top-check \
         $(TOP_REPORTS)/check_3_place.txt dcu_top-bump-check

# ==============================================================================
# Content hashes
# ==============================================================================

# Each stage has one stamp that lists the hash of every input file and the
# value of every setting it reads. The stamp is rewritten only when that list
# changes, so a stage reruns on content, a changed file list or a changed
# setting, and never on file dates alone.
top_stamp = @mkdir -p $(@D); \
            { sha256sum $(1) && printf '%s\n' $(foreach name,$(2),"$(name)=$($(name))"); } > $@.new && \
            { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The partition views are hashed as they stand and are not rebuilt from here,
# because their flow belongs to the partition
top_made = $(filter-out $(TOP_ABSTRACT_DIR)/% $(TOP_HANDOFF_DIR)/%,$(1))

dcu_top-force:

.PRECIOUS: $(TOP_HASH)/%.sha

top_views  := $(TOP_PART_LEF) $(TOP_PART_SLOW)
top_common := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/design.tcl flow/scripts/liberty.tcl $(top_views)

# ==============================================================================
# Estimated partition views
# ==============================================================================

TOP_ESTIMATE_VIEWS := $(addprefix $(TOP_ESTIMATE_DIR)/, dcu_part.lef dcu_part_SS.lib dcu_part_TT.lib dcu_part_FF.lib)

dcu_top-estimate: $(TOP_ESTIMATE_VIEWS)

$(TOP_HASH)/estimate.sha: scripts/top_estimated_part.py dcu_top-force
	$(call top_stamp,scripts/top_estimated_part.py,TOP_ESTIMATE_DIR)

$(TOP_ESTIMATE_VIEWS) &: $(TOP_HASH)/estimate.sha
	python3 scripts/top_estimated_part.py --out $(TOP_ESTIMATE_DIR)

# ==============================================================================
# 1. Synthesis
# ==============================================================================

# The partition enters as its Liberty black box
top_synth_inputs := $(TOP_RTL_FILES) $(TOP_PART_SLOW) flow/scripts/synth.tcl flow/scripts/liberty.tcl \
                    flow/scripts/abc_speed.script $(TOP_FLOW)/design.tcl $(TOP_FLOW)/synth.tcl

$(TOP_HASH)/synth.sha: $(call top_made,$(top_synth_inputs)) dcu_top-force
	$(call top_stamp,$(top_synth_inputs),TOP_RTL_FILES TOP_PART_SLOW)

$(TOP_RESULTS)/synth.v: $(TOP_HASH)/synth.sha
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	@echo "partition views: $(TOP_PART_VIEWS)"
	DESIGN_SETTINGS=$(TOP_FLOW) STAGE_OUT=$(TOP_RESULTS) BLACKBOX_LIBERTY="$(TOP_PART_SLOW)" \
	  RTL_FILES="$(TOP_RTL_FILES)" yosys -q -l $(TOP_LOGS)/1_synth.log -c flow/scripts/synth.tcl

dcu_top-synth: $(TOP_RESULTS)/synth.v

# ==============================================================================
# 2. Floorplan and power grid
# ==============================================================================

top_scan := $(TOP_FLOW)/scan.tcl scripts/scan_chains.py scripts/flow_settings.py

top_floorplan_inputs := $(TOP_RESULTS)/synth.v $(top_common) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
                        scripts/top_partitions.py scripts/top_pins.py scripts/scan_replace.py $(top_scan)
top_floorplan_settings := TOP_PLATFORM TOP_SITE TOP_TAP_CELL TOP_CHANNEL TOP_SPINE TOP_EDGE_STRIP \
                          TOP_KEEPOUT TOP_KEEPOUT_X TOP_MACRO_HALO TOP_PIN_LAYER_H TOP_PIN_LAYER_V \
                          TOP_M7_WIDTH TOP_M7_PITCH TOP_MESH_WIDTH TOP_MESH_PITCH TOP_PDN_HALO

$(TOP_HASH)/floorplan.sha: $(call top_made,$(top_floorplan_inputs)) dcu_top-force
	$(call top_stamp,$(top_floorplan_inputs),$(top_floorplan_settings))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_HASH)/floorplan.sha
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_1_outline.log $(TOP_FLOW)/floorplan.tcl
	$(TOP_PYTHON) scripts/top_partitions.py $(TOP_RESULTS)/2_1_outline.odb \
	  $(TOP_RESULTS)/2_2_partitions.odb | tee $(TOP_LOGS)/2_2_partitions.log
	$(TOP_PYTHON) scripts/top_pins.py $(TOP_RESULTS)/2_2_partitions.odb \
	  $(TOP_RESULTS)/2_3_pins.odb | tee $(TOP_LOGS)/2_3_pins.log
	$(TOP_PYTHON) scripts/scan_replace.py $(TOP_FLOW) $(TOP_RESULTS)/2_3_pins.odb \
	  $(TOP_RESULTS)/2_4_scan.odb | tee $(TOP_LOGS)/2_4_scan.log
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_5_pdn.log $(TOP_FLOW)/pdn.tcl

dcu_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Bump array and the feed points that the sign-off configuration lists
$(TOP_HASH)/bumps.sha: $(TOP_RESULTS)/2_floorplan.odb scripts/top_bumps.py dcu_top-force
	$(call top_stamp,$(TOP_RESULTS)/2_floorplan.odb scripts/top_bumps.py,TOP_BUMP_PITCH TOP_BUMP_PAD)

$(TOP_REPORTS)/bumps.toml: $(TOP_HASH)/bumps.sha
	$(TOP_PYTHON) scripts/top_bumps.py $(TOP_RESULTS)/2_floorplan.odb $@ | tee $(TOP_LOGS)/2_6_bumps.log

dcu_top-bumps: $(TOP_REPORTS)/bumps.toml

# ==============================================================================
# 3. Placement
# ==============================================================================

# Chains are stitched by location after global placement, and the repair
# that follows buffers them with the rest. They are stitched again along the
# clock tree once it is built.
top_placed_chains := $(TOP_RESULTS)/dcu_top_chains_placed.json
top_chains        := $(TOP_RESULTS)/dcu_top_chains.json

top_global_place_inputs := $(TOP_RESULTS)/2_floorplan.odb $(top_common) constraints/dcu_top_func.sdc \
                           $(TOP_SDC_COMMON) $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/synth.tcl \
                           scripts/scan_stitch.py $(top_scan)

$(TOP_HASH)/global_place.sha: $(call top_made,$(top_global_place_inputs)) dcu_top-force
	$(call top_stamp,$(top_global_place_inputs),TOP_PLACE_DENSITY TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS)

$(TOP_RESULTS)/3_2_stitched.odb: $(TOP_HASH)/global_place.sha
	$(TOP_OPENROAD) -log $(TOP_LOGS)/3_1_global_place.log $(TOP_FLOW)/global_place.tcl
	$(TOP_PYTHON) scripts/scan_stitch.py $(TOP_FLOW) $(TOP_RESULTS)/3_1_global_place.odb $@ \
	  --chains $(top_placed_chains) | tee $(TOP_LOGS)/3_2_stitch.log

top_place_inputs := $(TOP_RESULTS)/3_2_stitched.odb $(top_common) constraints/dcu_top_func.sdc $(TOP_SDC_COMMON) \
                    $(TOP_FLOW)/place.tcl

$(TOP_HASH)/place.sha: $(call top_made,$(top_place_inputs)) dcu_top-force
	$(call top_stamp,$(top_place_inputs),TOP_SETUP_MARGIN TOP_SLEW_MARGIN TOP_MAX_FANOUT TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS)

$(TOP_RESULTS)/3_place.odb: $(TOP_HASH)/place.sha
	$(TOP_OPENROAD) -log $(TOP_LOGS)/3_3_place.log $(TOP_FLOW)/place.tcl

dcu_top-global-place: $(TOP_RESULTS)/3_2_stitched.odb
dcu_top-place: $(TOP_RESULTS)/3_place.odb

# ==============================================================================
# 4. Clock tree
# ==============================================================================

# The tree is built and balanced, the chains are stitched again in the order
# of its arrivals, and repair after it holds the slow and fast corners in one
# session
top_repair_views := $(TOP_PART_VIEWS)/dcu_part_FF.lib
top_cts_inputs   := $(TOP_RESULTS)/3_place.odb $(top_common) $(top_repair_views) $(TOP_FLOW)/flow.sdc \
                    constraints/dcu_top_func.sdc $(TOP_SDC_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/cts_repair.tcl \
                    $(top_placed_chains) scripts/scan_restitch.py $(top_scan)
top_cts_settings := TOP_CTS_BUFFER TOP_PART_BUFFER TOP_CLOCK_WIRE_LAYER TOP_BRANCH_BAND TOP_DELAY_BUFFER \
                    TOP_DELAY_BUFFER_PS TOP_CTS_GATE_INSERTION TOP_CTS_BALANCE_LEVELS TOP_CLOCK_MAX_WIRE TOP_SCAN_BAND \
                    TOP_CLOCK_LEAF_REACH TOP_MAX_WIRE TOP_MAX_FANOUT TOP_SETUP_MARGIN TOP_SLEW_MARGIN TOP_HOLD_MARGIN TOP_HOLD_BUFFER_PCT TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS

$(TOP_HASH)/cts.sha: $(call top_made,$(top_cts_inputs)) dcu_top-force
	$(call top_stamp,$(top_cts_inputs),$(top_cts_settings))

$(TOP_RESULTS)/4_cts.odb: $(TOP_HASH)/cts.sha
	TOP_CORNER=SS $(TOP_OPENROAD) -log $(TOP_LOGS)/4_1_tree.log $(TOP_FLOW)/cts.tcl
	$(TOP_PYTHON) scripts/scan_restitch.py $(TOP_FLOW) $(TOP_RESULTS)/4_1_tree.odb $(TOP_RESULTS)/4_2_restitched.odb \
	  --arrivals $(TOP_RESULTS)/4_1_arrivals.txt --band $(TOP_SCAN_BAND) --placed-chains $(top_placed_chains) \
	  --chains $(top_chains) | tee $(TOP_LOGS)/4_2_restitch.log
	TOP_CORNERS="SS FF" $(TOP_OPENROAD) -log $(TOP_LOGS)/4_3_repair.log $(TOP_FLOW)/cts_repair.tcl
	@cat $(TOP_REPORTS)/cts_tree.txt

# Hold with the slow corner's setup in view, then the crossings between
# core_clk and axi_clk at the fast corner alone, after the tree and again
# after global route
top_hold_inputs = $(TOP_RESULTS)/$(1).odb $(top_common) $(TOP_PART_VIEWS)/dcu_part_FF.lib $(TOP_FLOW)/flow.sdc \
                  constraints/dcu_top_func.sdc constraints/dcu_top_shift.sdc $(TOP_SDC_COMMON) $(TOP_FLOW)/hold.tcl
top_hold_settings := TOP_CLOCK_WIRE_LAYER TOP_SLEW_MARGIN TOP_MAX_WIRE TOP_MAX_FANOUT TOP_HOLD_MARGIN TOP_HOLD_SLOW_SCALE TOP_HOLD_SETUP_MARGIN TOP_HOLD_BUFFER_PCT TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS \
                     TOP_ROUTE_ADJUST

$(TOP_HASH)/hold_cts.sha: $(call top_made,$(call top_hold_inputs,4_cts)) dcu_top-force
	$(call top_stamp,$(call top_hold_inputs,4_cts),$(top_hold_settings))

# $(1) stage in, $(2) stage out, $(3) extra setting of the last pass
define top_hold_passes
	HOLD_PASS=core HOLD_IN=$(1) HOLD_OUT=$(2)_core TOP_CORNERS="SS FF" $(TOP_OPENROAD) \
	  -log $(TOP_LOGS)/$(2)_core.log $(TOP_FLOW)/hold.tcl
	HOLD_PASS=ports HOLD_IN=$(2)_core HOLD_OUT=$(2)_ports TOP_CORNER=FF $(TOP_OPENROAD) \
	  -log $(TOP_LOGS)/$(2)_ports.log $(TOP_FLOW)/hold.tcl
	HOLD_PASS=shift HOLD_IN=$(2)_ports HOLD_OUT=$(2)_shift TOP_CORNER=FF $(TOP_OPENROAD) \
	  -log $(TOP_LOGS)/$(2)_shift.log $(TOP_FLOW)/hold.tcl
	HOLD_PASS=guard HOLD_IN=$(2)_shift HOLD_OUT=$(2) TOP_CORNER=SS $(3) \
	  HOLD_PASS_REPORTS="$(2)_core $(2)_ports $(2)_shift" $(TOP_OPENROAD) \
	  -log $(TOP_LOGS)/$(2).log $(TOP_FLOW)/hold.tcl
endef

$(TOP_RESULTS)/4_hold.odb: $(TOP_HASH)/hold_cts.sha
	$(call top_hold_passes,4_cts,4_hold,)

dcu_top-cts: $(TOP_RESULTS)/4_hold.odb

# ==============================================================================
# 5. Route
# ==============================================================================

# Global route and its repair are judged before the detailed route starts
top_grt_inputs := $(TOP_RESULTS)/4_hold.odb $(top_common) $(top_repair_views) $(TOP_FLOW)/flow.sdc \
                  constraints/dcu_top_func.sdc $(TOP_SDC_COMMON) $(TOP_FLOW)/global_route.tcl

$(TOP_HASH)/global_route.sha: $(call top_made,$(top_grt_inputs)) dcu_top-force
	$(call top_stamp,$(top_grt_inputs),$(top_cts_settings) TOP_ROUTE_ADJUST TOP_ROUTE_SETUP_MARGIN)

$(TOP_RESULTS)/5_1_global_route.odb: $(TOP_HASH)/global_route.sha
	TOP_CORNERS="SS FF" $(TOP_OPENROAD) -log $(TOP_LOGS)/5_1_global_route.log $(TOP_FLOW)/global_route.tcl
	@grep -E "GRT-0096|^worst slack|^tns" $(TOP_LOGS)/5_1_global_route.log | tail -5

$(TOP_HASH)/hold_route.sha: $(call top_made,$(call top_hold_inputs,5_1_global_route)) dcu_top-force
	$(call top_stamp,$(call top_hold_inputs,5_1_global_route),$(top_hold_settings))

$(TOP_RESULTS)/5_2_hold.odb: $(TOP_HASH)/hold_route.sha
	$(call top_hold_passes,5_1_global_route,5_2_hold,HOLD_REROUTE=1)

$(TOP_HASH)/detail_route.sha: $(TOP_RESULTS)/5_2_hold.odb $(TOP_FLOW)/detail_route.tcl dcu_top-force
	$(call top_stamp,$(TOP_RESULTS)/5_2_hold.odb $(TOP_FLOW)/detail_route.tcl,TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS)

$(TOP_RESULTS)/5_route.odb: $(TOP_HASH)/detail_route.sha
	$(TOP_OPENROAD) -log $(TOP_LOGS)/5_2_detail_route.log $(TOP_FLOW)/detail_route.tcl
	@grep -E "DRT-0199|violations|ANT-" $(TOP_LOGS)/5_2_detail_route.log | tail -3

dcu_top-global-route: $(TOP_RESULTS)/5_2_hold.odb
dcu_top-route: $(TOP_RESULTS)/5_route.odb

# Timing ECO on the routed database, on its own extraction, for the last
# violations that the routed layout shows: clock trims at SS, electrical and
# setup repair over three corners, hold at FF and SS in func and at FF and TT
# in shift, each on the routed parasitics with estimates for the nets that
# the ECO changed, then a route of the changed nets with every other wire
# kept. It is the path to the final layout.
# The extraction is a target of its own, so that a stopped ECO starts again
# after it
top_eco_extract_inputs := $(TOP_RESULTS)/5_route.odb $(top_common) $(TOP_PART_VIEWS)/dcu_part_TT.lib \
                          $(TOP_FLOW)/flow.sdc $(TOP_SDC_COMMON) $(TOP_FLOW)/eco_extract.tcl

$(TOP_HASH)/eco_extract.sha: $(call top_made,$(top_eco_extract_inputs)) dcu_top-force
	$(call top_stamp,$(top_eco_extract_inputs),TOP_ECO_CLOCK_SLEW)

$(TOP_HASH)/eco_extract.done: $(TOP_HASH)/eco_extract.sha
	@rm -f $@
	TOP_CORNER=TT $(TOP_OPENROAD) -log $(TOP_LOGS)/5_3_eco_extract.log $(TOP_FLOW)/eco_extract.tcl
	sha256sum $(TOP_RESULTS)/5_route.spef $(TOP_REPORTS)/eco_clock_pins.txt > $@.new && mv $@.new $@

top_eco_inputs   := $(TOP_RESULTS)/5_route.odb $(TOP_HASH)/eco_extract.done $(top_common) $(TOP_PART_VIEWS)/dcu_part_TT.lib $(top_repair_views) \
                    $(TOP_FLOW)/flow.sdc constraints/dcu_top_func.sdc $(TOP_SDC_COMMON) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_hold.tcl \
                    $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/eco_spef.tcl scripts/spef_merge.py \
                    constraints/dcu_top_shift.sdc $(TOP_PART_VIEWS)/dcu_part_SS.lib $(TOP_PART_VIEWS)/dcu_part_FF.lib
top_eco_settings := TOP_CLOCK_WIRE_LAYER TOP_ECO_SETUP_TARGET TOP_ECO_HOLD_MARGIN TOP_ECO_CLOCK_BUFFER TOP_ECO_CLOCK_SLEW TOP_ECO_MAX_SLEW \
                    TOP_ECO_SKEW_LIMIT TOP_ECO_PORT_BAR TOP_ECO_CLOCK_MARGIN TOP_DELAY_BUFFER TOP_DELAY_BUFFER_PS \
                    TOP_HOLD_SLOW_SCALE TOP_HOLD_SETUP_MARGIN

$(TOP_HASH)/eco.sha: $(call top_made,$(top_eco_inputs)) dcu_top-force
	$(call top_stamp,$(top_eco_inputs),$(top_eco_settings))

# Routed parasitics of an ECO database, with placement estimates for the nets
# whose pins the ECO changed
define top_eco_spef
	TOP_CORNER=TT TOP_ECO_DB=$(1) $(TOP_OPENROAD) -log $(TOP_LOGS)/$(1)_spef.log $(TOP_FLOW)/eco_spef.tcl
	python3 scripts/spef_merge.py --routed $(TOP_RESULTS)/5_route.spef --estimate $(TOP_RESULTS)/$(1)_estimate.spef \
	  --out $(TOP_RESULTS)/$(1).spef --report $(TOP_REPORTS)/$(1)_spef.txt
endef

# One hold pass: corner, mode
define top_eco_hold
	$(call top_eco_spef,5_3_eco_edit)
	TOP_CORNER=$(1) TOP_ECO_MODE=$(2) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_3_eco_hold_$(2)_$(1).log $(TOP_FLOW)/eco_hold.tcl
endef

# The edits and the route are separate targets, so that a route that is
# stopped starts again from the edited database. The edits end in a marker
# that holds the hash of what they hand to the route, written last, because
# a recipe that fails after writing its own target leaves make taking that
# target as made.
top_eco_edit := $(TOP_RESULTS)/5_3_eco_edit.odb $(TOP_REPORTS)/eco_clock_cells.txt $(TOP_REPORTS)/eco_clock_nets.txt \
                $(TOP_REPORTS)/eco_cells.txt $(TOP_REPORTS)/eco_nets.txt

$(TOP_HASH)/eco_edit.done: $(TOP_HASH)/eco.sha
	@rm -f $@
	TOP_CORNER=SS $(TOP_OPENROAD) -log $(TOP_LOGS)/5_3_eco_clock.log $(TOP_FLOW)/eco_clock.tcl
	@cat $(TOP_REPORTS)/eco_clock.txt | grep -v "^late: clkdelay\|^early: leaf"
	$(call top_eco_spef,5_3_eco_clock)
	TOP_CORNERS="SS TT FF" $(TOP_OPENROAD) -log $(TOP_LOGS)/5_3_eco.log $(TOP_FLOW)/eco.tcl
	$(call top_eco_hold,FF,func)
	$(call top_eco_hold,FF,shift)
	$(call top_eco_hold,SS,func)
	$(call top_eco_hold,TT,shift)
	@cat $(TOP_REPORTS)/eco.txt
	sha256sum $(top_eco_edit) > $@.new && mv $@.new $@

dcu_top-eco-edit: $(TOP_HASH)/eco_edit.done

top_eco_route_inputs   := $(TOP_HASH)/eco_edit.done $(TOP_FLOW)/load.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/flow.sdc
top_eco_route_settings := TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS TOP_ROUTE_ADJUST

$(TOP_HASH)/eco_route.sha: $(top_eco_route_inputs) dcu_top-force
	$(call top_stamp,$(top_eco_route_inputs),$(top_eco_route_settings))

$(TOP_RESULTS)/5_3_eco.odb: $(TOP_HASH)/eco_route.sha
	@rm -f $@
	$(TOP_OPENROAD) -log $(TOP_LOGS)/5_3_eco_route.log $(TOP_FLOW)/eco_route.tcl
	@grep -E "DRT-0199|violations|ANT-" $(TOP_LOGS)/5_3_eco_route.log | tail -3

dcu_top-eco: $(TOP_RESULTS)/5_3_eco.odb

# ==============================================================================
# 5.4 Threshold swaps on the routed layout
# ==============================================================================

# The last hold misses at FF and setup misses at SS, fixed by swapping cells
# on their data paths to another threshold flavour of the same footprint, so
# that no wire changes (eco_vt.tcl). Each session times one corner in one mode
# with the sign-off constraints on the routed parasitics. The slow corner's
# setup slack in every mode guards the hold passes, which come one mode after
# another, each on the swaps before it; then the fast corner's hold slack in
# every mode guards the setup passes. The setup passes run a second time, on
# a new reading of the layout and of the guards: on the routed layout of run
# dcu_top_27 the first setup pass at SS in func read -808 ps at its end where
# a new session on the same swaps read -4.3 ps, so a pass's timing after its
# own swaps is not trusted for the next end. The reports time every corner
# that sign-off times, in every mode, each in a new session.
# The extraction of the ECO's layout is a target of its own, as the ECO's is
top_vt_extract_inputs := $(TOP_RESULTS)/5_3_eco.odb $(top_common) $(TOP_PART_VIEWS)/dcu_part_TT.lib $(TOP_FLOW)/eco_vt.tcl

$(TOP_HASH)/vt_extract.sha: $(call top_made,$(top_vt_extract_inputs)) dcu_top-force
	$(call top_stamp,$(top_vt_extract_inputs),)

$(TOP_HASH)/vt_extract.done: $(TOP_HASH)/vt_extract.sha
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	@rm -f $@
	TOP_VT_ACTION=extract TOP_CORNER=TT TOP_VT_IN=5_3_eco $(TOP_OPENROAD) -log $(TOP_LOGS)/5_4_vt_extract.log $(TOP_FLOW)/eco_vt.tcl
	sha256sum $(TOP_RESULTS)/5_3_eco.spef > $@.new && mv $@.new $@

top_vt_inputs   := $(TOP_RESULTS)/5_3_eco.odb $(TOP_HASH)/vt_extract.done $(top_common) $(TOP_PART_VIEWS)/dcu_part_TT.lib $(top_repair_views) \
                   $(foreach mode,$(TOP_MODES),constraints/dcu_top_$(mode).sdc) $(TOP_SDC_COMMON) $(TOP_FLOW)/eco_vt.tcl
top_vt_settings := TOP_VT_HOLD_MARGIN TOP_VT_SETUP_TARGET TOP_VT_GUARD_MARGIN TOP_VT_GUARD_RANGE \
                   TOP_HOLD_SLOW_SCALE TOP_HOLD_SETUP_MARGIN TOP_ECO_SETUP_TARGET

$(TOP_HASH)/vt.sha: $(call top_made,$(top_vt_inputs)) dcu_top-force
	$(call top_stamp,$(top_vt_inputs),$(top_vt_settings))

top_vt      = TOP_VT_IN=5_3_eco $(TOP_OPENROAD)
top_vt_list = $(TOP_REPORTS)/eco_vt_$(1)_$(2)_$(3).txt
top_vt_hold_modes   := func capture shift
top_vt_hold_lists   := $(foreach mode,$(top_vt_hold_modes),$(call top_vt_list,hold,FF,$(mode)))
top_vt_setup_modes  := func capture shift
top_vt_setup_lists  := $(foreach mode,$(top_vt_setup_modes),$(call top_vt_list,setup,SS,$(mode)))
top_vt_again_lists  := $(foreach mode,$(top_vt_setup_modes),$(call top_vt_list,again,SS,$(mode)))
top_vt_setup_guards := $(foreach mode,$(TOP_MODES),$(call top_vt_list,guard,SS,$(mode)))
top_vt_hold_guards  := $(foreach mode,$(TOP_MODES),$(call top_vt_list,guard,FF,$(mode)))
top_vt_reports      := SS:func SS:shift SS:capture FF:func FF:shift FF:capture TT:func TT:shift TT:capture

# One swap pass: action, corner, mode, lists to apply first, and the list's
# name where it is not the action's
define top_vt_pass
	TOP_VT_ACTION=$(1) TOP_CORNER=$(2) TOP_VT_MODE=$(3) TOP_VT_APPLY="$(4)" \
	  TOP_VT_LIST=$(call top_vt_list,$(if $(5),$(5),$(1)),$(2),$(3)) \
	  TOP_VT_MARGIN=$(if $(filter hold,$(1)),$(TOP_VT_HOLD_MARGIN),$(TOP_VT_SETUP_TARGET)) \
	  TOP_VT_SETUP_GUARD="$(top_vt_setup_guards)" TOP_VT_HOLD_GUARD="$(top_vt_hold_guards)" \
	  $(top_vt) -log $(TOP_LOGS)/5_4_vt_$(if $(5),$(5),$(1))_$(2)_$(3).log $(TOP_FLOW)/eco_vt.tcl
endef

# The guards of one corner in every mode side by side: corner, lists to apply first
define top_vt_guards
	pids=; for mode in $(TOP_MODES); do \
	  TOP_VT_ACTION=guard TOP_CORNER=$(1) TOP_VT_MODE=$$mode TOP_VT_APPLY="$(2)" \
	    TOP_VT_GUARD=$(TOP_REPORTS)/eco_vt_guard_$(1)_$$mode.txt \
	    $(top_vt) -log $(TOP_LOGS)/5_4_vt_guard_$(1)_$$mode.log $(TOP_FLOW)/eco_vt.tcl & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

$(TOP_RESULTS)/5_4_vt.odb: $(TOP_HASH)/vt.sha
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	rm -f $(TOP_REPORTS)/eco_vt.txt $(TOP_REPORTS)/eco_vt_*.txt
	$(call top_vt_guards,SS,)
	$(call top_vt_pass,hold,FF,func,)
	$(call top_vt_pass,hold,FF,capture,$(wordlist 1,1,$(top_vt_hold_lists)))
	$(call top_vt_pass,hold,FF,shift,$(wordlist 1,2,$(top_vt_hold_lists)))
	$(call top_vt_guards,FF,$(top_vt_hold_lists))
	$(call top_vt_pass,setup,SS,func,$(top_vt_hold_lists))
	$(call top_vt_pass,setup,SS,capture,$(top_vt_hold_lists) $(wordlist 1,1,$(top_vt_setup_lists)))
	$(call top_vt_pass,setup,SS,shift,$(top_vt_hold_lists) $(wordlist 1,2,$(top_vt_setup_lists)))
	$(call top_vt_guards,FF,$(top_vt_hold_lists) $(top_vt_setup_lists))
	$(call top_vt_pass,setup,SS,func,$(top_vt_hold_lists) $(top_vt_setup_lists),again)
	$(call top_vt_pass,setup,SS,capture,$(top_vt_hold_lists) $(top_vt_setup_lists) $(wordlist 1,1,$(top_vt_again_lists)),again)
	$(call top_vt_pass,setup,SS,shift,$(top_vt_hold_lists) $(top_vt_setup_lists) $(wordlist 1,2,$(top_vt_again_lists)),again)
	TOP_VT_ACTION=write TOP_VT_OUT=5_4_vt TOP_VT_APPLY="$(top_vt_hold_lists) $(top_vt_setup_lists) $(top_vt_again_lists)" \
	  $(top_vt) -log $(TOP_LOGS)/5_4_vt_write.log $(TOP_FLOW)/eco_vt.tcl
	printf '%s\n' $(top_vt_reports) | tr : ' ' | xargs -P 3 -n 2 sh -c \
	  'TOP_VT_ACTION=report TOP_VT_IN=5_4_vt TOP_VT_PARASITICS=5_3_eco TOP_CORNER=$$0 TOP_VT_MODE=$$1 $(TOP_OPENROAD) \
	   -log $(TOP_LOGS)/5_4_vt_report_$$0_$$1.log $(TOP_FLOW)/eco_vt.tcl'
	@cat $(TOP_REPORTS)/eco_vt.txt

dcu_top-vt: $(TOP_RESULTS)/5_4_vt.odb

# ==============================================================================
# 5.5 Clock flavour trims on the routed layout
# ==============================================================================

# The flat core_clk spread and the setup misses at SS that no data cell's
# flavour reaches, mended by flavour swaps of clock buffers and clock gates
# (eco_path.tcl), so that no wire changes. The swaps are chosen at SS in
# func, whose constraints on the top's paths into the partitions equal
# capture's; sessions at FF in every mode then stop the stage if hold falls
# under the floor, and the reports time every corner that sign-off times, in
# every mode, each in a new session.
top_path_inputs   := $(TOP_RESULTS)/5_4_vt.odb $(top_common) $(TOP_PART_VIEWS)/dcu_part_TT.lib $(top_repair_views) \
                     $(foreach mode,$(TOP_MODES),constraints/dcu_top_$(mode).sdc) $(TOP_SDC_COMMON) $(TOP_FLOW)/eco_path.tcl
top_path_settings := TOP_PATH_SETUP_TARGET TOP_PATH_SKEW_TARGET TOP_PATH_HOLD_FLOOR TOP_PATH_HOLD_SINKS

$(TOP_HASH)/path.sha: $(call top_made,$(top_path_inputs)) dcu_top-force
	$(call top_stamp,$(top_path_inputs),$(top_path_settings))

top_path = TOP_PATH_OUT=5_5_path TOP_PATH_PARASITICS=5_3_eco TOP_PATH_HOLD_LIST=$(TOP_REPORTS)/eco_path_hold.txt \
           $(TOP_OPENROAD)

$(TOP_RESULTS)/5_5_path.odb: $(TOP_HASH)/path.sha
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	rm -f $(TOP_REPORTS)/eco_path.txt $(TOP_REPORTS)/eco_path_hold*.txt $@
	printf '%s\n' $(TOP_MODES) | xargs -P 3 -n 1 sh -c \
	  'TOP_PATH_ACTION=guard TOP_CORNER=FF TOP_PATH_MODE=$$0 TOP_PATH_IN=5_4_vt \
	   TOP_PATH_GUARD=$(TOP_REPORTS)/eco_path_hold_guard_$$0.txt $(top_path) \
	   -log $(TOP_LOGS)/5_5_path_guard_FF_$$0.log $(TOP_FLOW)/eco_path.tcl'
	TOP_PATH_ACTION=hold TOP_CORNER=FF TOP_PATH_MODE=func TOP_PATH_IN=5_4_vt \
	  TOP_PATH_HOLD_GUARDS="$(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/eco_path_hold_guard_$(mode).txt)" \
	  $(top_path) -log $(TOP_LOGS)/5_5_path_hold.log $(TOP_FLOW)/eco_path.tcl
	TOP_PATH_ACTION=edit TOP_CORNER=SS TOP_PATH_MODE=func TOP_PATH_IN=5_4_vt \
	  $(top_path) -log $(TOP_LOGS)/5_5_path_edit.log $(TOP_FLOW)/eco_path.tcl
	printf '%s\n' $(TOP_MODES) | xargs -P 3 -n 1 sh -c \
	  'TOP_PATH_ACTION=check TOP_CORNER=FF TOP_PATH_MODE=$$0 $(top_path) \
	   -log $(TOP_LOGS)/5_5_path_check_FF_$$0.log $(TOP_FLOW)/eco_path.tcl' \
	  || { cat $(TOP_REPORTS)/eco_path.txt; mv $@ $@.failed; exit 1; }
	printf '%s\n' $(top_vt_reports) | tr : ' ' | xargs -P 3 -n 2 sh -c \
	  'TOP_PATH_ACTION=report TOP_CORNER=$$0 TOP_PATH_MODE=$$1 $(top_path) \
	   -log $(TOP_LOGS)/5_5_path_report_$$0_$$1.log $(TOP_FLOW)/eco_path.tcl'
	@cat $(TOP_REPORTS)/eco_path.txt

dcu_top-path: $(TOP_RESULTS)/5_5_path.odb

# ==============================================================================
# 6. Fill, final views and GDS
# ==============================================================================

# TOP_FINISH_IN=5_route finishes the route's layout instead of the ECO's,
# 5_3_eco the ECO's without its threshold swaps, and 5_4_vt the swaps without
# the clock flavour trims
export TOP_FINISH_IN ?= 5_5_path

$(TOP_HASH)/finish.sha: $(TOP_RESULTS)/$(TOP_FINISH_IN).odb $(TOP_FLOW)/finish.tcl dcu_top-force
	$(call top_stamp,$(TOP_RESULTS)/$(TOP_FINISH_IN).odb $(TOP_FLOW)/finish.tcl,TOP_FINISH_IN)

$(TOP_RESULTS)/final.odb: $(TOP_HASH)/finish.sha
	$(TOP_OPENROAD) -log $(TOP_LOGS)/6_finish.log $(TOP_FLOW)/finish.tcl

$(TOP_HASH)/stream.sha: $(call top_made,$(TOP_RESULTS)/final.odb $(TOP_PART_LEF) $(TOP_PART_VIEWS)/dcu_part.gds \
    scripts/top_stream.py) dcu_top-force
	$(call top_stamp,$(TOP_RESULTS)/final.def $(TOP_PART_LEF) $(TOP_PART_VIEWS)/dcu_part.gds scripts/top_stream.py,)

# Each partition cell is filled from the partition's own GDS
$(TOP_RESULTS)/final.gds: $(TOP_HASH)/stream.sha
	klayout -zz -r scripts/top_stream.py -rd def_file=$(TOP_RESULTS)/final.def -rd part_lef=$(TOP_PART_LEF) \
	  -rd part_gds=$(TOP_PART_VIEWS)/dcu_part.gds -rd gds_file=$@ > $(TOP_LOGS)/6_stream.log
	@tail -1 $(TOP_LOGS)/6_stream.log

dcu_top-final: $(TOP_RESULTS)/final.gds

# ==============================================================================
# Placed timing and congestion
# ==============================================================================

top_timing_inputs = $(TOP_RESULTS)/3_place.odb $(top_common) constraints/dcu_top_$*.sdc $(TOP_SDC_COMMON) \
                    $(TOP_FLOW)/timing.tcl

$(TOP_HASH)/timing_%.sha: $(call top_made,$(TOP_RESULTS)/3_place.odb $(top_common) $(TOP_SDC_COMMON)) \
    constraints/dcu_top_%.sdc $(TOP_FLOW)/timing.tcl dcu_top-force
	$(call top_stamp,$(top_timing_inputs),)

$(TOP_REPORTS)/timing_%.rpt: $(TOP_HASH)/timing_%.sha
	TOP_MODE=$* $(TOP_OPENROAD) -log $(TOP_LOGS)/4_timing_$*.log $(TOP_FLOW)/timing.tcl
	@head -3 $@

dcu_top-timing: $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/timing_$(mode).rpt)

# After the tree each mode is reported at the slow and the fast corner, by
# placement estimates on the tree and by extraction on the routed design.
# $(1) stage, $(2) mode, $(3) corner
define top_stage_timing
$(TOP_REPORTS)/timing_$(1)_$(2)_$(3).rpt: $(TOP_RESULTS)/$(1).odb constraints/dcu_top_$(2).sdc $(TOP_SDC_COMMON) \
    $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/load.tcl
	TOP_STAGE=$(1) TOP_MODE=$(2) TOP_CORNER=$(3) $(TOP_OPENROAD) -log $(TOP_LOGS)/timing_$(1)_$(2)_$(3).log \
	  $(TOP_FLOW)/timing.tcl
	@head -3 $$@
endef
$(foreach stage,4_cts final,$(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,\
  $(eval $(call top_stage_timing,$(stage),$(mode),$(corner))))))

dcu_top-cts-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(TOP_REPORTS)/timing_4_cts_$(mode)_$(corner).rpt))
dcu_top-final-timing: $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(TOP_REPORTS)/timing_final_$(mode)_$(corner).rpt))

top_congestion_inputs := $(TOP_RESULTS)/3_place.odb $(top_common) $(TOP_FLOW)/congestion.tcl

$(TOP_HASH)/congestion.sha: $(call top_made,$(top_congestion_inputs)) dcu_top-force
	$(call top_stamp,$(top_congestion_inputs),TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS TOP_ROUTE_ADJUST)

$(TOP_REPORTS)/congestion.rpt: $(TOP_HASH)/congestion.sha
	$(TOP_OPENROAD) -log $(TOP_LOGS)/5_congestion.log $(TOP_FLOW)/congestion.tcl

dcu_top-congestion: $(TOP_REPORTS)/congestion.rpt

$(TOP_HASH)/picture.sha: $(TOP_RESULTS)/3_place.odb scripts/top_picture.py dcu_top-force
	$(call top_stamp,$(TOP_RESULTS)/3_place.odb scripts/top_picture.py,)

$(TOP_REPORTS)/place.png: $(TOP_HASH)/picture.sha
	$(TOP_PYTHON) scripts/top_picture.py $(TOP_RESULTS)/3_place.odb $@

dcu_top-picture: $(TOP_REPORTS)/place.png

# ==============================================================================
# Floorplan check
# ==============================================================================

top_check = $(TOP_PYTHON) scripts/top_check_floorplan.py --limits signoff/dcu_top.limits.toml

# Judged on the floorplan with its bumps, and again on the placed database
top_check_inputs = $(TOP_RESULTS)/$*.odb $(TOP_REPORTS)/bumps.toml scripts/top_check_floorplan.py \
                   signoff/dcu_top.limits.toml flow/dcu_top/config.mk

$(TOP_HASH)/check_%.sha: $(TOP_RESULTS)/%.odb $(TOP_REPORTS)/bumps.toml scripts/top_check_floorplan.py \
    signoff/dcu_top.limits.toml flow/dcu_top/config.mk dcu_top-force
	$(call top_stamp,$(top_check_inputs),)

$(TOP_REPORTS)/check_%.txt: $(TOP_HASH)/check_%.sha
	$(top_check) --db $(TOP_RESULTS)/$*.odb --bumps $(TOP_REPORTS)/bumps.toml --report $@

dcu_top-check: $(TOP_REPORTS)/check_2_floorplan.txt

# Each bad case must fail on its own item alone, and the real floorplan must pass
top_test  := $(TOP_RESULTS)/check_test
top_cases := tests/cases/dcu_top_floorplan

# $(1) case, $(2) database, $(3) failing item, $(4) settings changed for the case
top_bad_case = ! $(4) $(top_check) --db $(2) --bumps $(TOP_REPORTS)/bumps.toml --report $(top_test)/unused.txt \
                 > $(top_test)/$(1).txt && \
               grep -q "^FAIL  $(3)" $(top_test)/$(1).txt && [ $$(grep -c "^FAIL" $(top_test)/$(1).txt) -eq 1 ]

dcu_top-check-test: $(TOP_RESULTS)/2_floorplan.odb $(TOP_REPORTS)/bumps.toml
	@mkdir -p $(top_test)
	$(top_check) --db $(TOP_RESULTS)/2_floorplan.odb --bumps $(TOP_REPORTS)/bumps.toml \
	  --report $(top_test)/good.txt > /dev/null
	$(TOP_PYTHON) $(top_cases)/cell_in_keepout.py $(TOP_RESULTS)/2_floorplan.odb $(top_test)/cell_in_keepout.odb
	$(call top_bad_case,cell_in_keepout,$(top_test)/cell_in_keepout.odb,keep-out cells )
	$(TOP_PYTHON) $(top_cases)/host_pin_west.py $(TOP_RESULTS)/2_floorplan.odb $(top_test)/host_pin_west.odb
	$(call top_bad_case,host_pin_west,$(top_test)/host_pin_west.odb,pin sides .*host1_req_valid on west)
	$(call top_bad_case,route_m8,$(TOP_RESULTS)/2_floorplan.odb,signal layers .*M2-M8,TOP_ROUTE_LAYERS=M2-M8)
	@echo "dcu_top-check-test: the three bad cases failed on their own items, the floorplan passed"

# ==============================================================================
# Scan chains
# ==============================================================================

top_check_chains = $(TOP_PYTHON) scripts/check_chains.py --settings $(TOP_FLOW)
top_stage_chains = $(if $(filter 3_%,$(1)),$(top_placed_chains),$(top_chains))
top_chain_check_inputs = $(TOP_RESULTS)/$*.odb $(call top_stage_chains,$*) scripts/check_chains.py $(top_scan)

$(TOP_HASH)/chains_%.sha: $(TOP_RESULTS)/%.odb scripts/check_chains.py $(top_scan) dcu_top-force
	$(call top_stamp,$(top_chain_check_inputs),)

$(TOP_REPORTS)/chains_%.txt: $(TOP_HASH)/chains_%.sha
	$(top_check_chains) --db $(TOP_RESULTS)/$*.odb --chains $(call top_stage_chains,$*) --report $@

dcu_top-scan-check: $(TOP_REPORTS)/chains_3_place.txt $(TOP_REPORTS)/chains_final.txt

# Each bad chain must fail on its own item, and the stitched chains must pass
top_scan_test  := $(TOP_RESULTS)/scan_test
top_scan_cases := tests/cases/dcu_top_scan

# $(1) case, $(2) failing item, $(3) case script, $(4) its arguments
define top_scan_case
	$(TOP_PYTHON) $(top_scan_cases)/$(3) $(TOP_FLOW) $(TOP_RESULTS)/3_2_stitched.odb $(top_scan_test)/$(1).odb $(4)
	! $(top_check_chains) --db $(top_scan_test)/$(1).odb --report $(top_scan_test)/unused.txt > $(top_scan_test)/$(1).txt
	grep -q "^FAIL  $(2)" $(top_scan_test)/$(1).txt
endef

dcu_top-scan-check-test: $(TOP_RESULTS)/3_2_stitched.odb
	@mkdir -p $(top_scan_test)
	$(top_check_chains) --db $< --chains $(top_placed_chains) --report $(top_scan_test)/good.txt > /dev/null
	$(call top_scan_case,cross_group,scan chain clocks .*chain 0 on group,cross_group.py)
	$(call top_scan_case,long_chain,scan chain length .*limit 320,long_chain.py,60)
	$(call top_scan_case,sync_end,scan chain ends .*chain 2 ends on u_scoreboard.u_sync.stage1_reg,sync_end.py)
	@echo "dcu_top-scan-check-test: the three bad chain cases failed, the stitched chains passed"

# ==============================================================================
# Scan shift simulation
# ==============================================================================

# Partitions enter as black boxes, and the five root gates are held open, so
# the top's own chains shift on every core_clk pulse
top_shift        := $(TOP_RESULTS)/scan_shift
top_shift_models := $(top_shift)/cells.v tests/scan_shift/sequential.v $(top_scan_cases)/models.v
top_shift_run     = python3 scripts/scan_shift.py --chains $(top_chains) --clock core_clk \
                    --hold test_mode=1 core_rst_n=1 axi_rst_n=1 trst_n=1 --models $(top_shift_models)

$(TOP_HASH)/shift_cells.sha: tests/scan_shift/cells.tcl flow/scripts/liberty.tcl $(TOP_FLOW)/design.tcl dcu_top-force
	$(call top_stamp,tests/scan_shift/cells.tcl flow/scripts/liberty.tcl $(TOP_FLOW)/design.tcl,)

$(top_shift)/cells.v: $(TOP_HASH)/shift_cells.sha
	@mkdir -p $(top_shift)
	DESIGN_SETTINGS=$(TOP_FLOW) FLOW_SCRIPTS=flow/scripts CELL_MODELS=$@ \
	  yosys -q -c tests/scan_shift/cells.tcl -l $(TOP_LOGS)/scan_cells.log

$(TOP_HASH)/shift_netlist_%.sha: $(TOP_RESULTS)/%.odb $(TOP_FLOW)/shift_netlist.tcl $(TOP_FLOW)/scan.tcl dcu_top-force
	$(call top_stamp,$(TOP_RESULTS)/$*.odb $(TOP_FLOW)/shift_netlist.tcl $(TOP_FLOW)/scan.tcl,)

$(top_shift)/%.v: $(TOP_HASH)/shift_netlist_%.sha
	@mkdir -p $(top_shift)
	STAGE_DB=$(TOP_RESULTS)/$*.odb NETLIST=$@ openroad -exit -no_splash -log $(TOP_LOGS)/scan_netlist_$*.log \
	  $(TOP_FLOW)/shift_netlist.tcl > /dev/null

top_shift_inputs = $(top_shift)/$*.v $(top_shift_models) $(top_chains) scripts/scan_shift.py

$(TOP_HASH)/shift_%.sha: $(top_shift)/%.v $(top_shift_models) scripts/scan_shift.py dcu_top-force
	$(call top_stamp,$(top_shift_inputs),)

$(TOP_REPORTS)/scan_shift_%.txt: $(TOP_HASH)/shift_%.sha
	$(top_shift_run) --netlist $(top_shift)/$*.v --out $(top_shift)/$* > $@ || { cat $@; rm $@; exit 1; }
	@tail -1 $@

dcu_top-scan-shift: $(TOP_REPORTS)/scan_shift_final.txt

# A chain with two links crossed must fail the simulation
dcu_top-scan-shift-test: $(TOP_RESULTS)/3_2_stitched.odb $(top_shift)/cells.v
	@mkdir -p $(top_scan_test)
	$(TOP_PYTHON) $(top_scan_cases)/broken_link.py $(TOP_FLOW) $< $(top_scan_test)/broken_link.odb
	STAGE_DB=$(top_scan_test)/broken_link.odb NETLIST=$(top_scan_test)/broken_link.v \
	  openroad -exit -no_splash $(TOP_FLOW)/shift_netlist.tcl > /dev/null
	! $(top_shift_run) --netlist $(top_scan_test)/broken_link.v --out $(top_shift)/broken_link \
	  > $(top_scan_test)/broken_link_shift.txt
	grep -q "^chain 5: .* [1-9][0-9]* wrong" $(top_scan_test)/broken_link_shift.txt
	grep -q "^SCAN SHIFT FAIL" $(top_scan_test)/broken_link_shift.txt
	@echo "dcu_top-scan-shift-test: the crossed chain failed the simulation"

# ==============================================================================
# Chain definitions for chip integration
# ==============================================================================

# The file is written by the stitch and held to the placed netlist
dcu_top-chains: $(TOP_REPORTS)/chains_final.txt $(TOP_REPORTS)/scan_shift_final.txt
	@ls $(top_chains)

# ==============================================================================
# Bump sources in the sign-off configuration
# ==============================================================================

# The [power] sources are rewritten in place from the floorplan's bump report,
# and the full flow stops while the configuration lags the floorplan
dcu_top-bump-sources: $(TOP_REPORTS)/bumps.toml
	python3 scripts/top_bump_sources.py $< signoff/dcu_top.toml

dcu_top-bump-check: $(TOP_REPORTS)/bumps.toml
	python3 scripts/top_bump_sources.py --check $< signoff/dcu_top.toml

# ==============================================================================
# Early sign-off
# ==============================================================================

# Judged on the placed database when there is one, else on the netlist
TOP_EARLY_INPUT = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/synth.v)

dcu_top-early: $(TOP_RESULTS)/synth.v
	signoff run signoff/dcu_top.toml --early $(TOP_EARLY_INPUT) --out $(TOP_RESULTS)/early \
	  -D part_views=$(TOP_PART_VIEWS)

# The floorplan has its taps, so they are judged too. SIGNOFF PARTIAL with no
# failed check is the only passing verdict.
dcu_top-early-floorplan: $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(TOP_LOGS)
	signoff run signoff/dcu_top.toml --early $< --out $(TOP_RESULTS)/early -j $(TOP_THREADS) \
	  -D part_views=$(TOP_PART_VIEWS) | tee $(TOP_LOGS)/early_floorplan.log
	! grep -q "^FAIL" $(TOP_LOGS)/early_floorplan.log
	tail -1 $(TOP_LOGS)/early_floorplan.log | grep -q "^SIGNOFF PARTIAL"

# ==============================================================================
# CI: through floorplan
# ==============================================================================

# CI starts from an empty folder. Its partition views are the abstract when
# the partition flow has built one in this build folder, else the estimate,
# which is what a fresh CI checkout gets.
TOP_CI_OUT  ?= $(BUILD)/flow_top/ci
top_ci_make  = time $(MAKE) --no-print-directory TOP_RESULTS=$(TOP_CI_OUT)

dcu_top-ci:
	rm -rf $(TOP_CI_OUT)
	$(top_ci_make) dcu_top-synth
	$(top_ci_make) dcu_top-floorplan dcu_top-bumps
	$(top_ci_make) dcu_top-early-floorplan
	$(top_ci_make) dcu_top-check
	$(top_ci_make) dcu_top-check-test

dcu_top-clean:
	rm -rf $(TOP_RESULTS)

# ==============================================================================
# Hand-off views
# ==============================================================================

.PHONY: dcu_top-views dcu_top-views-test
.PRECIOUS: $(TOP_HASH)/views_sdc_%.sha $(TOP_HASH)/views_lib_%.sha

TOP_VIEWS       := $(TOP_RESULTS)/views
top_view_work   := $(TOP_RESULTS)/views_work
top_view_python ?= $(or $(PYTHON_EXE),python3)
top_cell_lefs   := $(foreach flavor,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# The final timing of the top extracts its own parasitics for each corner
$(eval $(call top_stage_timing,final,func,TT))

$(TOP_VIEWS)/dcu_top_%.spef: $(TOP_REPORTS)/timing_final_func_%.rpt
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/timing_final_func_$*.spef $@

$(TOP_VIEWS)/dcu_top.gds: $(TOP_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/dcu_top.v: $(TOP_RESULTS)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/final.v $@

# Abstract
top_view_inputs = $(TOP_RESULTS)/final.odb $(top_common) $(TOP_FLOW)/views.tcl flow/scripts/sdc_writer.tcl

$(TOP_HASH)/views_lef.sha: $(call top_made,$(top_view_inputs)) dcu_top-force
	$(call top_stamp,$(top_view_inputs),)

$(TOP_VIEWS)/dcu_top.lef: $(TOP_HASH)/views_lef.sha
	@mkdir -p $(@D)
	TOP_VIEW=lef TOP_VIEW_DIR=$(@D) $(TOP_OPENROAD) -log $(TOP_LOGS)/views_lef.log $(TOP_FLOW)/views.tcl > /dev/null

# Constraints of each mode, written at the slow corner from the project's SDC
top_view_sdc_inputs = $(top_view_inputs) $(TOP_VIEWS)/dcu_top_SS.spef constraints/dcu_top_$*.sdc $(TOP_SDC_COMMON)

$(TOP_HASH)/views_sdc_%.sha: $(call top_made,$(top_view_inputs) $(TOP_SDC_COMMON)) $(TOP_VIEWS)/dcu_top_SS.spef \
    constraints/dcu_top_%.sdc dcu_top-force
	$(call top_stamp,$(top_view_sdc_inputs),)

$(TOP_VIEWS)/dcu_top_%.sdc: $(TOP_HASH)/views_sdc_%.sha
	@mkdir -p $(@D)
	TOP_VIEW=sdc TOP_MODE=$* TOP_CORNER=SS TOP_SPEF=$(TOP_VIEWS)/dcu_top_SS.spef TOP_VIEW_DIR=$(@D) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/views_sdc_$*.log $(TOP_FLOW)/views.tcl > /dev/null

# Timing model of each corner, one session a corner, or the fast view would
# take the slow corner's delays
top_view_lib_inputs = $(top_view_inputs) $(TOP_PART_VIEWS)/dcu_part_$*.lib $(TOP_VIEWS)/dcu_top_$*.spef \
                      $(TOP_VIEWS)/dcu_top_func.sdc

$(TOP_HASH)/views_lib_%.sha: $(call top_made,$(top_view_inputs)) $(TOP_VIEWS)/dcu_top_%.spef \
    $(TOP_VIEWS)/dcu_top_func.sdc dcu_top-force
	$(call top_stamp,$(top_view_lib_inputs),)

$(TOP_VIEWS)/dcu_top_%.lib: $(TOP_HASH)/views_lib_%.sha
	@mkdir -p $(@D) $(top_view_work)
	TOP_VIEW=lib TOP_CORNER=$* TOP_SPEF=$(TOP_VIEWS)/dcu_top_$*.spef TOP_VIEW_SDC=$(TOP_VIEWS)/dcu_top_func.sdc \
	  TOP_VIEW_DIR=$(@D) TOP_VIEW_WORK=$(top_view_work) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/views_lib_$*.log $(TOP_FLOW)/views.tcl > /dev/null

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

# Traced through both final netlists and held to the chain files of both
# stitches. The top's file stays the reference when its chains are reordered.
top_chain_file     = python3 scripts/chain_definitions.py --top-settings $(TOP_FLOW) --part-settings $(PART_SETTINGS) \
                     --lef $(top_cell_lefs) $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PART_LEF)
top_chain_inputs   := $(TOP_VIEWS)/dcu_top.v $(TOP_PART_VIEWS)/dcu_part.v $(top_chains) \
                      $(TOP_PART_VIEWS)/dcu_part_chains.json $(TOP_PART_LEF) scripts/chain_definitions.py \
                      scripts/flow_settings.py $(TOP_FLOW)/scan.tcl $(PART_SETTINGS)/scan.tcl

$(TOP_HASH)/views_chains.sha: $(call top_made,$(top_chain_inputs)) dcu_top-force
	$(call top_stamp,$(top_chain_inputs),)

$(TOP_VIEWS)/dcu_top_chains.json: $(TOP_HASH)/views_chains.sha
	$(top_chain_file) --top-netlist $(TOP_VIEWS)/dcu_top.v --part-netlist $(TOP_PART_VIEWS)/dcu_part.v \
	  --top-chains $(top_chains) --part-chains $(TOP_PART_VIEWS)/dcu_part_chains.json --out $@ \
	  > $(TOP_REPORTS)/views_chains.txt || { cat $(TOP_REPORTS)/views_chains.txt; rm -f $@; exit 1; }
	@tail -2 $(TOP_REPORTS)/views_chains.txt

# ------------------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------------------

# Each view is read once by the tool that integration will use, and the
# report is written only when it passes
top_view_libs := $(foreach corner,SS TT FF,$(TOP_VIEWS)/dcu_top_$(corner).lib)
top_view_sdcs := $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/dcu_top_$(mode).sdc)

# $(1) LEF, $(2) Liberty files, $(3) report
top_check_abstract = VIEW_CELL=dcu_top VIEW_LEF=$(1) VIEW_LIBS="$(2)" \
                     openroad -exit -no_splash -threads 1 scripts/check_view_abstract.tcl > $(3).log 2>&1

# $(1) SDC, $(2) report
top_check_sdc = VIEW_CELL=dcu_top VIEW_SETTINGS=$(TOP_FLOW) VIEW_NETLIST=$(TOP_VIEWS)/dcu_top.v \
                VIEW_LIBS=$(TOP_PART_VIEWS)/dcu_part_SS.lib VIEW_SDC=$(1) \
                sta -no_init -no_splash -exit -threads 1 scripts/check_view_sdc.tcl > $(2).log 2>&1

# $(1) GDS, $(2) report
top_check_gds = $(top_view_python) scripts/check_view_gds.py --gds $(1) --cell dcu_top \
                --netlist $(TOP_VIEWS)/dcu_top.v > $(2).log 2>&1

$(TOP_REPORTS)/views_abstract.txt: $(TOP_VIEWS)/dcu_top.lef $(top_view_libs) scripts/check_view_abstract.tcl
	$(call top_check_abstract,$<,$(top_view_libs),$@) || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL) " $@.log > $@

$(TOP_REPORTS)/views_sdc_%.txt: $(TOP_VIEWS)/dcu_top_%.sdc $(TOP_VIEWS)/dcu_top.v scripts/check_view_sdc.tcl
	$(call top_check_sdc,$<,$@) || { grep -E "^(PASS|FAIL|Warning [0-9]+: .*sdc|Error)" $@.log; exit 1; }
	grep -E "^(PASS|FAIL) " $@.log > $@

$(TOP_REPORTS)/views_gds.txt: $(TOP_VIEWS)/dcu_top.gds $(TOP_VIEWS)/dcu_top.v scripts/check_view_gds.py
	$(call top_check_gds,$<,$@) || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL) " $@.log > $@

top_handoff := $(addprefix $(TOP_VIEWS)/,dcu_top.gds dcu_top.lef dcu_top.v dcu_top_chains.json) $(top_view_libs) \
               $(top_view_sdcs) $(foreach corner,SS TT FF,$(TOP_VIEWS)/dcu_top_$(corner).spef)
top_view_reports := $(addprefix $(TOP_REPORTS)/,views_abstract.txt views_gds.txt) \
                    $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/views_sdc_$(mode).txt)

dcu_top-views: $(top_handoff) $(top_view_reports)
	@cat $(top_view_reports)
	@ls $(TOP_VIEWS)

# Each bad input must fail its own check on its own item, and the views above
# must pass
top_views_test  := $(TOP_RESULTS)/views_test
top_views_cases := tests/cases/dcu_top_views

# $(1) top chain file, $(2) partition netlist, $(3) output
top_chain_file_run = $(top_chain_file) --top-netlist $(TOP_VIEWS)/dcu_top.v --part-netlist $(2) --top-chains $(1) \
                     --part-chains $(TOP_PART_VIEWS)/dcu_part_chains.json --out $(3)

dcu_top-views-test: $(top_handoff) $(top_view_reports)
	@rm -rf $(top_views_test) && mkdir -p $(top_views_test)
	python3 $(top_views_cases)/swap_flops.py $(top_chains) $(top_views_test)/swapped_chains.json 5 50 150
	! $(call top_chain_file_run,$(top_views_test)/swapped_chains.json,$(TOP_PART_VIEWS)/dcu_part.v,\
	  $(top_views_test)/swapped.json) > $(top_views_test)/swapped.txt 2>&1
	grep -q "^FAIL  dcu_top chain 5: .* first difference at position 50" $(top_views_test)/swapped.txt
	test ! -e $(top_views_test)/swapped.json
	python3 $(top_views_cases)/cross_links.py $(TOP_PART_VIEWS)/dcu_part.v $(top_views_test)/crossed_part.v \
	  $(TOP_PART_VIEWS)/dcu_part_chains.json 3 50 150
	! $(call top_chain_file_run,$(top_chains),$(top_views_test)/crossed_part.v,\
	  $(top_views_test)/crossed.json) > $(top_views_test)/crossed.txt 2>&1
	grep -q "^FAIL  dcu_part chain 3: .* first difference at position 50" $(top_views_test)/crossed.txt
	cat $(TOP_VIEWS)/dcu_top_func.sdc $(top_views_cases)/unmatched.sdc > $(top_views_test)/unmatched.sdc
	! $(call top_check_sdc,$(top_views_test)/unmatched.sdc,$(top_views_test)/unmatched)
	grep -q "^Warning 366: .*host8_req_valid" $(top_views_test)/unmatched.log
	grep -q "^FAIL  read on .*: [1-9][0-9]* warnings" $(top_views_test)/unmatched.log
	! $(call top_check_sdc,constraints/dcu_top_func.sdc,$(top_views_test)/project_sdc)
	grep -q "^FAIL  stands alone: .*source constraints/dcu_top_gates.sdc" $(top_views_test)/project_sdc.log
	python3 $(top_views_cases)/drop_pin.py $(TOP_VIEWS)/dcu_top_FF.lib $(top_views_test)/dcu_top_FF.lib fm_irq
	! $(call top_check_abstract,$(TOP_VIEWS)/dcu_top.lef,$(top_views_test)/dcu_top_FF.lib,$(top_views_test)/dropped_pin)
	grep -q "^FAIL  Liberty .* 1 LEF pins missing (fm_irq)" $(top_views_test)/dropped_pin.log
	! $(call top_check_gds,$(TOP_PART_VIEWS)/dcu_part.gds,$(top_views_test)/part_gds)
	grep -q "^FAIL  top cell: dcu_part, expected dcu_top" $(top_views_test)/part_gds.log
	@echo "dcu_top-views-test: the reordered chain file, the crossed partition netlist, the unmatched and the" \
	  "unresolved SDC, the Liberty without a pin and the partition's GDS all failed, the views passed"
