# ------------------------------------------------------------------------------
# checks.mk : flat timing, skew, SLVT and hold buffer checks
# ------------------------------------------------------------------------------

CHECK_OUT     ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600

# ==============================================================================
# Inputs
# ==============================================================================

# Final netlists, parasitics and databases as each level's sign-off run
# writes them. Each can be pointed at another run.
CHECK_PART_RUN     ?= $(BUILD)/signoff/dcu_part
CHECK_TOP_RUN      ?= $(BUILD)/signoff/dcu_top
CHECK_PART_NETLIST ?= $(CHECK_PART_RUN)/layout/final.v
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_RUN)/layout/final.v
CHECK_PART_SPEF    ?= $(CHECK_PART_RUN)/parasitics
CHECK_TOP_SPEF     ?= $(CHECK_TOP_RUN)/parasitics
CHECK_PART_DB      ?= $(CHECK_PART_RUN)/layout/final.odb
CHECK_TOP_DB       ?= $(CHECK_TOP_RUN)/layout/final.odb

# Flow stages with hold repair, as BEFORE,AFTER,REPORT. The flows report
# each top stage's hold buffers and the partition's tree stage, and the
# partition's route stage has the resizer's log only.
CHECK_PART_FLOW   ?= $(BUILD)/dcu_part
CHECK_TOP_FLOW    ?= $(BUILD)/dcu_top
CHECK_PART_STAGES ?= $(CHECK_PART_FLOW)/place.odb,$(CHECK_PART_FLOW)/cts.odb,$(CHECK_PART_FLOW)/reports/cts_tree.txt \
                     $(CHECK_PART_FLOW)/cts.odb,$(CHECK_PART_FLOW)/route.odb,$(CHECK_PART_FLOW)/logs/route.log
CHECK_TOP_STAGES  ?= $(CHECK_TOP_FLOW)/4_cts.odb,$(CHECK_TOP_FLOW)/4_hold.odb,$(CHECK_TOP_FLOW)/reports/4_hold.txt \
                     $(CHECK_TOP_FLOW)/5_1_global_route.odb,$(CHECK_TOP_FLOW)/5_2_hold.odb,$(CHECK_TOP_FLOW)/reports/5_2_hold.txt \
                     $(CHECK_TOP_FLOW)/5_route.odb,$(CHECK_TOP_FLOW)/5_3_eco.odb,$(CHECK_TOP_FLOW)/reports/eco.txt

# Levels for the SLVT, hold buffer and skew checks. Flat timing always takes
# both.
CHECK_LEVELS ?= dcu_part dcu_top

# ==============================================================================
# Limits and sessions
# ==============================================================================

CHECK_SKEW_LIMIT_PS   := 100
CHECK_SLVT_LIMIT      := 32
CHECK_HOLD_AREA_LIMIT := 8

# Setup at SS and hold at FF, one mode and corner a session
FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF capture:SS capture:FF
SKEW_CORNERS  ?= SS TT FF

.PHONY: checks checks-test checks-flat-timing checks-flat-timing-test checks-clock-skew \
        checks-clock-skew-test checks-slvt-share checks-slvt-share-test checks-hold-buffers \
        checks-hold-buffers-test

comma        := ,
check_python  = openroad -python -exit -no_splash
check_sta     = timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
check_make    = $(MAKE) --no-print-directory CHECK_THREADS=$(CHECK_THREADS)
check_cases  := tests/cases/checks
check_db      = $(if $(filter dcu_part,$(1)),$(CHECK_PART_DB),$(CHECK_TOP_DB))
check_stages  = $(if $(filter dcu_part,$(1)),$(CHECK_PART_STAGES),$(CHECK_TOP_STAGES))

# Each check runs alone on the set threads, and every one runs even when an
# earlier one fails
checks:
	@status=0; for target in checks-slvt-share checks-hold-buffers checks-clock-skew checks-flat-timing; do \
	    $(check_make) $$target || status=1; done; exit $$status

checks-test:
	@status=0; for target in checks-slvt-share-test checks-hold-buffers-test checks-clock-skew-test \
	    checks-flat-timing-test; do $(check_make) $$target || status=1; done; exit $$status

# $(1) level, $(2) corner, $(3) partition netlist, $(4) partition SPEF folder.
# The partition is timed alone when the level is dcu_part.
flat_env = CORNER=$(2) FLAT_LIBERTY=$(CHECK_OUT)/liberty FLAT_PART_NETLIST=$(3) FLAT_PART_SPEF=$(4)/$(2).spef \
           FLAT_TOP_NETLIST=$$([ $(1) = dcu_top ] && echo $(CHECK_TOP_NETLIST)) \
           FLAT_TOP_SPEF=$$([ $(1) = dcu_top ] && echo $(CHECK_TOP_SPEF)/$(2).spef)

# ==============================================================================
# SLVT share
# ==============================================================================

slvt_report := $(CHECK_OUT)/slvt_share.txt

checks-slvt-share:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(slvt_report)
	@$(check_python) scripts/slvt_share.py $(foreach level,$(CHECK_LEVELS),--db $(call check_db,$(level))) \
	    --limit $(CHECK_SLVT_LIMIT) --report $(slvt_report) > /dev/null || { cat $(slvt_report) 2>/dev/null; exit 1; }
	@cat $(slvt_report)

# A partition with every RVT cell swapped to SLVT must fail at its own level
slvt_test := $(CHECK_OUT)/slvt_share_test

checks-slvt-share-test:
	@rm -rf $(slvt_test) && mkdir -p $(slvt_test)
	$(check_python) $(check_cases)/slvt_swap.py $(CHECK_PART_DB) $(slvt_test)/slvt_swap.odb
	! $(check_make) checks-slvt-share CHECK_OUT=$(slvt_test)/out CHECK_LEVELS=dcu_part \
	    CHECK_PART_DB=$(slvt_test)/slvt_swap.odb > $(slvt_test)/slvt_swap.txt 2>&1
	grep -q "^dcu_part .* FAIL " $(slvt_test)/out/slvt_share.txt
	@echo "checks-slvt-share-test: the swapped partition failed"

# ==============================================================================
# Hold buffer area
# ==============================================================================

hold_report := $(CHECK_OUT)/hold_buffer_area.txt

checks-hold-buffers:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(hold_report)
	@$(check_python) scripts/hold_buffer_area.py \
	    $(foreach level,$(CHECK_LEVELS),--db $(call check_db,$(level)) \
	        $(foreach stage,$(call check_stages,$(level)),--stage $(subst $(comma), ,$(stage)))) \
	    --limit $(CHECK_HOLD_AREA_LIMIT) --report $(hold_report) > /dev/null \
	    || { cat $(hold_report) 2>/dev/null; exit 1; }
	@cat $(hold_report)

# Hold buffers upsized to the largest buffer must fail the area limit. A gate
# with a hold buffer's name or an ECO delay cell's name, hold buffers of a
# stage left off the list, and a stage report whose area is 0.3 um2 off must
# stop the check.
hold_test  := $(CHECK_OUT)/hold_buffer_test
hold_alone := $(check_make) checks-hold-buffers CHECK_LEVELS=dcu_part
hold_first := $(subst $(comma), ,$(firstword $(CHECK_PART_STAGES)))
hold_moved := $(word 1,$(hold_first)),$(word 2,$(hold_first)),$(hold_test)/report_area.txt \
              $(wordlist 2,9,$(CHECK_PART_STAGES))

checks-hold-buffers-test:
	@rm -rf $(hold_test) && mkdir -p $(hold_test)
	$(check_python) $(check_cases)/hold_upsize.py $(CHECK_PART_DB) $(hold_test)/upsized.odb
	! $(hold_alone) CHECK_OUT=$(hold_test)/upsized CHECK_PART_DB=$(hold_test)/upsized.odb \
	    > $(hold_test)/upsized.txt 2>&1
	grep -q "^dcu_part .* FAIL " $(hold_test)/upsized/hold_buffer_area.txt
	$(check_python) $(check_cases)/hold_named_gate.py $(CHECK_PART_DB) $(hold_test)/named_gate.odb
	! $(hold_alone) CHECK_OUT=$(hold_test)/named_gate CHECK_PART_DB=$(hold_test)/named_gate.odb \
	    > $(hold_test)/named_gate.txt 2>&1
	grep -q "is a .*, no buffer" $(hold_test)/named_gate.txt
	$(check_python) $(check_cases)/hold_named_gate.py $(CHECK_PART_DB) $(hold_test)/eco_named_gate.odb eco_hold_shift_FF_0
	! $(hold_alone) CHECK_OUT=$(hold_test)/eco_named_gate CHECK_PART_DB=$(hold_test)/eco_named_gate.odb \
	    > $(hold_test)/eco_named_gate.txt 2>&1
	grep -q "eco_hold_shift_FF_0 .* is a .*, no buffer" $(hold_test)/eco_named_gate.txt
	! $(hold_alone) CHECK_OUT=$(hold_test)/route_only CHECK_PART_STAGES="$(lastword $(CHECK_PART_STAGES))" \
	    > $(hold_test)/route_only.txt 2>&1
	grep -q "hold buffers in .* come from no given stage" $(hold_test)/route_only.txt
	python3 $(check_cases)/hold_report_area.py $(word 3,$(hold_first)) 0.3 > $(hold_test)/report_area.txt
	! $(hold_alone) CHECK_OUT=$(hold_test)/report_area CHECK_PART_STAGES="$(hold_moved)" \
	    > $(hold_test)/report_area.log 2>&1
	grep -q "adds [0-9]* hold buffers of .* um2 by name, .*report_area.txt reports" $(hold_test)/report_area.log
	@echo "checks-hold-buffers-test: upsized hold buffers failed, gates named as a hold buffer and as an ECO delay cell, an unlisted stage and a stage report 0.3 um2 off stopped the check"

# ==============================================================================
# Clock skew
# ==============================================================================

# The partition alone, clocked at its port, and the joined design, clocked
# through the top's tree
skew_out := $(CHECK_OUT)/clock_skew

checks-clock-skew:
	@rm -rf $(skew_out) $(skew_out).txt && mkdir -p $(skew_out)
	@for level in $(CHECK_LEVELS); do for corner in $(SKEW_CORNERS); do \
	    name=$(skew_out)/$${level}_$$corner; \
	    REPORT=$$name.txt SKEW_LIMIT_PS=$(CHECK_SKEW_LIMIT_PS) \
	        $(call flat_env,$$level,$$corner,$(CHECK_PART_NETLIST),$(CHECK_PART_SPEF)) \
	        $(check_sta) scripts/clock_skew.tcl > $$name.log 2>&1 \
	        || { grep -E "^Error|^flat|^clock" $$name.log; \
	             echo "core_clk skew $$level $$corner stopped, see $$name.log, FAIL" > $$name.txt; }; \
	    tail -1 $$name.txt; \
	done; done
	@{ echo "partition $(CHECK_PART_NETLIST), parasitics $(CHECK_PART_SPEF)"; \
	   $(if $(filter dcu_top,$(CHECK_LEVELS)),echo "top       $(CHECK_TOP_NETLIST)$(comma) parasitics $(CHECK_TOP_SPEF)";) \
	   for level in $(CHECK_LEVELS); do for corner in $(SKEW_CORNERS); do \
	       echo; cat $(skew_out)/$${level}_$$corner.txt; done; done; echo; } > $(skew_out).txt
	@if grep -q "^core_clk skew .*FAIL$$" $(skew_out).txt; then echo "CLOCK SKEW FAIL" >> $(skew_out).txt; \
	 else echo "CLOCK SKEW PASS" >> $(skew_out).txt; fi
	@tail -1 $(skew_out).txt
	@tail -1 $(skew_out).txt | grep -q PASS

# A partition with every second tree buffer at the slowest size must fail
# alone and, once a top is given, joined
skew_test := $(CHECK_OUT)/clock_skew_test

checks-clock-skew-test:
	@rm -rf $(skew_test) && mkdir -p $(skew_test)
	python3 $(check_cases)/weak_clock_tree.py $(CHECK_PART_NETLIST) $(skew_test)/weak_tree.v
	! $(check_make) checks-clock-skew CHECK_OUT=$(skew_test)/out SKEW_CORNERS=SS \
	    CHECK_PART_NETLIST=$(skew_test)/weak_tree.v > $(skew_test)/weak_tree.txt 2>&1
	$(foreach level,$(CHECK_LEVELS),grep -q "^core_clk skew $(level) SS [0-9.]* ps, limit 100.0 ps, FAIL$$" \
	    $(skew_test)/out/clock_skew.txt &&) true
	@echo "checks-clock-skew-test: the weakened partition tree failed at $(CHECK_LEVELS)"

# ==============================================================================
# Flat timing
# ==============================================================================

# Sessions run one after another on the set threads. A session that stops
# is listed as a failure, and the others still run.
flat_out := $(CHECK_OUT)/flat_timing

checks-flat-timing:
	@rm -rf $(flat_out) $(flat_out).txt && mkdir -p $(flat_out)
	@for session in $(FLAT_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; name=$(flat_out)/$${mode}_$$corner; \
	    MODE=$$mode REPORT=$$name $(call flat_env,dcu_top,$$corner,$(CHECK_PART_NETLIST),$(CHECK_PART_SPEF)) \
	        $(check_sta) scripts/flat_timing.tcl > $$name.log 2>&1 \
	        || { grep -E "^Error|^flat|^SDC|^check_setup|^Warning: There" $$name.log; \
	             printf "%-8s %-3s stopped, see %s.log  FAIL\n" $$mode $$corner $$name > $$name.txt; }; \
	    tail -1 $$name.txt; \
	done
	@{ echo "partition $(CHECK_PART_NETLIST), parasitics $(CHECK_PART_SPEF)"; \
	   echo "top       $(CHECK_TOP_NETLIST), parasitics $(CHECK_TOP_SPEF)"; \
	   echo "SRAM paths rest on the typical view of fakeram_256x64 with a 10% derate and are estimates"; \
	   echo; printf "%-8s %-3s %-6s %9s %11s %9s %8s %11s %9s %9s %9s\n" mode "" check "WNS ps" "TNS ps" \
	       endpoints failing partitions top boundary SRAM; \
	   for session in $(FLAT_SESSIONS); do cat $(flat_out)/$${session/:/_}.txt; done; echo; } > $(flat_out).txt
	@if grep -q "FAIL$$" $(flat_out).txt; then echo "FLAT TIMING FAIL" >> $(flat_out).txt; \
	 else echo "FLAT TIMING PASS" >> $(flat_out).txt; fi
	@tail -1 $(flat_out).txt
	@tail -1 $(flat_out).txt | grep -q PASS

# Partition parasitics at four times their resistance and capacitance must
# fail setup inside the partitions, and a missing SPEF and an unlinked
# partition must stop the run
flat_test := $(CHECK_OUT)/flat_timing_test

checks-flat-timing-test:
	@rm -rf $(flat_test) && mkdir -p $(flat_test)/slow_spef
	python3 $(check_cases)/scale_spef.py 4 $(CHECK_PART_SPEF)/SS.spef $(flat_test)/slow_spef/SS.spef
	! $(check_make) checks-flat-timing CHECK_OUT=$(flat_test)/slow FLAT_SESSIONS=func:SS \
	    CHECK_PART_SPEF=$(flat_test)/slow_spef > $(flat_test)/slow.txt 2>&1
	awk '$$1 == "func" && $$2 == "SS" && $$8 < 0 && $$NF == "FAIL" {found = 1} END {exit !found}' \
	    $(flat_test)/slow/flat_timing.txt
	! $(check_make) checks-flat-timing CHECK_OUT=$(flat_test)/missing FLAT_SESSIONS=func:SS \
	    CHECK_PART_SPEF=$(flat_test)/none > $(flat_test)/missing.txt 2>&1
	grep -q "none/SS.spef is missing or empty" $(flat_test)/missing.txt
	! $(check_make) checks-flat-timing CHECK_OUT=$(flat_test)/unlinked FLAT_SESSIONS=func:SS \
	    CHECK_PART_NETLIST=$(CHECK_TOP_NETLIST) > $(flat_test)/unlinked.txt 2>&1
	grep -q "link_design dcu_top gave .*module dcu_part not found" $(flat_test)/unlinked.txt
	@echo "checks-flat-timing-test: slow parasitics failed setup inside the partitions, a missing SPEF and an unlinked partition stopped the run"
