# Leeward-VIU build

include tools/tools.mk

.DEFAULT_GOAL := place

BUILD_DIR ?= build/flow
RTL_DIR ?= rtl
export RTL_DIR
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(BUILD_DIR)/platform
export RESULTS_DIR := $(BUILD_DIR)/results
export REPORTS_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
HASH_DIR := $(BUILD_DIR)/hash

CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
RTL := $(sort $(wildcard $(RTL_DIR)/*.v))
LOAD := flow/load.tcl flow/settings/synthesis.tcl

# Content stamps, which change only when a file's content does
stamps = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $* > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

FORCE:

# Run one stage with its log and run time
define run_stage
	@mkdir -p $(LOG_DIR) $(RESULTS_DIR) $(REPORTS_DIR)
	@echo "$(1): running, log in $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/stage_times.txt
endef

.PHONY: setup synth floorplan power-grid scan-swap global-place scan-stitch place check-floorplan print-pnr print-viewer tools-check

setup: $(RESULTS_DIR)/0_setup.done
synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb
power-grid: $(RESULTS_DIR)/2_2_power_grid.odb
scan-swap: $(RESULTS_DIR)/3_scan_swap.odb
global-place: $(RESULTS_DIR)/4_1_global_place.odb
scan-stitch: $(RESULTS_DIR)/4_2_scan_stitch.odb
place: $(RESULTS_DIR)/4_3_place.odb

$(RESULTS_DIR)/0_setup.done: $(call stamps,flow/setup.tcl)
	$(call run_stage,0_setup,tclsh flow/setup.tcl $(PLATFORM_DIR))
	@touch $@

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/0_setup.done \
		$(call stamps,tools/synth.tcl flow/settings/synthesis.tcl $(CONSTRAINTS) $(RTL))
	$(call run_stage,1_synth,$(SYNTH))

$(RESULTS_DIR)/2_1_floorplan.odb: $(RESULTS_DIR)/1_synth.v \
		$(call stamps,flow/floorplan.tcl flow/settings/floorplan.tcl $(LOAD) $(CONSTRAINTS))
	$(call run_stage,2_1_floorplan,$(PNR) flow/floorplan.tcl)

$(RESULTS_DIR)/2_2_power_grid.odb: $(RESULTS_DIR)/2_1_floorplan.odb \
		$(call stamps,flow/power_grid.tcl flow/settings/power_grid.tcl $(LOAD))
	$(call run_stage,2_2_power_grid,$(PNR) flow/power_grid.tcl)

$(RESULTS_DIR)/3_scan_swap.odb: $(RESULTS_DIR)/2_2_power_grid.odb \
		$(call stamps,flow/scan_swap.tcl flow/settings/scan.tcl $(LOAD))
	$(call run_stage,3_scan_swap,$(PNR) flow/scan_swap.tcl)

$(RESULTS_DIR)/4_1_global_place.odb: $(RESULTS_DIR)/3_scan_swap.odb \
		$(call stamps,flow/global_place.tcl flow/settings/placement.tcl flow/settings/floorplan.tcl $(LOAD) $(CONSTRAINTS))
	$(call run_stage,4_1_global_place,$(PNR) flow/global_place.tcl)

$(RESULTS_DIR)/4_2_scan_stitch.odb: $(RESULTS_DIR)/4_1_global_place.odb \
		$(call stamps,flow/scan_stitch.tcl flow/settings/scan.tcl $(LOAD))
	$(call run_stage,4_2_scan_stitch,$(PNR) flow/scan_stitch.tcl)

$(RESULTS_DIR)/4_3_place.odb: $(RESULTS_DIR)/4_2_scan_stitch.odb \
		$(call stamps,flow/place.tcl flow/settings/placement.tcl flow/settings/floorplan.tcl $(LOAD) $(CONSTRAINTS))
	$(call run_stage,4_3_place,$(PNR) flow/place.tcl)

LOAD_CORNERS := flow/load_corners.tcl flow/settings/synthesis.tcl flow/stage_reports.tcl
CLOCK_SETTINGS := flow/settings/clock_tree.tcl flow/settings/floorplan.tcl flow/settings/placement.tcl
ROUTE_SETTINGS := flow/settings/routing.tcl flow/settings/clock_tree.tcl flow/settings/floorplan.tcl

.PHONY: clock-tree global-route detail-route eco finish gds

clock-tree: $(RESULTS_DIR)/5_1_clock_tree.odb
global-route: $(RESULTS_DIR)/5_2_global_route.odb
detail-route: $(RESULTS_DIR)/5_3_detail_route.odb
eco: $(RESULTS_DIR)/5_4_eco.odb
finish: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/5_1_clock_tree.odb: $(RESULTS_DIR)/4_3_place.odb \
		$(call stamps,flow/clock_tree.tcl flow/scan_restitch.tcl flow/settings/scan.tcl $(CLOCK_SETTINGS) $(LOAD_CORNERS) $(CONSTRAINTS) $(SETUP_REPAIR_HOOK))
	$(call run_stage,5_1_clock_tree,$(PNR) flow/clock_tree.tcl)

$(RESULTS_DIR)/5_2_global_route.odb: $(RESULTS_DIR)/5_1_clock_tree.odb \
		$(call stamps,flow/global_route.tcl $(ROUTE_SETTINGS) $(LOAD_CORNERS) $(CONSTRAINTS) $(SETUP_REPAIR_HOOK))
	$(call run_stage,5_2_global_route,$(PNR) flow/global_route.tcl)

$(RESULTS_DIR)/5_3_detail_route.odb: $(RESULTS_DIR)/5_2_global_route.odb \
		$(call stamps,flow/detail_route.tcl $(ROUTE_SETTINGS) $(LOAD_CORNERS) $(CONSTRAINTS) $(WIRING_CHECK_HOOK))
	$(call run_stage,5_3_detail_route,$(PNR) flow/detail_route.tcl)

$(RESULTS_DIR)/5_4_eco.odb: $(RESULTS_DIR)/5_3_detail_route.odb \
		$(call stamps,flow/eco.tcl $(ROUTE_SETTINGS) $(LOAD_CORNERS) $(CONSTRAINTS) $(WIRING_CHECK_HOOK) $(ROUTED_REPAIR_HOOK))
	$(call run_stage,5_4_eco,$(PNR) flow/eco.tcl)

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: $(RESULTS_DIR)/5_4_eco.odb \
		$(call stamps,flow/finish.tcl $(ROUTE_SETTINGS) $(LOAD_CORNERS) $(CONSTRAINTS))
	$(call run_stage,6_finish,$(PNR) flow/finish.tcl)

# Merge the cell layouts into the final layout; the macros have none
LAYOUT_VIEWS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_LAYOUTS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(call stamps,flow/merge_gds.py)
	$(call run_stage,6_gds,$(GDS_MERGE) flow/merge_gds.py -rd def_file=$(RESULTS_DIR)/6_final.def \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_VIEWS)" -rd gds="$(CELL_LAYOUTS)" \
		-rd allow_empty='fakeregfile_.*' -rd out=$@)

# Extraction of the routed layout for the block views, as the sign-off run
# extracts it
$(RESULTS_DIR)/6_final_views.spef: $(RESULTS_DIR)/6_final.def $(call stamps,flow/extract_views.tcl)
	$(call run_stage,6_extract_views,$(EXTRACTOR) flow/extract_views.tcl)

# Block views for the top level, one corner a run; the slow run writes the LEF
ABSTRACT_INPUTS := flow/abstract.tcl flow/derate_view.py flow/view_top.tcl scripts/abstract_top.v \
	flow/settings/synthesis.tcl constraints/abstract.sdc \
	constraints/core_clock.sdc constraints/boundary.sdc constraints/derate.sdc

.PHONY: abstracts

abstracts: $(RESULTS_DIR)/leeward_viu_ss.lib $(RESULTS_DIR)/leeward_viu_ff.lib

$(RESULTS_DIR)/leeward_viu_%.lib: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final_views.spef $(call stamps,$(ABSTRACT_INPUTS))
	$(call run_stage,7_abstract_$*,VIEW_CORNER=$* VIEW_TIMER="$(TIMER)" $(PNR) flow/abstract.tcl)

$(RESULTS_DIR)/leeward_viu.lef: $(RESULTS_DIR)/leeward_viu_ss.lib

# Reports and the picture of the final layout
.PHONY: clock-report check-final layout-picture

clock-report: $(RESULTS_DIR)/6_final.odb
	PNR="$(PNR)" scripts/clock_report.sh $<

check-final: $(RESULTS_DIR)/6_final.odb
	PNR="$(PNR)" scripts/check_floorplan.sh $<

layout-picture: $(RESULTS_DIR)/6_final.def
	VIEWER="$(VIEWER)" scripts/layout_picture.sh $< doc/layout.png

# Timing margin by interface on the final layout, with the extraction and
# timing of a sign-off run of that same layout
SIGNOFF_RUN ?= build/signoff/closing

.PHONY: interface-timing

interface-timing: $(RESULTS_DIR)/6_final.odb
	PNR="$(PNR)" scripts/interface_timing.sh $< $(SIGNOFF_RUN)/parasitics $(SIGNOFF_RUN)/timing

# Delay from rst_n falling to the gated ready and valid outputs, at ss on the
# same sign-off run's extraction
RESET_SPEF ?= $(SIGNOFF_RUN)/parasitics/SS.spef

.PHONY: reset-delay reset-delay-fault

reset-delay: $(RESULTS_DIR)/6_final.odb
	@mkdir -p build/reset_delay
	RESET_DB=$< RESET_SPEF=$(RESET_SPEF) RESET_PLATFORM=$(PLATFORM_DIR) $(PNR) scripts/reset_output_delay.tcl > build/reset_delay/reset_delay.log 2>&1; \
		status=$$?; grep "^reset_output_delay:" build/reset_delay/reset_delay.log; \
		grep -q "^reset_output_delay: PASS" build/reset_delay/reset_delay.log && [ $$status -eq 0 ]

# The same with the bound cut to 400 ps, which every output misses
reset-delay-fault: $(RESULTS_DIR)/6_final.odb
	@mkdir -p build/reset_delay
	RESET_DB=$< RESET_SPEF=$(RESET_SPEF) RESET_PLATFORM=$(PLATFORM_DIR) RESET_BOUND=400 $(PNR) scripts/reset_output_delay.tcl > build/reset_delay/fault.log 2>&1; \
		grep "^reset_output_delay:" build/reset_delay/fault.log; \
		grep -q "^reset_output_delay: FAIL, an output misses its bound" build/reset_delay/fault.log

# Chains of hold buffers by launch and capture, at ff on the extraction of
# the same sign-off run
HOLD_DB ?= $(RESULTS_DIR)/6_final.odb
HOLD_SPEF ?= $(SIGNOFF_RUN)/parasitics/FF.spef
HOLD_DIR ?= build/hold_chains

.PHONY: hold-chains

hold-chains: THREADS = 4
hold-chains: $(HOLD_DB) $(HOLD_SPEF)
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_DIR) PNR="$(PNR)" scripts/hold_chains.sh

# Hand-off views for the SoC, from the routed layout that the sign-off run
# SIGNOFF_RUN signed. HANDOFF_ALLOW_UNSIGNED=1 hands off a layout that it did
# not sign, and the manifest says so.
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_ALLOW_UNSIGNED ?= 0
HANDOFF_NO_GDS ?= 0
SCAN_RECORD ?= $(RESULTS_DIR)
HANDOFF_INPUTS = $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v \
	$(if $(filter 1,$(HANDOFF_NO_GDS)),,$(RESULTS_DIR)/6_final.gds) \
	$(RESULTS_DIR)/leeward_viu.lef $(RESULTS_DIR)/leeward_viu_ss.lib $(RESULTS_DIR)/leeward_viu_ff.lib \
	$(SIGNOFF_RUN)/report.json
HANDOFF_VARIABLES = RESULTS_DIR=$(RESULTS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	SCAN_RECORD=$(SCAN_RECORD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LOGS=$(HANDOFF_LOGS) \
	HANDOFF_ALLOW_UNSIGNED=$(HANDOFF_ALLOW_UNSIGNED) HANDOFF_NO_GDS=$(HANDOFF_NO_GDS) LATENCY_RUN=$(LATENCY_RUN)
LATENCY_RUN ?= $(SIGNOFF_RUN)
LATENCY_OPTIONS = $(if $(filter 1,$(HANDOFF_ALLOW_UNSIGNED)),--allow-unsigned)

.PHONY: handoff check-views handoff-faults

handoff: THREADS = 4
handoff: $(HANDOFF_INPUTS) scripts/latency_table.py
	$(HANDOFF_VARIABLES) PNR="$(PNR)" scripts/handoff.sh
	scripts/latency_table.py $(LATENCY_RUN)/report.json --commit $$(git rev-parse HEAD) \
		$(LATENCY_OPTIONS) --out $(HANDOFF_DIR)/port_latency.rst
	$(HANDOFF_VARIABLES) scripts/handoff_manifest.sh

# Read the views back in the open tools, as the SoC reads them
check-views:
	HANDOFF_DIR=$(HANDOFF_DIR) RESULTS_DIR=$(RESULTS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		LAYOUT_READER="$(LAYOUT_READER)" TIMER="$(TIMER)" scripts/check_views.sh

# Each hand-off check on a broken copy of its input, which it has to stop
handoff-faults: THREADS = 4
handoff-faults:
	$(HANDOFF_VARIABLES) FAULTS_DIR=build/handoff_faults PNR="$(PNR)" \
		LAYOUT_READER="$(LAYOUT_READER)" TIMER="$(TIMER)" tests/handoff/run_faults.sh

# Port latency table of a sign-off run, and the same on a copy of a report
# without the load latency, which has to fail
LATENCY_DIR := build/latency_table

.PHONY: latency-table check-latency-table-fault

latency-table:
	scripts/latency_table.py $(SIGNOFF_RUN)/report.json --commit $$(git rev-parse HEAD) \
		--out $(LATENCY_DIR)/$(notdir $(SIGNOFF_RUN)).rst

check-latency-table-fault:
	@mkdir -p $(LATENCY_DIR)
	@if scripts/latency_table.py tests/cases/report_without_load_latency.json --commit 416a4a9 \
			> $(LATENCY_DIR)/fault.log 2>&1; then \
		echo "latency_table: the report without the load latency was accepted"; exit 1; \
	fi
	@grep "lacks figures bench_load_latency_cycles" $(LATENCY_DIR)/fault.log || \
		{ echo "latency_table: the report failed for another reason, see $(LATENCY_DIR)/fault.log"; exit 1; }
	@echo "latency_table: report without the load latency refused"

# Block views timed at a top level against the flat timing of each port
# group, which fails on a group that reads over 1 ps better or over 10 ps
# worse than flat timing, and the same on flat tables without west_out,
# which has to fail
ABSTRACT_FLAT ?= build/interface_timing
ABSTRACT_FAULT := build/abstract_correlation_fault

.PHONY: abstract-correlation abstract-correlation-fault

abstract-correlation: $(RESULTS_DIR)/leeward_viu_ss.lib $(RESULTS_DIR)/leeward_viu_ff.lib $(RESULTS_DIR)/6_final.v
	scripts/abstract_correlation.sh $(RESULTS_DIR) $(RESULTS_DIR)/6_final.v $(SIGNOFF_RUN)/parasitics $(ABSTRACT_FLAT)

abstract-correlation-fault: $(RESULTS_DIR)/leeward_viu_ss.lib $(RESULTS_DIR)/leeward_viu_ff.lib $(RESULTS_DIR)/6_final.v
	@mkdir -p $(ABSTRACT_FAULT)
	@if ABSTRACT_OUT=$(ABSTRACT_FAULT) scripts/abstract_correlation.sh $(RESULTS_DIR) $(RESULTS_DIR)/6_final.v \
			$(SIGNOFF_RUN)/parasitics tests/cases/flat_tables_without_west_out > $(ABSTRACT_FAULT).log 2>&1; then \
		echo "abstract_correlation: the flat tables without west_out were accepted"; exit 1; \
	fi
	@grep "group west_out missing" $(ABSTRACT_FAULT).log || \
		{ echo "abstract_correlation: stopped for another reason, see $(ABSTRACT_FAULT).log"; exit 1; }
	@echo "abstract_correlation: flat tables without west_out refused"

# The same on the views as the model writer gives them, before the derates
# of flow/derate_view.py, which are the views of release 1.0: their east
# outputs read better than flat timing and have to fail the window
ABSTRACT_WINDOW_FAULT := build/abstract_window_fault

.PHONY: abstract-window-fault

abstract-window-fault: $(RESULTS_DIR)/leeward_viu_ss.lib $(RESULTS_DIR)/leeward_viu_ff.lib $(RESULTS_DIR)/6_final.v
	@rm -rf $(ABSTRACT_WINDOW_FAULT)
	@mkdir -p $(ABSTRACT_WINDOW_FAULT)/views
	@for corner in ss ff; do \
		cp $(RESULTS_DIR)/leeward_viu_$$corner.underated.lib $(ABSTRACT_WINDOW_FAULT)/views/leeward_viu_$$corner.lib || exit 1; \
	done
	@if ABSTRACT_UNCREDITED=1 ABSTRACT_OUT=$(ABSTRACT_WINDOW_FAULT)/run scripts/abstract_correlation.sh $(ABSTRACT_WINDOW_FAULT)/views \
			$(RESULTS_DIR)/6_final.v $(SIGNOFF_RUN)/parasitics $(ABSTRACT_FLAT) > $(ABSTRACT_WINDOW_FAULT).log 2>&1; then \
		echo "abstract_correlation: the underated views were accepted"; exit 1; \
	fi
	@grep "outside the window, .*east_out" $(ABSTRACT_WINDOW_FAULT).log || \
		{ echo "abstract_correlation: stopped for another reason, see $(ABSTRACT_WINDOW_FAULT).log"; exit 1; }
	@echo "abstract_correlation: underated views refused"

# Every stage from a clean checkout, the project's layout checks, one whole
# sign-off run and the hand-off views, at a pinned thread count
SIGNOFF_OUT ?= build/signoff/release
SIGNOFF_THREADS ?= 8

.PHONY: signoff

signoff:
	$(MAKE) gds abstracts THREADS=$(SIGNOFF_THREADS)
	$(MAKE) check-final clock-report THREADS=$(SIGNOFF_THREADS)
	$(MAKE) scan-shift NETLIST=build/scan_shift/6_final.v
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/leeward_viu.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -3 $(SIGNOFF_OUT).log; [ $$status -eq 0 ]
	$(MAKE) interface-timing reset-delay hold-chains SIGNOFF_RUN=$(SIGNOFF_OUT)
	$(MAKE) abstract-correlation SIGNOFF_RUN=$(SIGNOFF_OUT)
	$(MAKE) handoff check-views SIGNOFF_RUN=$(SIGNOFF_OUT)
	@scripts/signoff_verdict.py $(SIGNOFF_OUT) $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds | tail -1
	@grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT).log || { echo "signoff: not signed off, see $(SIGNOFF_OUT).log"; exit 1; }
	@grep "^SIGNOFF" $(SIGNOFF_OUT).log

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(RESULTS_DIR)/4_3_place.odb
	PNR="$(PNR)" scripts/check_floorplan.sh $(RESULTS_DIR)/4_3_place.odb

print-pnr:
	@echo $(PNR)

print-viewer:
	@echo $(VIEWER)

tools-check:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)

# Unit tests and the four-state reset check
export VIU_SIM := $(SIM_RUN)

.PHONY: bench unit-tests reset-x

bench:
	tests/run_bench.sh --four-state

unit-tests:
	tests/unit/run_macro_model.sh
	VIU_MUL_LANES=16 tests/unit/run_exec.sh

reset-x:
	tests/xcheck/run_reset_x.sh

# Reset cone of the macro write registers, and the same check on a copy of
# the RTL whose write address registers take the reset, which has to fail
WRITE_RESET_FAULT := build/write_reset_fault

.PHONY: check-write-reset check-write-reset-fault

check-write-reset: $(RESULTS_DIR)/1_synth.v
	PNR="$(PNR)" scripts/check_write_reset.sh $<

check-write-reset-fault: $(RESULTS_DIR)/0_setup.done
	rm -rf $(WRITE_RESET_FAULT)
	mkdir -p $(WRITE_RESET_FAULT)
	cp -r rtl $(WRITE_RESET_FAULT)/rtl
	patch -s -d $(WRITE_RESET_FAULT) -p1 < tests/cases/write_address_reset.patch
	$(MAKE) -s synth RTL_DIR=$(WRITE_RESET_FAULT)/rtl BUILD_DIR=$(WRITE_RESET_FAULT)/flow
	@if PNR="$(PNR)" scripts/check_write_reset.sh $(WRITE_RESET_FAULT)/flow/results/1_synth.v; then \
		echo "check_write_reset: the planted fault was not caught"; exit 1; \
	else \
		echo "check_write_reset: planted fault caught"; \
	fi

# Floorplan of a netlist grown by 2,000 flops, which has to stop at the
# utilization bound of the frozen core
OUTLINE_FAULT := build/outline_fault

.PHONY: check-outline-fault

check-outline-fault: $(RESULTS_DIR)/1_synth.v
	rm -rf $(OUTLINE_FAULT)
	mkdir -p $(OUTLINE_FAULT)/results $(OUTLINE_FAULT)/reports
	awk -v count=2000 -f tests/grow_netlist.awk $< > $(OUTLINE_FAULT)/results/1_synth.v
	@if RESULTS_DIR=$(OUTLINE_FAULT)/results REPORTS_DIR=$(OUTLINE_FAULT)/reports \
			$(PNR) flow/floorplan.tcl > $(OUTLINE_FAULT)/floorplan.log 2>&1; then \
		echo "floorplan: the grown netlist was not stopped"; exit 1; \
	fi
	@grep "floorplan: utilization" $(OUTLINE_FAULT)/floorplan.log || \
		{ echo "floorplan: the grown netlist stopped for another reason, see $(OUTLINE_FAULT)/floorplan.log"; exit 1; }
	@echo "floorplan: grown netlist stopped at the bound"

# Mutants of the review-case fixes and issue rules, each caught by its directed bench run,
# and the same check on a comment-only patch, which it has to report missed
.PHONY: review-mutants review-mutants-fault

review-mutants:
	tests/run_review_mutants.sh tests/cases/review_mutants.txt

review-mutants-fault:
	@if tests/run_review_mutants.sh tests/cases/review_mutants_fault.txt; then \
		echo "review_mutants: the comment-only patch was counted as caught"; exit 1; \
	else \
		echo "review_mutants: comment-only patch reported missed"; \
	fi

# Netlists of the layout databases and the scan shift check
NETLIST_DIR := build/scan_shift
NETLIST ?= $(NETLIST_DIR)/4_3_place.v

.PHONY: netlist-placed scan-shift

netlist-placed: $(NETLIST_DIR)/4_3_place.v

$(NETLIST_DIR)/%.v: THREADS = 4
$(NETLIST_DIR)/%.v: $(RESULTS_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl

scan-shift: $(NETLIST)
	SCAN_RECORD=$(RESULTS_DIR) tests/scan/run_scan_shift.sh $(NETLIST)

# Equivalence of a netlist with the RTL
include tools/equiv.mk

EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= $(RESULTS_DIR)/1_synth.v
EQUIV_STAGES ?= $(RESULTS_DIR)/1_synth_stages
EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))

.PHONY: equiv equiv-fault equiv-placed

equiv: $(EQUIV_NETLIST) $(RESULTS_DIR)/1_synth.v
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR)/$(EQUIV_NAME) $(EQUIV_STAGES)

# The check has to fail on a copy with one gate changed
equiv-fault: $(EQUIV_NETLIST) $(RESULTS_DIR)/1_synth.v
	$(EQUIV_FAULT_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR)/faults/$(EQUIV_NAME).v $(EQUIV_DIR)/fault_$(EQUIV_NAME) $(EQUIV_STAGES)

equiv-placed:
	$(MAKE) equiv EQUIV_NETLIST=$(EQUIV_DIR)/netlists/4_3_place.v EQUIV_CLAIM=$(EQUIV_CLAIM_PLACED)

$(EQUIV_DIR)/netlists/%.v: THREADS = 4
$(EQUIV_DIR)/netlists/%.v: $(RESULTS_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl

# The RTL against that of release 1.0 (commit e1645a2) with the pair hold
# register's reload applied, at the ports, so that the macro clocks' gates
# are proved to change nothing; it has to fail on a copy whose read clock
# gate takes the write enable
RTL_EQUIV_BASE ?= e1645a2
RTL_EQUIV_BASE_PATCH ?= tests/cases/pair_hold_reload.patch
RTL_EQUIV_FAULT ?= tests/cases/macro_read_gate_on_write_enable.patch
.PHONY: equiv-rtl equiv-rtl-fault

equiv-rtl: $(RESULTS_DIR)/0_setup.done
	RTL_EQUIV_GOLDEN_PATCH=$(RTL_EQUIV_BASE_PATCH) $(RTL_EQUIV_RUN) $(RTL_EQUIV_BASE) $(EQUIV_DIR)/rtl_release

equiv-rtl-fault: $(RESULTS_DIR)/0_setup.done
	@RTL_EQUIV_GOLDEN_PATCH=$(RTL_EQUIV_BASE_PATCH) $(RTL_EQUIV_RUN) $(RTL_EQUIV_BASE) $(EQUIV_DIR)/rtl_release_fault $(RTL_EQUIV_FAULT); status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-rtl-fault: PASS, the changed read gate is not equivalent"; \
	else echo "equiv-rtl-fault: FAIL, the check ended with $$status on the changed read gate"; exit 1; fi

# Feed points of the static drop analysis, from the power grid database
.PHONY: power-feed

power-feed: $(RESULTS_DIR)/2_2_power_grid.odb scripts/power_feed.tcl
	FEED_DB=$< FEED_OUT=$(REPORTS_DIR)/power_feed.toml $(PNR) scripts/power_feed.tcl
	@cat $(REPORTS_DIR)/power_feed.toml
