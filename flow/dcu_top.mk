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

.PHONY: dcu_top dcu_top-estimate dcu_top-synth dcu_top-floorplan dcu_top-bumps dcu_top-place \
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

# The partition abstract is hashed as it stands and is not rebuilt from here,
# because its flow belongs to the partition (make dcu_part-abstract renews it)
top_made = $(filter-out $(TOP_ABSTRACT_DIR)/%,$(1))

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

top_floorplan_inputs := $(TOP_RESULTS)/synth.v $(top_common) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
                        scripts/top_partitions.py scripts/top_pins.py
top_floorplan_settings := TOP_PLATFORM TOP_SITE TOP_TAP_CELL TOP_CHANNEL TOP_SPINE TOP_EDGE_STRIP \
                          TOP_KEEPOUT TOP_KEEPOUT_X TOP_MACRO_HALO TOP_PIN_LAYER_H TOP_PIN_LAYER_V \
                          TOP_M7_WIDTH TOP_M7_PITCH TOP_MESH_WIDTH TOP_MESH_PITCH

$(TOP_HASH)/floorplan.sha: $(call top_made,$(top_floorplan_inputs)) dcu_top-force
	$(call top_stamp,$(top_floorplan_inputs),$(top_floorplan_settings))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_HASH)/floorplan.sha
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_1_outline.log $(TOP_FLOW)/floorplan.tcl
	$(TOP_PYTHON) scripts/top_partitions.py $(TOP_RESULTS)/2_1_outline.odb \
	  $(TOP_RESULTS)/2_2_partitions.odb | tee $(TOP_LOGS)/2_2_partitions.log
	$(TOP_PYTHON) scripts/top_pins.py $(TOP_RESULTS)/2_2_partitions.odb \
	  $(TOP_RESULTS)/2_3_pins.odb | tee $(TOP_LOGS)/2_3_pins.log
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_4_pdn.log $(TOP_FLOW)/pdn.tcl

dcu_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Bump array and the feed points that the sign-off configuration lists
$(TOP_HASH)/bumps.sha: $(TOP_RESULTS)/2_floorplan.odb scripts/top_bumps.py dcu_top-force
	$(call top_stamp,$(TOP_RESULTS)/2_floorplan.odb scripts/top_bumps.py,TOP_BUMP_PITCH TOP_BUMP_PAD)

$(TOP_REPORTS)/bumps.toml: $(TOP_HASH)/bumps.sha
	$(TOP_PYTHON) scripts/top_bumps.py $(TOP_RESULTS)/2_floorplan.odb $@ | tee $(TOP_LOGS)/2_5_bumps.log

dcu_top-bumps: $(TOP_REPORTS)/bumps.toml

# ==============================================================================
# 3. Placement
# ==============================================================================

top_place_inputs := $(TOP_RESULTS)/2_floorplan.odb $(top_common) constraints/dcu_top_func.sdc $(TOP_SDC_COMMON) \
                    $(TOP_FLOW)/place.tcl $(TOP_FLOW)/synth.tcl

$(TOP_HASH)/place.sha: $(call top_made,$(top_place_inputs)) dcu_top-force
	$(call top_stamp,$(top_place_inputs),TOP_PLACE_DENSITY TOP_SETUP_MARGIN TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS)

$(TOP_RESULTS)/3_place.odb: $(TOP_HASH)/place.sha
	$(TOP_OPENROAD) -log $(TOP_LOGS)/3_place.log $(TOP_FLOW)/place.tcl

dcu_top-place: $(TOP_RESULTS)/3_place.odb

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
