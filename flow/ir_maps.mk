# ------------------------------------------------------------------------------
# ir_maps.mk : hand-off IR drop maps of both levels
# ------------------------------------------------------------------------------

.PHONY: ir-maps dcu_part-ir-maps dcu_top-ir-maps ir-maps-test

IR_MAPS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# ==============================================================================
# Sources
# ==============================================================================

# Traffic comes from each level's sign-off run and shift from the own
# analysis of make shift-ir-own. Each source must name the final.odb of the
# results folder, so a level run elsewhere is mapped by setting its three
# folders and its run name together.
IR_PART_RESULTS       ?= $(BUILD)/dcu_part
IR_PART_SIGNOFF       ?= $(BUILD)/signoff/dcu_part
IR_PART_SHIFT         ?= $(shift_own)
IR_PART_SHIFT_SOURCES ?= $(POWER_INPUTS)/part_routed/sources.txt
IR_PART_SRAM_LEF      ?= $(TOP_PLATFORM)/lef/fakeram_256x64.lef
IR_PART_RUN           ?= dcu_part_13

IR_TOP_RESULTS        ?= $(BUILD)/dcu_top
IR_TOP_SIGNOFF        ?= $(BUILD)/signoff/dcu_top
IR_TOP_SHIFT          ?= $(shift_own)
IR_TOP_SHIFT_SOURCES  ?= $(POWER_INPUTS)/top/sources.txt
IR_TOP_PART_LEF       ?= $(TOP_PART_LEF)
IR_TOP_RUN            ?= dcu_top_22

ir_maps = $(IR_MAPS_PYTHON) scripts/ir_maps.py

# ==============================================================================
# Maps
# ==============================================================================

dcu_part-ir-maps:
	$(ir_maps) level --level dcu_part --run $(IR_PART_RUN) --results $(IR_PART_RESULTS) \
	    --signoff $(IR_PART_SIGNOFF) --shift $(IR_PART_SHIFT) --shift-sources $(IR_PART_SHIFT_SOURCES) \
	    --block-lef $(IR_PART_SRAM_LEF) --out $(IR_PART_RESULTS)/views

dcu_top-ir-maps:
	$(ir_maps) level --level dcu_top --run $(IR_TOP_RUN) --results $(IR_TOP_RESULTS) \
	    --signoff $(IR_TOP_SIGNOFF) --shift $(IR_TOP_SHIFT) --shift-sources $(IR_TOP_SHIFT_SOURCES) \
	    --block-lef $(IR_TOP_PART_LEF) --out $(IR_TOP_RESULTS)/views

ir-maps: dcu_part-ir-maps dcu_top-ir-maps
	$(ir_maps) total $(IR_PART_RESULTS)/views/dcu_part_ir_summary.txt $(IR_TOP_RESULTS)/views/dcu_top_ir_summary.txt

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each must fail: a voltage file cut in mid-line, a voltage file missing,
# and a sign-off run whose ir check ended in an error
ir_maps_cases := tests/cases/ir_maps
ir_maps_test  := $(BUILD)/ir_maps/test
ir_maps_part   = $(ir_maps) level --level dcu_part --run $(IR_PART_RUN) --results $(IR_PART_RESULTS) \
                 --shift $(IR_PART_SHIFT) --shift-sources $(IR_PART_SHIFT_SOURCES)

ir-maps-test:
	@rm -rf $(ir_maps_test) && mkdir -p $(ir_maps_test)
	python3 $(ir_maps_cases)/cut_line.py $(IR_PART_SIGNOFF) VDD $(ir_maps_test)/cut_line
	! $(ir_maps_part) --signoff $(ir_maps_test)/cut_line --out $(ir_maps_test)/cut_line/views \
	    2> $(ir_maps_test)/cut_line.txt
	grep -q "^ir_maps: .*/VDD.voltage.csv:[0-9]*: cannot parse" $(ir_maps_test)/cut_line.txt
	cp -r $(ir_maps_test)/cut_line $(ir_maps_test)/missing && rm $(ir_maps_test)/missing/ir/VDD.voltage.csv
	! $(ir_maps_part) --signoff $(ir_maps_test)/missing --out $(ir_maps_test)/missing/views \
	    2> $(ir_maps_test)/missing.txt
	grep -q "^ir_maps: cannot read .*/VDD.voltage.csv" $(ir_maps_test)/missing.txt
	python3 $(ir_maps_cases)/ir_error.py $(IR_PART_SIGNOFF) $(ir_maps_test)/ir_error
	! $(ir_maps_part) --signoff $(ir_maps_test)/ir_error --out $(ir_maps_test)/ir_error/views \
	    2> $(ir_maps_test)/ir_error.txt
	grep -q "^ir_maps: .*report.json: check ir is error" $(ir_maps_test)/ir_error.txt
	@cat $(ir_maps_test)/cut_line.txt $(ir_maps_test)/missing.txt $(ir_maps_test)/ir_error.txt
	@echo "ir-maps-test: the cut line, the missing voltage file and the ir error all failed"
