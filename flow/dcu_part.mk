# ------------------------------------------------------------------------------
# dcu_part.mk : host partition flow, RTL to routed GDS
# ------------------------------------------------------------------------------

PART_OUT      ?= $(BUILD)/dcu_part
PART_THREADS  ?= 4
PART_SETTINGS := flow/dcu_part
PART_RTL      ?= rtl/dcu_pkg.sv $(sort $(wildcard rtl/dcu_part*.sv rtl/dcu_ot_*.sv rtl/dcu_map_*.sv rtl/dcu_mbist*.sv rtl/dcu_window_*.sv))
PART_MODES    := func shift capture
PART_CORNERS  := SS TT FF

PART_HASH     := $(PART_OUT)/hash
PART_LOG      := $(PART_OUT)/logs
PART_REPORT   := $(PART_OUT)/reports

part_env      = DESIGN=dcu_part DESIGN_SETTINGS=$(PART_SETTINGS) STAGE_OUT=$(PART_OUT) THREADS=$(PART_THREADS)
part_openroad = openroad -exit -no_init -threads $(PART_THREADS)
part_python   = openroad -python -exit
part_hash     = $(addprefix $(PART_HASH)/,$(addsuffix .sha,$(1)))

.PHONY: dcu_part dcu_part-synth dcu_part-floorplan dcu_part-pdn dcu_part-global_place dcu_part-place \
        dcu_part-cts dcu_part-route dcu_part-final dcu_part-final-image dcu_part-reports dcu_part-cts-reports dcu_part-check dcu_part-check-test \
        dcu_part-report-test dcu_part-ci dcu_part-early dcu_part-abstract dcu_part-views dcu_part-congestion dcu_part-image \
        dcu_part-clean dcu_part-force dcu_part-scan-test dcu_part-scan-shift dcu_part-scan-shift-test dcu_part-chains \
        dcu_part-stream-test dcu_part-view-slew-test

dcu_part: dcu_part-reports dcu_part-check

# ==============================================================================
# Content hashes
# ==============================================================================

# A hash file is rewritten only when its source's content changes, so stages
# rerun on content and not on file dates
$(PART_HASH)/%.sha: % dcu_part-force
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

dcu_part-force:

.PRECIOUS: $(PART_HASH)/%.sha

part_common := flow/scripts/load.tcl flow/scripts/liberty.tcl $(PART_SETTINGS)/design.tcl
part_scan   := $(PART_SETTINGS)/scan.tcl scripts/scan_chains.py scripts/scan_replace.py
part_chains := $(PART_OUT)/dcu_part_chains.json
part_sdc    := $(PART_SETTINGS)/flow.sdc constraints/dcu_part_ports.sdc

# ==============================================================================
# 1. Synthesis
# ==============================================================================

$(PART_OUT)/synth.v: $(call part_hash,$(PART_RTL) flow/scripts/synth.tcl flow/scripts/liberty.tcl \
                     flow/scripts/abc_speed.script $(PART_SETTINGS)/design.tcl $(PART_SETTINGS)/synth.tcl)
	@mkdir -p $(PART_LOG) $(PART_REPORT)
	$(part_env) BLACKBOX_LIBERTY="" RTL_FILES="$(PART_RTL)" \
	    yosys -q -c flow/scripts/synth.tcl -l $(PART_LOG)/synth.log
	@grep -E "^ +[0-9]+ .* cells$$" $(PART_REPORT)/synth_stat.txt

dcu_part-synth: $(PART_OUT)/synth.v

# ==============================================================================
# 2. Floorplan
# ==============================================================================

# Flops become scan flops once the core is sized, so the core holds the
# synthesized area at the set utilization and scan comes on top
$(PART_OUT)/floorplan.odb: $(call part_hash,$(PART_OUT)/synth.v $(part_common) \
                           flow/scripts/floorplan.tcl flow/scripts/tapcell.tcl $(PART_SETTINGS)/floorplan.tcl \
                           scripts/flow_settings.py scripts/place_macros.py scripts/place_pins.py $(part_scan))
	$(part_env) $(part_openroad) -log $(PART_LOG)/floorplan.log flow/scripts/floorplan.tcl > /dev/null
	$(part_python) scripts/place_macros.py $(PART_SETTINGS) $(PART_OUT)/floorplan_init.odb $(PART_OUT)/floorplan_macros.odb
	$(part_python) scripts/place_pins.py $(PART_SETTINGS) $(PART_OUT)/floorplan_macros.odb $(PART_OUT)/floorplan_pins.odb
	$(part_python) scripts/scan_replace.py $(PART_SETTINGS) $(PART_OUT)/floorplan_pins.odb $(PART_OUT)/floorplan_objects.odb
	$(part_env) $(part_openroad) -log $(PART_LOG)/tapcell.log flow/scripts/tapcell.tcl > /dev/null

dcu_part-floorplan: $(PART_OUT)/floorplan.odb

# ==============================================================================
# 3. Power grid
# ==============================================================================

$(PART_OUT)/pdn.odb: $(call part_hash,$(PART_OUT)/floorplan.odb $(part_common) flow/scripts/pdn.tcl \
                     $(PART_SETTINGS)/floorplan.tcl $(PART_SETTINGS)/pdn.tcl)
	$(part_env) $(part_openroad) -log $(PART_LOG)/pdn.log flow/scripts/pdn.tcl > /dev/null

dcu_part-pdn: $(PART_OUT)/pdn.odb

# ==============================================================================
# 4. Placement
# ==============================================================================

# Chains are stitched by location after global placement, and the detailed
# placement of the next stage legalizes what repair adds on them
$(PART_OUT)/global_place.odb: $(call part_hash,$(PART_OUT)/pdn.odb $(part_common) $(part_sdc) \
                              flow/scripts/global_place.tcl $(PART_SETTINGS)/place.tcl $(part_scan) scripts/scan_stitch.py)
	$(part_env) $(part_openroad) -log $(PART_LOG)/global_place.log flow/scripts/global_place.tcl > /dev/null
	mv $(PART_OUT)/global_place.odb $(PART_OUT)/global_place_unstitched.odb
	$(part_python) scripts/scan_stitch.py $(PART_SETTINGS) $(PART_OUT)/global_place_unstitched.odb \
	    $(PART_OUT)/global_place.odb --chains $(part_chains)

$(PART_OUT)/place.odb: $(call part_hash,$(PART_OUT)/global_place.odb $(part_common) $(part_sdc) \
                       flow/scripts/place.tcl $(PART_SETTINGS)/place.tcl)
	$(part_env) $(part_openroad) -log $(PART_LOG)/place.log flow/scripts/place.tcl > /dev/null

dcu_part-global_place: $(PART_OUT)/global_place.odb
dcu_part-place: $(PART_OUT)/place.odb

# ==============================================================================
# 5. Clock tree
# ==============================================================================

# Repair after the tree holds the slow and fast corners in one session
$(PART_OUT)/cts.odb: $(call part_hash,$(PART_OUT)/place.odb $(part_common) $(part_sdc) \
                     flow/scripts/cts.tcl $(PART_SETTINGS)/place.tcl $(PART_SETTINGS)/cts.tcl)
	$(part_env) CORNERS="SS FF" $(part_openroad) -log $(PART_LOG)/cts.log flow/scripts/cts.tcl > /dev/null
	@cat $(PART_REPORT)/cts_tree.txt

dcu_part-cts: $(PART_OUT)/cts.odb

# ==============================================================================
# 6. Route
# ==============================================================================

$(PART_OUT)/route.odb: $(call part_hash,$(PART_OUT)/cts.odb $(part_common) $(part_sdc) \
                       flow/scripts/route.tcl $(PART_SETTINGS)/place.tcl $(PART_SETTINGS)/cts.tcl)
	$(part_env) CORNERS="SS FF" $(part_openroad) -log $(PART_LOG)/route.log flow/scripts/route.tcl > /dev/null
	@grep -E "^\[INFO GRT-0096\]|^Total  |DRT-0195|DRT-0199" $(PART_LOG)/route.log | tail -4

dcu_part-route: $(PART_OUT)/route.odb

# ==============================================================================
# 7. Fill, final views and GDS
# ==============================================================================

$(PART_OUT)/final.odb: $(call part_hash,$(PART_OUT)/route.odb $(part_common) flow/scripts/finish.tcl \
                       $(PART_SETTINGS)/floorplan.tcl $(PART_SETTINGS)/place.tcl $(PART_SETTINGS)/cts.tcl)
	$(part_env) $(part_openroad) -log $(PART_LOG)/finish.log flow/scripts/finish.tcl > /dev/null

$(PART_OUT)/final.def $(PART_OUT)/final.v $(PART_OUT)/final.spef: $(PART_OUT)/final.odb ;

# Streamed from the DEF that finish.tcl writes beside the database
$(PART_OUT)/final.gds: $(call part_hash,$(PART_OUT)/final.odb flow/scripts/stream.py scripts/flow_settings.py \
                       $(PART_SETTINGS)/design.tcl)
	klayout -zz -r flow/scripts/stream.py -rd settings_dir=$(PART_SETTINGS) -rd design=dcu_part \
	    -rd def_file=$(PART_OUT)/final.def -rd gds_file=$@ > $(PART_LOG)/stream.log
	@tail -1 $(PART_LOG)/stream.log

dcu_part-final: $(PART_OUT)/final.gds

# A cell that no kit library holds must stop the stream and leave no GDS, and
# two kit cells must stream
part_stream_test  := $(PART_OUT)/stream_test
part_stream_cases := tests/cases/dcu_part_stream
part_stream        = klayout -zz -r flow/scripts/stream.py -rd settings_dir=$(PART_SETTINGS) -rd design=dcu_part \
                     -rd def_file=$(part_stream_cases)/$(1).def -rd gds_file=$(part_stream_test)/$(1).gds

dcu_part-stream-test:
	@rm -rf $(part_stream_test) && mkdir -p $(part_stream_test)
	$(call part_stream,library_cells) > $(part_stream_test)/library_cells.txt 2>&1
	! $(call part_stream,unknown_cell) > $(part_stream_test)/unknown_cell.txt 2>&1
	grep -q "^stream: cells without layout \['DFFHQNx9_ASAP7_75t_R'\]" $(part_stream_test)/unknown_cell.txt
	test ! -e $(part_stream_test)/unknown_cell.gds
	@echo "dcu_part-stream-test: the unknown cell stopped the stream, the kit cells streamed"

# The view merge must keep both points of an arc, bar the data inputs and give
# each output its latest and earliest clock-to-output arcs, and must stop on
# views that differ anywhere else or on arrivals or margins that do not fit
# the view. The two-clock case is merged as the top's views are, without a
# second view.
part_view_test   := $(PART_OUT)/view_slew_test
part_view_case   := tests/cases/view_input_slew/ideal.lib
part_view_merge   = python3 scripts/view_input_slew.py --ideal $(part_view_case) --slew 80
part_view_clocks  = python3 scripts/view_input_slew.py --ideal tests/cases/view_input_slew/clocks.lib --clock core_clk,tck

dcu_part-view-slew-test:
	@rm -rf $(part_view_test) && mkdir -p $(part_view_test)
	sed 's/values("100.00000")/values("110.00000")/' $(part_view_case) > $(part_view_test)/slewed.lib
	$(part_view_merge) --slewed $(part_view_test)/slewed.lib --out $(part_view_test)/merged.lib
	grep -q 'values("100.00000, 110.00000")' $(part_view_test)/merged.lib
	grep -q "max_transition : 80.0" $(part_view_test)/merged.lib
	sed 's/values("300.00000,310.00000")/values("301.00000,311.00000")/' $(part_view_test)/slewed.lib \
	    > $(part_view_test)/other_arc.lib
	! $(part_view_merge) --slewed $(part_view_test)/other_arc.lib --out $(part_view_test)/other_arc_merged.lib \
	    > $(part_view_test)/other_arc.txt 2>&1
	grep -q "differ outside the setup and hold arcs" $(part_view_test)/other_arc.txt
	test ! -e $(part_view_test)/other_arc_merged.lib
	printf 'data_in rise setup 5.0\ndata_in fall setup 4.25\n' > $(part_view_test)/derates.txt
	$(part_view_merge) --slewed $(part_view_test)/slewed.lib --derates $(part_view_test)/derates.txt \
	    --out $(part_view_test)/derated.lib
	grep -q 'values("105.00000, 115.00000")' $(part_view_test)/derated.lib
	grep -q 'values("94.25000, 94.25000")' $(part_view_test)/derated.lib
	head -1 $(part_view_test)/derates.txt > $(part_view_test)/rise_only.txt
	! $(part_view_merge) --slewed $(part_view_test)/slewed.lib --derates $(part_view_test)/rise_only.txt \
	    --out $(part_view_test)/rise_only.lib > $(part_view_test)/rise_only.log 2>&1
	grep -q "no derate margin for the setup arc of data_in, fall" $(part_view_test)/rise_only.log
	test ! -e $(part_view_test)/rise_only.lib
	printf 'data_out rise 300.0 290.0 280.5\n' > $(part_view_test)/arrivals.txt
	$(part_view_merge) --slewed $(part_view_test)/slewed.lib --outputs $(part_view_test)/arrivals.txt \
	    --out $(part_view_test)/outputs.lib
	test "$$(grep -c 'timing_type : rising_edge' $(part_view_test)/outputs.lib)" = 2
	grep -q 'values("290.00000,300.00000")' $(part_view_test)/outputs.lib
	grep -A6 'sdf_cond : "earliest_path"' $(part_view_test)/outputs.lib | grep -q 'values("280.50000,290.50000")'
	printf 'data_out rise 300.0 270.0 280.0\n' > $(part_view_test)/disorder.txt
	! $(part_view_merge) --slewed $(part_view_test)/slewed.lib --outputs $(part_view_test)/disorder.txt \
	    --out $(part_view_test)/disorder.lib > $(part_view_test)/disorder.log 2>&1
	grep -q "arrivals out of order at data_out rise" $(part_view_test)/disorder.log
	test ! -e $(part_view_test)/disorder.lib
	printf 'data_out rise 300.0 290.0 280.0\nspare_out rise 300.0 290.0 280.0\n' > $(part_view_test)/spare.txt
	! $(part_view_merge) --slewed $(part_view_test)/slewed.lib --outputs $(part_view_test)/spare.txt \
	    --out $(part_view_test)/spare.lib > $(part_view_test)/spare.log 2>&1
	grep -q "arrivals for outputs without a clock-to-output arc: spare_out" $(part_view_test)/spare.log
	test ! -e $(part_view_test)/spare.lib
	printf 'data_out fall 300.0 290.0 280.0\n' > $(part_view_test)/fall_only.txt
	! $(part_view_merge) --slewed $(part_view_test)/slewed.lib --outputs $(part_view_test)/fall_only.txt \
	    --out $(part_view_test)/fall_only.lib > $(part_view_test)/fall_only.log 2>&1
	grep -q "no arrival for the rise clock-to-output arc of data_out" $(part_view_test)/fall_only.log
	test ! -e $(part_view_test)/fall_only.lib
	python3 scripts/view_input_slew.py --ideal $(part_view_case) --outputs $(part_view_test)/arrivals.txt \
	    --out $(part_view_test)/outputs_only.lib
	test "$$(grep -c 'timing_type : rising_edge' $(part_view_test)/outputs_only.lib)" = 2
	grep -A6 'sdf_cond : "earliest_path"' $(part_view_test)/outputs_only.lib | grep -q 'values("280.50000,290.50000")'
	! python3 scripts/view_input_slew.py --ideal $(part_view_case) --outputs $(part_view_test)/arrivals.txt \
	    --clock core_clk,tck --out $(part_view_test)/other_clock.lib > $(part_view_test)/other_clock.log 2>&1
	grep -q "the clock-to-output arc of data_out is not from core_clk, tck" $(part_view_test)/other_clock.log
	test ! -e $(part_view_test)/other_clock.lib
	printf '%s\n' 'data_in rise hold 2.5' 'data_in fall hold 2.0' 'data_in rise setup 5.0' 'data_in fall setup 4.25' \
	    'tdi rise setup 1.5' > $(part_view_test)/clock_derates.txt
	$(part_view_clocks) --derates $(part_view_test)/clock_derates.txt --outputs $(part_view_test)/arrivals.txt \
	    --out $(part_view_test)/clocks.lib
	for value in 22.50000 24.00000 -95.00000 -85.75000 41.50000; do \
	  grep -q "values(\"$$value\");" $(part_view_test)/clocks.lib || exit 1; \
	done
	test "$$(grep -c 'timing_type : rising_edge' $(part_view_test)/clocks.lib)" = 2
	{ cat $(part_view_test)/clock_derates.txt; echo 'bus_in rise setup 3.0'; } > $(part_view_test)/no_arc.txt
	! $(part_view_clocks) --derates $(part_view_test)/no_arc.txt --out $(part_view_test)/no_arc.lib \
	    > $(part_view_test)/no_arc.log 2>&1
	grep -q "derate margins for arcs that the view does not have: bus_in rise setup" $(part_view_test)/no_arc.log
	test ! -e $(part_view_test)/no_arc.lib
	{ cat $(part_view_test)/clock_derates.txt; echo 'tdi fall setup 1.5'; } > $(part_view_test)/no_edge.txt
	! $(part_view_clocks) --derates $(part_view_test)/no_edge.txt --out $(part_view_test)/no_edge.lib \
	    > $(part_view_test)/no_edge.log 2>&1
	grep -q "derate margins for arcs that the view does not have: tdi fall setup" $(part_view_test)/no_edge.log
	test ! -e $(part_view_test)/no_edge.lib
	grep -v '^tdi ' $(part_view_test)/clock_derates.txt > $(part_view_test)/no_tck.txt
	! $(part_view_clocks) --derates $(part_view_test)/no_tck.txt --out $(part_view_test)/no_tck.lib \
	    > $(part_view_test)/no_tck.log 2>&1
	grep -q "no derate margin for the setup arc of tdi, rise" $(part_view_test)/no_tck.log
	test ! -e $(part_view_test)/no_tck.lib
	@echo "dcu_part-view-slew-test: the arcs got both points and their derate margins, the output its latest and" \
	  "earliest arcs, also without a second view, and the two-clock view its margins on either clock; the view" \
	  "with another arc changed, the margins without the fall arc, arrivals out of order, for a missing output," \
	  "without the arc's edge or from an unlisted clock, and margins for an input or edge without an arc or" \
	  "without the second clock's arc stopped the merge"

dcu_part-final-image: $(PART_OUT)/final.odb
	$(part_env) QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(PART_OUT) \
	    openroad -no_init -gui -no_settings flow/scripts/final_image.tcl > $(PART_LOG)/final_image.log 2>&1
	@ls $(PART_OUT)/final.png

# ==============================================================================
# Timing and constraint checks by mode
# ==============================================================================

# $(1) stage, $(2) mode, $(3) corner when not the slow one alone
define part_mode_report
$(PART_REPORT)/$(1)_$(2)$(if $(3),_$(3)).txt: $(call part_hash,$(PART_OUT)/$(1).odb $(part_common) \
                                  flow/scripts/report.tcl $(PART_SETTINGS)/cts.tcl \
                                  constraints/dcu_part_$(2).sdc constraints/dcu_part_ports.sdc)
	$(part_env) STAGE=$(1) MODE=$(2) $(if $(3),CORNER=$(3)) $(part_openroad) -log $(PART_LOG)/$(1)_$(2)$(if $(3),_$(3)).log \
	    flow/scripts/report.tcl | grep -E "^report:|^Warning|^SDC|^check_setup|^  "
endef
$(foreach stage,global_place place,$(foreach mode,$(PART_MODES),$(eval $(call part_mode_report,$(stage),$(mode),))))
$(foreach mode,$(PART_MODES),$(foreach corner,SS FF,$(eval $(call part_mode_report,cts,$(mode),$(corner)))))

dcu_part-reports: $(foreach mode,$(PART_MODES),$(PART_REPORT)/place_$(mode).txt)
	@cat $^

dcu_part-cts-reports: $(foreach mode,$(PART_MODES),$(foreach corner,_SS _FF,$(PART_REPORT)/cts_$(mode)$(corner).txt))
	@cat $^

# ==============================================================================
# Floorplan and scan targets
# ==============================================================================

part_check = $(part_python) scripts/check_floorplan.py --settings $(PART_SETTINGS) \
             --limits signoff/dcu_part.limits.toml

$(PART_REPORT)/check_%.txt: $(call part_hash,scripts/check_floorplan.py scripts/flow_settings.py \
                            signoff/dcu_part.limits.toml $(PART_SETTINGS)/design.tcl $(PART_SETTINGS)/floorplan.tcl \
                            $(PART_SETTINGS)/pdn.tcl $(PART_SETTINGS)/place.tcl $(part_scan)) $(PART_HASH)/$(PART_OUT)/%.odb.sha
	$(part_check) --db $(PART_OUT)/$*.odb --chains $(part_chains) --report $@

dcu_part-check: $(PART_REPORT)/check_place.txt

# Each bad case must fail on its own item, and the unchanged grid must pass
part_test := $(PART_OUT)/check_test
part_cases := tests/cases/dcu_part_floorplan

dcu_part-check-test: $(PART_OUT)/pdn.odb
	@mkdir -p $(part_test)
	$(part_check) --db $(PART_OUT)/pdn.odb --report $(part_test)/good.txt > /dev/null
	$(part_python) $(part_cases)/macro_r0.py $(PART_OUT)/pdn.odb $(part_test)/macro_r0.odb
	! $(part_check) --db $(part_test)/macro_r0.odb --report $(part_test)/unused.txt > $(part_test)/macro_r0.txt
	grep -q "^FAIL  .* orientation  *R0" $(part_test)/macro_r0.txt
	! $(part_check) --db $(PART_OUT)/pdn.odb --override $(part_cases)/route_m7.tcl \
	    --report $(part_test)/unused.txt > $(part_test)/route_m7.txt
	grep -q "^FAIL  signal layers .* M7, limit M6" $(part_test)/route_m7.txt
	@echo "dcu_part-check-test: both bad cases failed, the grid passed"

# A constraint that matches nothing and an unconstrained endpoint must each
# stop the mode report
part_sdc_cases := tests/cases/dcu_part_constraints

dcu_part-report-test: $(PART_OUT)/global_place.odb
	! $(part_env) STAGE=global_place MODE=unmatched SDC_FILE=$(part_sdc_cases)/unmatched.sdc \
	    $(part_openroad) flow/scripts/report.tcl > $(PART_LOG)/report_unmatched.log 2>&1
	grep -q "STA-0366.*no_such_port" $(PART_LOG)/report_unmatched.log
	! $(part_env) STAGE=global_place MODE=unconstrained SDC_FILE=$(part_sdc_cases)/clock_only.sdc \
	    $(part_openroad) flow/scripts/report.tcl > $(PART_LOG)/report_unconstrained.log 2>&1
	grep -q "unconstrained endpoints" $(PART_LOG)/report_unconstrained.log
	@echo "dcu_part-report-test: both bad constraint sets stopped the report"

# Each bad chain must fail on its own item, and the stitched chains must pass
part_scan_test  := $(PART_OUT)/scan_test
part_scan_cases := tests/cases/dcu_part_scan

define part_scan_case
	$(part_python) $(part_scan_cases)/$(2) $(PART_SETTINGS) $(PART_OUT)/global_place.odb $(part_scan_test)/$(1).odb $(4)
	! $(part_check) --db $(part_scan_test)/$(1).odb --report $(part_scan_test)/unused.txt > $(part_scan_test)/$(1).txt
	grep -q "^FAIL  $(3)" $(part_scan_test)/$(1).txt
endef

dcu_part-scan-test: $(PART_OUT)/global_place.odb
	@mkdir -p $(part_scan_test)
	$(part_check) --db $(PART_OUT)/global_place.odb --chains $(part_chains) --report $(part_scan_test)/good.txt > /dev/null
	$(call part_scan_case,unbalanced,move_flops.py,scan chain balance,20)
	$(call part_scan_case,long_chain,move_flops.py,scan chain length,60)
	$(call part_scan_case,second_clock,second_clock.py,scan chain clocks .*chain 3 on clk.*other_clk)
	$(call part_scan_case,sync_end,sync_end.py,scan chain ends .*chain 2 ends on u_test_sync)
	@echo "dcu_part-scan-test: all four bad chain cases failed, the stitched chains passed"

# ==============================================================================
# Scan shift simulation
# ==============================================================================

part_shift       := $(PART_OUT)/scan_shift
part_shift_files := scripts/scan_shift.py tests/scan_shift/sequential.v tb/fakeram_256x64.v
part_shift_run    = python3 scripts/scan_shift.py --chains $(part_chains) --hold test_mode=1 rst_n=1 \
                    --models $(part_shift)/cells.v tests/scan_shift/sequential.v tb/fakeram_256x64.v

$(part_shift)/cells.v: $(call part_hash,tests/scan_shift/cells.tcl flow/scripts/liberty.tcl $(PART_SETTINGS)/design.tcl)
	@mkdir -p $(part_shift)
	DESIGN_SETTINGS=$(PART_SETTINGS) FLOW_SCRIPTS=flow/scripts CELL_MODELS=$@ \
	    yosys -q -c tests/scan_shift/cells.tcl -l $(PART_LOG)/scan_cells.log

$(part_shift)/%.v: $(call part_hash,tests/scan_shift/netlist.tcl) $(PART_HASH)/$(PART_OUT)/%.odb.sha
	@mkdir -p $(part_shift)
	STAGE_DB=$(PART_OUT)/$*.odb NETLIST=$@ openroad -exit -no_init -log $(PART_LOG)/scan_netlist_$*.log \
	    tests/scan_shift/netlist.tcl > /dev/null

$(PART_REPORT)/scan_shift_%.txt: $(call part_hash,$(part_shift_files)) $(part_shift)/%.v $(part_shift)/cells.v
	$(part_shift_run) --netlist $(part_shift)/$*.v --out $(part_shift)/$* > $@ || { cat $@; rm $@; exit 1; }
	@tail -1 $@

dcu_part-scan-shift: $(PART_REPORT)/scan_shift_final.txt

# A chain with two links crossed must fail the simulation
dcu_part-scan-shift-test: $(PART_OUT)/global_place.odb $(part_shift)/cells.v
	@mkdir -p $(part_scan_test)
	$(part_python) $(part_scan_cases)/broken_link.py $(PART_SETTINGS) $(PART_OUT)/global_place.odb \
	    $(part_scan_test)/broken_link.odb
	STAGE_DB=$(part_scan_test)/broken_link.odb NETLIST=$(part_scan_test)/broken_link.v \
	    openroad -exit -no_init tests/scan_shift/netlist.tcl > /dev/null
	! $(part_shift_run) --netlist $(part_scan_test)/broken_link.v --out $(part_shift)/broken_link \
	    > $(part_scan_test)/broken_link_shift.txt
	grep -q "^chain 5: .* [1-9][0-9]* wrong" $(part_scan_test)/broken_link_shift.txt
	grep -q "^SCAN SHIFT FAIL" $(part_scan_test)/broken_link_shift.txt
	@echo "dcu_part-scan-shift-test: the crossed chain failed the simulation"

# ==============================================================================
# Chain definitions for chip integration
# ==============================================================================

# The file is written by the stitch and held to the placed netlist
dcu_part-chains: $(PART_REPORT)/check_place.txt $(PART_REPORT)/scan_shift_place.txt
	@ls $(part_chains)

# ==============================================================================
# CI: through global placement
# ==============================================================================

dcu_part-ci: $(foreach mode,$(PART_MODES),$(PART_REPORT)/global_place_$(mode).txt) \
             $(PART_REPORT)/check_global_place.txt dcu_part-check-test dcu_part-report-test \
             dcu_part-scan-test $(PART_REPORT)/scan_shift_global_place.txt dcu_part-scan-shift-test \
             dcu_part-stream-test

dcu_part-early: $(PART_OUT)/place.odb
	signoff run signoff/dcu_part.toml --early $(PART_OUT)/place.odb --out $(PART_OUT)/early -j $(PART_THREADS)

# ==============================================================================
# Abstract for the top
# ==============================================================================

# The placed abstract lets the top start before the partition is routed
part_abstract := $(PART_OUT)/abstract
part_views    := $(PART_OUT)/views

# $(1) view folder, $(2) stage, $(3) extra inputs
define part_view_rules
$(1)/dcu_part.lef: $(call part_hash,$(PART_OUT)/$(2).odb flow/scripts/abstract.tcl $(part_common))
	@mkdir -p $(1)
	$(part_env) STAGE=$(2) VIEW=lef VIEW_DIR=$(1) $(part_openroad) -log $(PART_LOG)/$(2)_lef.log \
	    flow/scripts/abstract.tcl > /dev/null

# One corner per session, or every view takes the slow clock-to-output
$(1)/dcu_part_%.lib: $(call part_hash,$(PART_OUT)/$(2).odb flow/scripts/abstract.tcl $(part_common) \
                     scripts/view_input_slew.py constraints/dcu_part_func.sdc constraints/dcu_part_ports.sdc $(3))
	@mkdir -p $(1)
	$(part_env) STAGE=$(2) VIEW=lib VIEW_DIR=$(1) CORNER=$$* SDC_NO_DRIVER=1 $(part_openroad) \
	    -log $(PART_LOG)/$(2)_lib_$$*.log flow/scripts/abstract.tcl > /dev/null
endef
$(eval $(call part_view_rules,$(part_abstract),place,))
$(eval $(call part_view_rules,$(part_views),final,$(PART_OUT)/final.spef))

dcu_part-abstract: $(part_abstract)/dcu_part.lef $(foreach corner,$(PART_CORNERS),$(part_abstract)/dcu_part_$(corner).lib)

# ==============================================================================
# Hand-off views
# ==============================================================================

part_sdc_views := $(foreach mode,$(PART_MODES),$(part_views)/dcu_part_$(mode).sdc)

$(part_views)/dcu_part.gds: $(PART_OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(part_views)/dcu_part.v $(part_views)/dcu_part.spef: $(part_views)/dcu_part.%: $(PART_OUT)/final.gds
	@mkdir -p $(@D)
	cp $(PART_OUT)/final.$* $@

$(part_views)/dcu_part_chains.json: $(PART_OUT)/final.gds
	@mkdir -p $(@D)
	cp $(part_chains) $@

# Each mode's constraints as the routed block is timed, written from that
# session, so that they source nothing outside the views
$(part_views)/dcu_part_%.sdc: $(call part_hash,$(PART_OUT)/final.odb $(PART_OUT)/final.spef $(part_common) \
                              flow/scripts/handoff_sdc.tcl flow/scripts/sdc_writer.tcl constraints/dcu_part_%.sdc \
                              constraints/dcu_part_ports.sdc /opt/signoff/sdc.tcl)
	@mkdir -p $(part_views)
	$(part_env) MODE=$* VIEW_DIR=$(part_views) $(part_openroad) -log $(PART_LOG)/handoff_sdc_$*.log \
	    flow/scripts/handoff_sdc.tcl > /dev/null

part_handoff := $(addprefix $(part_views)/,dcu_part.gds dcu_part.lef dcu_part.v dcu_part.spef dcu_part_chains.json) \
                $(foreach corner,$(PART_CORNERS),$(part_views)/dcu_part_$(corner).lib) $(part_sdc_views)

# Each view is read back once, and the report is written only when it passes
part_view_libs    := $(foreach corner,$(PART_CORNERS),$(part_views)/dcu_part_$(corner).lib)
part_view_reports := $(addprefix $(PART_REPORT)/,views_abstract.txt views_gds.txt) \
                     $(foreach mode,$(PART_MODES),$(PART_REPORT)/views_sdc_$(mode).txt)

$(PART_REPORT)/views_abstract.txt: $(part_views)/dcu_part.lef $(part_view_libs) scripts/check_view_abstract.tcl
	VIEW_CELL=dcu_part VIEW_LEF=$< VIEW_LIBS="$(part_view_libs)" \
	    openroad -exit -no_splash -threads 1 scripts/check_view_abstract.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL) " $@.log > $@

$(PART_REPORT)/views_sdc_%.txt: $(part_views)/dcu_part_%.sdc $(part_views)/dcu_part.v scripts/check_view_sdc.tcl
	VIEW_CELL=dcu_part VIEW_SETTINGS=$(PART_SETTINGS) VIEW_NETLIST=$(part_views)/dcu_part.v VIEW_LIBS= VIEW_SDC=$< \
	    sta -no_init -no_splash -exit -threads 1 scripts/check_view_sdc.tcl > $@.log 2>&1 \
	    || { grep -E "^(PASS|FAIL|Warning [0-9]+: .*sdc|Error)" $@.log; exit 1; }
	grep -E "^(PASS|FAIL) " $@.log > $@

$(PART_REPORT)/views_gds.txt: $(part_views)/dcu_part.gds $(part_views)/dcu_part.v scripts/check_view_gds.py
	$(or $(PYTHON_EXE),python3) scripts/check_view_gds.py --gds $< --cell dcu_part --netlist $(part_views)/dcu_part.v \
	    --black-boxes fakeram_256x64 > $@.log 2>&1 || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL) " $@.log > $@

dcu_part-views: $(part_handoff) $(part_view_reports)
	@cat $(part_view_reports)
	@ls $(part_views)

# ==============================================================================
# Congestion and layout pictures
# ==============================================================================

$(PART_REPORT)/congestion.rpt: $(call part_hash,$(PART_OUT)/place.odb flow/scripts/congestion.tcl $(part_common) \
                               $(PART_SETTINGS)/place.tcl)
	$(part_env) $(part_openroad) -log $(PART_LOG)/congestion.log flow/scripts/congestion.tcl > /dev/null
	@grep -E "^Total|^M[1-6] " $@

dcu_part-congestion: $(PART_REPORT)/congestion.rpt

dcu_part-image: $(PART_OUT)/place.odb
	$(part_env) QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(PART_OUT) \
	    openroad -no_init -gui -no_settings flow/scripts/image.tcl > $(PART_LOG)/image.log 2>&1
	@ls $(PART_OUT)/place.png $(PART_OUT)/congestion.png

dcu_part-clean:
	rm -rf $(PART_OUT)
