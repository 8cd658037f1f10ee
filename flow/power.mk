# ------------------------------------------------------------------------------
# power.mk : four-state reset simulation and shift IR drop
# ------------------------------------------------------------------------------

POWER_OUT     ?= $(BUILD)/power
POWER_THREADS ?= 3
POWER_INPUTS  := $(POWER_OUT)/inputs

.PHONY: power-inputs power-inputs-part-synth power-inputs-top-synth power-inputs-part power-inputs-top \
        four-state four-state-part four-state-top four-state-test \
        shift-ir shift-ir-part shift-ir-top shift-ir-own shift-ir-test shift-ir-run-test

# ==============================================================================
# Inputs
# ==============================================================================

# The level folders are rebuilt while these checks run, so every check reads
# a copy, and sources.txt in each copy names its origin and hash
POWER_PART_SYNTH  ?= $(BUILD)/dcu_part/synth.v
POWER_TOP_SYNTH   ?= $(BUILD)/dcu_top/synth.v
POWER_PART_ROUTED ?= $(BUILD)/dcu_part
POWER_TOP_DB      ?= $(BUILD)/dcu_top/final.odb

# $(1) folder, $(2) files
power_copy = @rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/ && \
             (cd $(1) && sha256sum $(notdir $(2))) | paste - <(printf '%s\n' $(2)) > $(1)/sources.txt && \
             cat $(1)/sources.txt

power-inputs-part-synth:
	$(call power_copy,$(POWER_INPUTS)/part_synth,$(POWER_PART_SYNTH))

power-inputs-top-synth:
	$(call power_copy,$(POWER_INPUTS)/top_synth,$(POWER_TOP_SYNTH))

power-inputs-part:
	$(call power_copy,$(POWER_INPUTS)/part_routed,$(addprefix $(POWER_PART_ROUTED)/,synth.v final.odb final.gds \
	    final.v final.spef views/dcu_part.lef views/dcu_part.gds views/dcu_part_SS.lib views/dcu_part_TT.lib \
	    views/dcu_part_FF.lib))

power-inputs-top:
	$(call power_copy,$(POWER_INPUTS)/top,$(POWER_TOP_SYNTH) $(POWER_TOP_DB))

power-inputs: power-inputs-part-synth power-inputs-top-synth power-inputs-part power-inputs-top

# ==============================================================================
# Four-state reset simulation
# ==============================================================================

four_state_out   := $(POWER_OUT)/four_state
four_state_cells := $(four_state_out)/cells.v
four_state_cases := tests/cases/four_state
four_state_part  := $(POWER_INPUTS)/part_synth/$(notdir $(POWER_PART_SYNTH))
four_state_top   := $(POWER_INPUTS)/top_synth/$(notdir $(POWER_TOP_SYNTH))

# A port width that differs between the levels pads or drops bits without an
# error in Icarus, so its warning stops the run.
# $(1) run name, $(2) bench (part or top), $(3) netlists
define four_state_run
	@mkdir -p $(four_state_out)
	iverilog -g2012 -o $(four_state_out)/$(1).vvp -s four_state_$(2)_bench $(four_state_cases)/$(2)_bench.sv \
	    $(four_state_cells) tb/fakeram_256x64.v $(3) > $(four_state_out)/$(1)_compile.log 2>&1 \
	    || { cat $(four_state_out)/$(1)_compile.log; exit 1; }
	@! grep -m 5 "expects .* bit(s), given" $(four_state_out)/$(1)_compile.log
	timeout 1800 vvp -n $(four_state_out)/$(1).vvp > $(four_state_out)/$(1).txt 2>&1 \
	    || { cat $(four_state_out)/$(1).txt; exit 1; }
	@grep -E "^(ERROR|checked|FOUR STATE|[0-9]+ of)" $(four_state_out)/$(1).txt
endef

$(four_state_cells): scripts/four_state_models.py
	@mkdir -p $(@D)
	python3 scripts/four_state_models.py $@

four-state-part: power-inputs-part-synth $(four_state_cells)
	$(call four_state_run,part,part,$(four_state_part))
	@grep -qx "FOUR STATE PASS" $(four_state_out)/part.txt

four-state-top: power-inputs-part-synth power-inputs-top-synth $(four_state_cells)
	$(call four_state_run,top,top,$(four_state_part) $(four_state_top))
	@grep -qx "FOUR STATE PASS" $(four_state_out)/top.txt

four-state:
	@status=0; for target in four-state-part four-state-top; do \
	    $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Each level with the reset of one holding register cut must fail: map_empty
# in the partition keeps its unknown through the map clear, and irq_status[0]
# at the top makes fm_irq unknown once the interrupt is enabled
four-state-test: power-inputs-part-synth power-inputs-top-synth $(four_state_cells)
	python3 $(four_state_cases)/remove_reset.py --reset rst_n --hold test_mode=0 --hold scan_en=0 \
	    $(four_state_part) 'map_empty$$' $(four_state_out)/part_no_reset.v
	$(call four_state_run,part_no_reset,part,$(four_state_out)/part_no_reset.v)
	grep -q "^ERROR.*: map_empty unknown" $(four_state_out)/part_no_reset.txt
	grep -qx "FOUR STATE FAIL" $(four_state_out)/part_no_reset.txt
	python3 $(four_state_cases)/remove_reset.py --reset axi_rst_n --hold test_mode=0 --hold scan_en=0 \
	    $(four_state_top) 'u_axi_slave.irq_status[0]$$' $(four_state_out)/top_no_reset.v
	$(call four_state_run,top_no_reset,top,$(four_state_part) $(four_state_out)/top_no_reset.v)
	grep -q "^ERROR.*: fm_irq unknown" $(four_state_out)/top_no_reset.txt
	grep -qx "FOUR STATE FAIL" $(four_state_out)/top_no_reset.txt
	@echo "four-state-test: both levels failed with one register's reset cut"

# ==============================================================================
# Static IR drop in scan shift
# ==============================================================================

shift_ir_out   := $(POWER_OUT)/shift_ir
shift_ir_cases := tests/cases/shift_ir
shift_ir_part  := $(shift_ir_out)/dcu_part
shift_ir_top   := $(shift_ir_out)/dcu_top
part_routed    := $(POWER_INPUTS)/part_routed
top_inputs     := $(POWER_INPUTS)/top

# A run empties its --out folder, so each has its own. Its exit status is left
# to the report, which fails on a missing or failed check.
# $(1) configuration, $(2) output folder, $(3) settings
shift_ir_signoff = signoff run $(1) --only power,ir,levels -j $(POWER_THREADS) -v --out $(2) $(3) > $(2).log 2>&1; \
                   tail -n 12 $(2).log

# The partition's run is whole, since the top counts a partition's power only
# from a run of it that says PASS
shift-ir-part: power-inputs-part
	@mkdir -p $(shift_ir_out)
	-signoff run signoff/dcu_part_shift.toml -j $(POWER_THREADS) -v --out $(shift_ir_part) -D part_out=$(part_routed) \
	  > $(shift_ir_part).log 2>&1; tail -n 12 $(shift_ir_part).log
	python3 scripts/shift_ir_report.py --run dcu_part $(shift_ir_part) --out $(shift_ir_part).txt

# The partitions count with the power of the partition's own shift run, so
# that run must come first
shift-ir-top: power-inputs-top
	@mkdir -p $(shift_ir_out)
	python3 scripts/compare_sources.py signoff/dcu_top.toml signoff/dcu_top_shift.toml
	-$(call shift_ir_signoff,signoff/dcu_top_shift.toml,$(shift_ir_top),-D top_db=$(top_inputs)/$(notdir $(POWER_TOP_DB)) \
	    -D top_synth=$(top_inputs)/$(notdir $(POWER_TOP_SYNTH)) -D part_views=$(part_routed) \
	    -D part_report=$(shift_ir_part)/report.json)
	python3 scripts/shift_ir_report.py --run dcu_top $(shift_ir_top) --out $(shift_ir_top).txt

# ==============================================================================
# Own analysis of both levels
# ==============================================================================

# The testbench's shift run trips RTL assertions once a netlist shifts random
# data beside them, and it ends before the chains are full, so sign-off
# can't measure this workload yet. Here the top's own netlist, placed or
# routed, with the routed partition in every slot, shifts random data in
# Icarus until every chain is full. Net toggle rates give OpenSTA's power of
# the top and of partition u_part0. OpenROAD solves the partition grid from
# its M6 pins and the top grid from the sign-off feed points, with every
# partition drawing the power of u_part0.
SHIFT_PART_NETLIST ?= $(part_routed)/final.v
SHIFT_PART_DB      ?= $(part_routed)/final.odb
SHIFT_PART_SPEF    ?= $(part_routed)/final.spef
SHIFT_PART_VIEWS   ?= $(part_routed)

shift_own    := $(shift_ir_out)/own
shift_supply := 0.7
shift_feed   := 1.6
shift_sram   := 0.2
shift_part_mw = $$(sed -n 's/^shift_ir_part: power_mw \([0-9.]*\) .*/\1/p' $(shift_own)/part_analysis.log)

# $(1) output folder, $(2) feed point folder
define shift_top_analysis
	TOP_DB=$(top_inputs)/$(notdir $(POWER_TOP_DB)) PART_VIEWS=$(SHIFT_PART_VIEWS) \
	    ACTIVITY=$(shift_own)/activity.tcl PART_POWER_MW=$(shift_part_mw) SUPPLY=$(shift_supply) \
	    VSRC_DIR=$(2) OUT_DIR=$(1) timeout 3600 openroad -exit -no_init -no_splash -threads $(POWER_THREADS) \
	    scripts/shift_ir_top.tcl > $(1)/top_analysis.log 2>&1 || { tail -20 $(1)/top_analysis.log; exit 1; }
endef

shift-ir-own: power-inputs-part power-inputs-top $(four_state_cells)
	@rm -rf $(shift_own) && mkdir -p $(shift_own)
	python3 scripts/compare_sources.py signoff/dcu_top.toml signoff/dcu_top_shift.toml
	python3 scripts/write_vsrc.py --supply $(shift_supply) --size $(shift_feed) signoff/dcu_top_shift.toml $(shift_own)
	TOP_DB=$(top_inputs)/$(notdir $(POWER_TOP_DB)) NETLIST=$(shift_own)/top.v \
	    timeout 600 openroad -exit -no_init -no_splash scripts/top_netlist.tcl > $(shift_own)/netlist.log 2>&1 \
	    || { tail $(shift_own)/netlist.log; exit 1; }
	iverilog -g2012 -o $(shift_own)/shift.vvp -s shift_ir_top_bench $(shift_ir_cases)/top_shift_bench.sv \
	    $(four_state_cells) tb/fakeram_256x64.v $(SHIFT_PART_NETLIST) $(shift_own)/top.v \
	    > $(shift_own)/compile.log 2>&1 || { cat $(shift_own)/compile.log; exit 1; }
	@! grep -m 5 "expects .* bit(s), given" $(shift_own)/compile.log
	timeout 1800 vvp -n $(shift_own)/shift.vvp +vcd=$(shift_own)/shift.vcd > $(shift_own)/sim.txt 2>&1
	python3 scripts/vcd_activity.py --log $(shift_own)/sim.txt $(shift_own)/shift.vcd $(shift_own)/activity.tcl
	python3 scripts/vcd_activity.py --log $(shift_own)/sim.txt --scope dut.u_part0 $(shift_own)/shift.vcd \
	    $(shift_own)/part_activity.tcl
	PART_DB=$(SHIFT_PART_DB) PART_SPEF=$(SHIFT_PART_SPEF) ACTIVITY=$(shift_own)/part_activity.tcl \
	    SRAM_MW=$(shift_sram) SUPPLY=$(shift_supply) OUT_DIR=$(shift_own) timeout 3600 openroad -exit -no_init \
	    -no_splash -threads $(POWER_THREADS) scripts/shift_ir_part.tcl > $(shift_own)/part_analysis.log 2>&1 \
	    || { tail -20 $(shift_own)/part_analysis.log; exit 1; }
	$(call shift_top_analysis,$(shift_own),$(shift_own))
	python3 scripts/shift_ir_report.py --own dcu_part $(shift_own) --own dcu_top $(shift_own) \
	    --out $(shift_own).txt

# Sign-off runs, where they pass, stand beside the own analysis in the report
shift-ir:
	-$(MAKE) --no-print-directory shift-ir-part
	-$(MAKE) --no-print-directory shift-ir-top
	-$(MAKE) --no-print-directory shift-ir-own
	python3 scripts/shift_ir_report.py --run dcu_part $(shift_ir_part) --run dcu_top $(shift_ir_top) \
	    --own dcu_part $(shift_own) --own dcu_top $(shift_own) --out $(shift_ir_out)/report.txt

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each must fail: the analysis with its window moved to where the
# testbench's default shift run counts, the partition with each SRAM at
# 40 mW, and the top grid fed at one point per rail
shift_test := $(shift_ir_out)/test

shift-ir-test:
	@rm -rf $(shift_test) && mkdir -p $(shift_test)/sram $(shift_test)/one_feed
	python3 $(shift_ir_cases)/move_sim_window.py $(shift_own) 305 $(shift_test)/short_fill
	! python3 scripts/shift_ir_report.py --own dcu_part $(shift_test)/short_fill \
	    --out $(shift_test)/short_fill.txt > /dev/null
	grep -q "^FAIL  dcu_part: the window opens 305 cycles after entry, .* holds captured data" \
	    $(shift_test)/short_fill.txt
	cp $(shift_own)/sim.txt $(shift_test)/sram/
	PART_DB=$(SHIFT_PART_DB) PART_SPEF=$(SHIFT_PART_SPEF) ACTIVITY=$(shift_own)/part_activity.tcl \
	    SRAM_MW=40 SUPPLY=$(shift_supply) OUT_DIR=$(shift_test)/sram timeout 3600 openroad -exit -no_init \
	    -no_splash -threads $(POWER_THREADS) scripts/shift_ir_part.tcl > $(shift_test)/sram/part_analysis.log 2>&1
	! python3 scripts/shift_ir_report.py --own dcu_part $(shift_test)/sram --out $(shift_test)/sram.txt > /dev/null
	grep -Eq "^FAIL  dcu_part: V(DD|SS) drops .* over its 0.5% share" $(shift_test)/sram.txt
	python3 $(shift_ir_cases)/thin_sources.py $(shift_own) $(shift_test)/one_feed
	cp $(shift_own)/sim.txt $(shift_own)/part_analysis.log $(shift_test)/one_feed/
	$(call shift_top_analysis,$(shift_test)/one_feed,$(shift_test)/one_feed)
	! python3 scripts/shift_ir_report.py --own dcu_top $(shift_test)/one_feed \
	    --out $(shift_test)/one_feed.txt > /dev/null
	grep -Eq "^FAIL  dcu_top: V(DD|SS) drops .* over its 1.9% share" $(shift_test)/one_feed.txt
	@echo "shift-ir-test: the short fill, the SRAMs at 40 mW and the single feed point all failed"

# The partition's sign-off run with its window moved 2,000 ns earlier, ahead
# of the entry into test mode, must fail. It needs a passing run.
shift-ir-run-test:
	@rm -rf $(shift_test)/early_window && mkdir -p $(shift_test)
	python3 $(shift_ir_cases)/move_window.py $(shift_ir_part) 2000 $(shift_test)/early_window
	! python3 scripts/shift_ir_report.py --run dcu_part $(shift_test)/early_window \
	    --out $(shift_test)/early_window.txt > /dev/null
	grep -q "^FAIL  dcu_part: window .* leaves the shift" $(shift_test)/early_window.txt
	@rm -rf $(shift_test)/no_levels && mkdir -p $(shift_test)/no_levels
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r['checks'].pop('levels'); \
	  json.dump(r, open(sys.argv[2], 'w'))" $(shift_ir_top)/report.json $(shift_test)/no_levels/report.json
	! python3 scripts/shift_ir_report.py --run dcu_top $(shift_test)/no_levels \
	    --out $(shift_test)/no_levels.txt > /dev/null
	grep -q "^FAIL  dcu_top: check levels is missing" $(shift_test)/no_levels.txt
	@echo "shift-ir-run-test: the early window and the top run without its levels check failed"
