# -----------------------------------------------------------------------------
# dcu_top.mk : top-level flow through placement
# -----------------------------------------------------------------------------

include flow/dcu_top/config.mk

export TOP_FLOW    := flow/dcu_top
export TOP_RESULTS := $(BUILD)/dcu_top
export TOP_REPORTS := $(BUILD)/dcu_top/reports
TOP_LOGS           := $(BUILD)/dcu_top/logs
TOP_THREADS        ?= 4

TOP_DESIGN_FILES := $(if $(wildcard $(TOP_DESIGN_JSON)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN_JSON)'))['files']))"),$(wildcard rtl/*.sv))
TOP_RTL_FILES    := $(filter-out tb/% $(patsubst %,rtl/%.sv,$(TOP_PART_MODULES)),$(TOP_DESIGN_FILES))

TOP_OPENROAD = openroad -exit -no_splash -threads $(TOP_THREADS)
TOP_PYTHON   = openroad -python -exit -no_splash

TOP_SDC_COMMON := constraints/dcu_top_gates.sdc constraints/dcu_top_ports.sdc
TOP_MODES    := func shift capture

.PHONY: dcu_top dcu_top-estimate dcu_top-synth dcu_top-floorplan dcu_top-place \
        dcu_top-timing dcu_top-congestion dcu_top-picture dcu_top-early dcu_top-clean

dcu_top: dcu_top-place dcu_top-timing dcu_top-congestion dcu_top-picture

# ------------------------------------------------------------------------------
# Estimated partition views
# ------------------------------------------------------------------------------

TOP_ESTIMATE_VIEWS := $(addprefix $(TOP_ESTIMATE_DIR)/, dcu_part.lef dcu_part_SS.lib dcu_part_TT.lib dcu_part_FF.lib)

dcu_top-estimate: $(TOP_ESTIMATE_VIEWS)

$(TOP_ESTIMATE_VIEWS) &: scripts/top_estimated_part.py
	python3 scripts/top_estimated_part.py --out $(TOP_ESTIMATE_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

dcu_top-synth: $(TOP_RESULTS)/synth.v

# The partition enters as its Liberty black box
$(TOP_RESULTS)/synth.v: $(wildcard $(TOP_DESIGN_JSON)) $(TOP_RTL_FILES) $(TOP_PART_SLOW) \
    flow/scripts/synth.tcl flow/scripts/liberty.tcl flow/scripts/abc_speed.script \
    $(TOP_FLOW)/design.tcl $(TOP_FLOW)/synth.tcl
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	DESIGN_SETTINGS=$(TOP_FLOW) STAGE_OUT=$(TOP_RESULTS) BLACKBOX_LIBERTY="$(TOP_PART_SLOW)" \
	  RTL_FILES="$(TOP_RTL_FILES)" yosys -q -l $(TOP_LOGS)/1_synth.log -c flow/scripts/synth.tcl

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------

dcu_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/synth.v $(TOP_PART_LEF) \
    $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/load.tcl \
    scripts/top_partitions.py scripts/top_pins.py scripts/top_bumps.py
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_1_outline.log $(TOP_FLOW)/floorplan.tcl
	$(TOP_PYTHON) scripts/top_partitions.py $(TOP_RESULTS)/2_1_outline.odb \
	  $(TOP_RESULTS)/2_2_partitions.odb | tee $(TOP_LOGS)/2_2_partitions.log
	$(TOP_PYTHON) scripts/top_pins.py $(TOP_RESULTS)/2_2_partitions.odb \
	  $(TOP_RESULTS)/2_3_pins.odb | tee $(TOP_LOGS)/2_3_pins.log
	$(TOP_OPENROAD) -log $(TOP_LOGS)/2_4_pdn.log $(TOP_FLOW)/pdn.tcl
	$(TOP_PYTHON) scripts/top_bumps.py $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_REPORTS)/bumps.toml | tee $(TOP_LOGS)/2_5_bumps.log

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

dcu_top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb constraints/dcu_top_func.sdc $(TOP_SDC_COMMON) \
    $(TOP_FLOW)/place.tcl $(TOP_FLOW)/synth.tcl
	$(TOP_OPENROAD) -log $(TOP_LOGS)/3_place.log $(TOP_FLOW)/place.tcl

# ------------------------------------------------------------------------------
# Placed timing and congestion
# ------------------------------------------------------------------------------

dcu_top-timing: $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/timing_$(mode).rpt)

$(TOP_REPORTS)/timing_%.rpt: $(TOP_RESULTS)/3_place.odb constraints/dcu_top_%.sdc $(TOP_SDC_COMMON) \
    $(TOP_FLOW)/timing.tcl
	TOP_MODE=$* $(TOP_OPENROAD) -log $(TOP_LOGS)/4_timing_$*.log $(TOP_FLOW)/timing.tcl

dcu_top-congestion: $(TOP_REPORTS)/congestion.rpt

$(TOP_REPORTS)/congestion.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/congestion.tcl
	$(TOP_OPENROAD) -log $(TOP_LOGS)/5_congestion.log $(TOP_FLOW)/congestion.tcl

dcu_top-picture: $(TOP_REPORTS)/place.png

$(TOP_REPORTS)/place.png: $(TOP_RESULTS)/3_place.odb scripts/top_picture.py
	$(TOP_PYTHON) scripts/top_picture.py $< $@

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

# Judged on the placed database when there is one, else on the netlist
TOP_EARLY_INPUT = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/synth.v)

dcu_top-early: $(TOP_RESULTS)/synth.v
	signoff run signoff/dcu_top.toml --early $(TOP_EARLY_INPUT) --out $(BUILD)/flow_top/early \
	  -D part_views=$(TOP_PART_VIEWS)

dcu_top-clean:
	rm -rf $(TOP_RESULTS)
