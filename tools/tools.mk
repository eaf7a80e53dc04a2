# ------------------------------------------------------------------------------
#  tools.mk : tool commands and flow stage rules for fcrx
# ------------------------------------------------------------------------------
#
# Included by the top Makefile; also runs alone: make -f tools/tools.mk place
#
# Each stage keeps a hash of its inputs and runs again only when that hash
# changes, so a later stage restarts from the database of the stage that
# changed. Placement runs with 4 threads and the later stages with
# FLOW_THREADS (8 unless given), set in their scripts.

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
PYTHON   ?= python3
TCLSH    ?= tclsh

BUILD    ?= build

# The kit and the flow platform, whose LEFs and wire values sign-off reads too
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# RTL in the order of design.json, else every file of rtl/ with the package first
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/fcrx_pkg.sv $(filter-out rtl/fcrx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

GRADE_DIR     := $(BUILD)/grade
SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
EQCHECK_DIR   := $(BUILD)/equivalence

SDC_FILES     := constraints/fcrx_func.sdc constraints/fcrx_shift.sdc constraints/fcrx_grade.sdc
FLOW_COMMON   := flow/setup.tcl flow/settings.tcl $(SDC_FILES)
TRUNK_HOOK    := tools/hooks/trunk_layers.tcl
PNR_ENV       := FLOW_GRADE=$(GRADE_DIR) FLOW_TRUNK_HOOK=$(TRUNK_HOOK)

.DELETE_ON_ERROR:
.PHONY: grade synth floorplan stitch place cell-count equivalence flow-checks \
        flow-checks-bad check-floorplan check-floorplan-bad check-floorplan-lef-bad ci-flow clean-flow FORCE \
        scan-sim scan-sim-bad xcheck xcheck-bad bench-sim bench-probes-bad

# Hash of a stage's inputs and tool version; the file is replaced only when
# the hash changes
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
#  Grade views
# ------------------------------------------------------------------------------

grade: $(GRADE_DIR)/done

$(GRADE_DIR)/inputs.sha256: FORCE
	$(call input_hash,flow/grade.tcl,ls -l $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib)

$(GRADE_DIR)/done: $(GRADE_DIR)/inputs.sha256
	$(TCLSH) flow/grade.tcl $(GRADE_DIR) > $(GRADE_DIR)/grade.log
	touch $@

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/fcrx.v

$(SYNTH_DIR)/inputs.sha256: $(GRADE_DIR)/done FORCE
	$(call input_hash,tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(GRADE_DIR)/*slow*.lib,$(GATESYN) --version)

$(SYNTH_DIR)/fcrx.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(GRADE_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/count_cells.py $@ > $(SYNTH_DIR)/cell_count.txt

cell-count: $(SYNTH_DIR)/fcrx.v
	@cat $(SYNTH_DIR)/cell_count.txt

# ------------------------------------------------------------------------------
#  Slot of release 1.2: the start of the frozen check
# ------------------------------------------------------------------------------

# The block drops into the slot of release 1.2, whose ports, pin shapes, pin
# order and outline are fixed by its floorplan stage. That stage is built
# from the 1.2 commit in a worktree of its own, with that commit's flow, and
# goes no further. The floorplan below takes its pins from there, and the
# sign-off command's frozen check compares the final layout with it.
SLOT_COMMIT ?= f65e87e
SLOT_DIR    := $(BUILD)/slot
SLOT_START  := $(SLOT_DIR)/build/floorplan/1_floorplan.def

slot-start: $(SLOT_START)

$(SLOT_START):
	@mkdir -p $(SLOT_DIR)
	git worktree prune
	rm -rf $(SLOT_DIR)/src
	git worktree add --detach --force $(SLOT_DIR)/src $(SLOT_COMMIT) > $(SLOT_DIR)/worktree.log 2>&1 \
	  || { cat $(SLOT_DIR)/worktree.log; exit 1; }
	$(MAKE) -C $(SLOT_DIR)/src --no-print-directory floorplan BUILD=$(abspath $(SLOT_DIR))/build \
	  > $(SLOT_DIR)/floorplan.log 2>&1 || { tail -20 $(SLOT_DIR)/floorplan.log; exit 1; }
	@test -s $@ || { echo "no floorplan DEF from $(SLOT_COMMIT)"; exit 1; }

.PHONY: slot-start

# ------------------------------------------------------------------------------
#  Floorplan, scan swap and power grid
# ------------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/1_floorplan.odb

$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/fcrx.v $(SLOT_START) FORCE
	$(call input_hash,$(SYNTH_DIR)/fcrx.v $(SLOT_START) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(GRADE_DIR)/*.lib,$(LAYPNR) --version)

$(FLOORPLAN_DIR)/1_floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(PNR_ENV) FLOW_NETLIST=$(SYNTH_DIR)/fcrx.v FLOW_PIN_DEF=$(SLOT_START) FLOW_OUTPUT=$(FLOORPLAN_DIR) \
	  $(LAYPNR) -exit flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }

$(FLOORPLAN_DIR)/1_floorplan.def: $(FLOORPLAN_DIR)/1_floorplan.odb

# ------------------------------------------------------------------------------
#  Placement: chains stitched after a first placement, then timing-driven
# ------------------------------------------------------------------------------

stitch: $(PLACE_DIR)/2_1_stitch.odb

$(PLACE_DIR)/stitch_inputs.sha256: $(FLOORPLAN_DIR)/1_floorplan.odb FORCE
	$(call input_hash,$(FLOORPLAN_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/report.tcl,$(LAYPNR) --version)

$(PLACE_DIR)/2_1_stitch.odb: $(PLACE_DIR)/stitch_inputs.sha256
	$(PNR_ENV) FLOW_DB=$(FLOORPLAN_DIR)/1_floorplan.odb FLOW_OUTPUT=$(PLACE_DIR) FLOW_STEP=stitch \
	  $(LAYPNR) -exit flow/place.tcl > $(PLACE_DIR)/stitch.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/stitch.log; exit 1; }

place: $(PLACE_DIR)/2_place.odb

$(PLACE_DIR)/place_inputs.sha256: $(PLACE_DIR)/2_1_stitch.odb FORCE
	$(call input_hash,$(PLACE_DIR)/2_1_stitch.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/reset_tree.tcl flow/report.tcl,$(LAYPNR) --version)

$(PLACE_DIR)/2_place.odb: $(PLACE_DIR)/place_inputs.sha256
	$(PNR_ENV) FLOW_DB=$(PLACE_DIR)/2_1_stitch.odb FLOW_OUTPUT=$(PLACE_DIR) FLOW_STEP=place \
	  $(LAYPNR) -exit flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@cat $(PLACE_DIR)/2_place_timing.rpt

$(PLACE_DIR)/2_place.def $(PLACE_DIR)/2_place.v: $(PLACE_DIR)/2_place.odb

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

# Constraints of both modes, placement, macros and supplies on the placed design
flow-checks: $(PLACE_DIR)/2_place.odb
	$(PNR_ENV) FLOW_DB=$< FLOW_SDC=constraints/fcrx_func.sdc \
	  $(LAYPNR) -exit flow/checks.tcl > $(PLACE_DIR)/checks_func.log 2>&1 \
	  || { grep -E '^(pass|FAIL|ERROR)|Error' $(PLACE_DIR)/checks_func.log; exit 1; }
	$(PNR_ENV) FLOW_DB=$< FLOW_SDC=constraints/fcrx_shift.sdc \
	  $(LAYPNR) -exit flow/checks.tcl > $(PLACE_DIR)/checks_shift.log 2>&1 \
	  || { grep -E '^(pass|FAIL|ERROR)|Error' $(PLACE_DIR)/checks_shift.log; exit 1; }
	@grep -hE '^(pass|FAIL)' $(PLACE_DIR)/checks_func.log $(PLACE_DIR)/checks_shift.log

# The same checks must refuse constraints that name a missing port
flow-checks-bad: $(PLACE_DIR)/2_place.odb
	@$(PNR_ENV) FLOW_DB=$< FLOW_SDC=tests/cases/bad_constraints.sdc \
	  $(LAYPNR) -exit flow/checks.tcl > $(PLACE_DIR)/checks_bad.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|ERROR)' $(PLACE_DIR)/checks_bad.log; \
	  if [ $$status -eq 1 ]; then echo "flow checks refused the bad constraints, as they must"; \
	  else echo "flow checks gave $$status on bad constraints"; exit 1; fi

# With CHECK_LEF the block's abstract is checked too; the sign-off run sets
# it to the hand-off LEF
CHECK_LEF ?=
signoff: export CHECK_LEF = $(HANDOFF_DIR)/fcrx.lef

check-floorplan: $(PLACE_DIR)/2_place.odb $(FLOORPLAN_DIR)/1_floorplan.odb $(CHECK_LEF)
	CHECK_DEF=$(PLACE_DIR)/2_place.def CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DIR)/1_floorplan.def \
	  $(if $(CHECK_LEF),CHECK_LEF=$(CHECK_LEF)) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|ERROR)|check_floorplan|Error' $(PLACE_DIR)/check_floorplan.log; exit $$status

# The floorplan check must refuse a tiny layout that breaks its rules
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@CHECK_DEF=tests/cases/bad_floorplan.def CHECK_FLOORPLAN_DEF=tests/cases/bad_floorplan.def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|ERROR)|check_floorplan' $(BUILD)/check_floorplan_bad.log; \
	  if [ $$status -eq 1 ]; then echo "floorplan check refused the bad layout, as it must"; \
	  else echo "floorplan check gave $$status on the bad layout"; exit 1; fi

# The same check must refuse an abstract with host_irq off its edge, and one
# with host_irq off its layer; a refusal for any other reason does not count
check-floorplan-lef-bad:
	@mkdir -p $(BUILD)
	@status=0; for case in edge layer; do \
	  CHECK_LEF=tests/cases/bad_abstract_$$case.lef \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_lef_$$case.log 2>&1; \
	  result=$$?; grep -E '^(FAIL|ERROR)|check_floorplan|Error' $(BUILD)/check_floorplan_lef_$$case.log; \
	  if [ $$result -eq 1 ] && grep -q '^FAIL .*host_irq' $(BUILD)/check_floorplan_lef_$$case.log \
	     && [ $$(grep -c '^FAIL' $(BUILD)/check_floorplan_lef_$$case.log) -eq 1 ] \
	     && ! grep -q 'Error' $(BUILD)/check_floorplan_lef_$$case.log; then \
	    echo "floorplan check refused bad_abstract_$$case.lef, as it must"; \
	  else echo "floorplan check gave $$result on bad_abstract_$$case.lef"; status=1; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
#  Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, hence the real path
equivalence: $(PLACE_DIR)/2_place.odb
	mkdir -p $(EQCHECK_DIR)
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) $(TCLSH) tools/eqcheck_job.tcl \
	  $$(realpath $(EQCHECK_DIR)) $(PLACE_DIR)/2_place.v $(SYNTH_DIR)/stages \
	  $(GRADE_DIR) $(RTL_FILES) > $(BUILD)/equivalence.log 2>&1 \
	  || { tail -12 $(BUILD)/equivalence.log; exit 1; }
	@tail -3 $(BUILD)/equivalence.log

# ------------------------------------------------------------------------------
#  Simulation: scan shift through every chain, unknowns after reset
# ------------------------------------------------------------------------------

POPPY        ?= poppy
SIM_TIMEOUT  ?= 300
SIM_FLAGS    := -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4

# Kit models, read in place; the SRAM wrappers call the behavioral cores
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
KIT_MODELS   := $(addprefix -v ,$(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
                  $(MACROS:%=$(SRAM_VERILOG)/%.v) \
                  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

SCAN_DIR     := $(BUILD)/scan_sim
XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_RTL   ?= $(RTL_FILES)

# Netlist of the latest stage one folder below $(BUILD), by stage number
SCAN_NETLIST  ?= $(or $(firstword $(foreach stage,9 8 7 6 5 4 3 2,$(wildcard $(BUILD)/*/$(stage)_*.v))),$(PLACE_DIR)/2_place.v)
SCAN_REPORT   ?= $(PLACE_DIR)/stitch.log
SCAN_BAD_FLOP ?= 5000

# $(1) netlist, $(2) log
define scan_run
timeout $(SIM_TIMEOUT) $(POPPY) sim $(SIM_FLAGS) $(KIT_MODELS) rtl/fcrx_pkg.sv $(1) \
	  tb/scan/fcrx_scan_tb.sv --top fcrx_scan_tb +chains=$(SCAN_DIR)/chains.txt > $(2) 2>&1
endef

# $(1) RTL files, $(2) log
define xcheck_run
timeout $(SIM_TIMEOUT) $(POPPY) sim $(SIM_FLAGS) $(KIT_MODELS) $(1) \
	  tb/xcheck/fcrx_xcheck_tb.sv --top fcrx_xcheck_tb > $(2) 2>&1
endef

$(PLACE_DIR)/stitch.log: $(PLACE_DIR)/2_1_stitch.odb

# Chain, clock and length of each chain, from the lines that the stitching prints
$(SCAN_DIR)/chains.txt: $(SCAN_REPORT)
	@mkdir -p $(@D)
	sed -n 's/^scan: chain \([0-9]*\) on \([a-z_]*\), \([0-9]*\) flops$$/\1 \2 \3/p' $< > $@
	@test -s $@ || { echo "no chain lines in $<"; exit 1; }

scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt
	@echo "scan shift simulation of $(SCAN_NETLIST)"
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/scan_sim.log); status=$$?; \
	  grep -E '^(chain|  +[0-9]|scan:|ERROR)' $(SCAN_DIR)/scan_sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan: PASS' $(SCAN_DIR)/scan_sim.log; then \
	    tail -5 $(SCAN_DIR)/scan_sim.log; echo "scan-sim failed ($$status)"; exit 1; fi

# One flop's scan input tied low in a copy of the netlist must break exactly
# one chain
scan-sim-bad: $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt
	@awk '/\.SCD\(/ && ++count == $(SCAN_BAD_FLOP) { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)") } { print }' \
	  $(SCAN_NETLIST) > $(SCAN_DIR)/bad_netlist.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/bad_netlist.v || { echo "scan-sim-bad: netlist not changed"; exit 1; }
	@$(call scan_run,$(SCAN_DIR)/bad_netlist.v,$(SCAN_DIR)/scan_sim_bad.log); status=$$?; \
	  grep -E '^(chain|  +[0-9]|scan:)' $(SCAN_DIR)/scan_sim_bad.log; \
	  if [ $$status -eq 1 ] && grep -qE '^scan: FAIL on chains [0-9]+$$' $(SCAN_DIR)/scan_sim_bad.log; then \
	    echo "scan shift refused the broken chain, as it must"; \
	  else echo "scan shift gave $$status on the broken netlist"; exit 1; fi

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_DIR)/xcheck.log); status=$$?; \
	  grep -E '^( +output| +[a-z_]+  +[0-9]|xcheck:|ERROR)' $(XCHECK_DIR)/xcheck.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(XCHECK_DIR)/xcheck.log; then \
	    tail -5 $(XCHECK_DIR)/xcheck.log; echo "xcheck failed ($$status)"; exit 1; fi

# Without its reset the core's HOLD flop starts unknown and host_irq follows it
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	@sed '/^ *hold *<= *1.b1;$$/d' rtl/fcrx_host.sv > $(XCHECK_DIR)/bad/fcrx_host.sv
	@! cmp -s rtl/fcrx_host.sv $(XCHECK_DIR)/bad/fcrx_host.sv || { echo "xcheck-bad: RTL not changed"; exit 1; }
	@$(call xcheck_run,$(RTL_FILES:rtl/fcrx_host.sv=$(XCHECK_DIR)/bad/fcrx_host.sv),$(XCHECK_DIR)/xcheck_bad.log); \
	  status=$$?; grep -E '^( +output| +[a-z_]+  +[0-9]|xcheck:|ERROR)' $(XCHECK_DIR)/xcheck_bad.log; \
	  if [ $$status -eq 1 ] && grep -q 'xcheck: host_irq is x' $(XCHECK_DIR)/xcheck_bad.log; then \
	    echo "xcheck refused the RTL without the HOLD reset, as it must"; \
	  else echo "xcheck gave $$status on the RTL without the HOLD reset"; exit 1; fi

# ------------------------------------------------------------------------------
#  Simulation: the self-checking testbench, one run per plusargs entry
# ------------------------------------------------------------------------------

BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_RUNS  := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace("+test=", "") for p in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_DIR   := $(BUILD)/bench_sim

# The probes of the line FIFO level and the page wait reach inside the
# design, which the sign-off command's bench must not do, so they are bound
# in these runs alone, and every run must print the level it measured
BENCH_PROBES := tb/fcrx_tb_probe.sv

bench-sim:
	@mkdir -p $(BENCH_DIR)
	@test -n "$(BENCH_RUNS)" || { echo "bench-sim: no runs in design.json"; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
	  timeout $(SIM_TIMEOUT) $(POPPY) sim $(SIM_FLAGS) $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    $(BENCH_PROBES) --top fcrx_tb +test=$$run > $(BENCH_DIR)/$$run.log 2>&1 || status=1; \
	  test "$$(tail -1 $(BENCH_DIR)/$$run.log)" = "BENCH PASS" || status=1; \
	  grep -q '^FIGURE line_fifo_level_max' $(BENCH_DIR)/$$run.log || status=1; \
	  echo "$$run: $$(grep -hE '^(BENCH (PASS|FAIL)|CASE .*FAIL|FIGURE (line_rate_pct|long_sequence_line_rate_pct|line_fifo_level_max|page_wait_max_cycles|header_stall_max_cycles|line_fifo_room_cutoffs|dr[0-9]+_[a-z_]+))' \
	    $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	done; exit $$status

# The level, page-wait and header-stall checks must fail when their limits
# are set below what the workload and the page-wait case reach
PROBE_CASES ?= workload +fifo_level_limit=4:line FIFO: the write side counts|segment +page_wait_bound=0:page wait: a port waited|workload +header_stall_bound=0:header waited

bench-probes-bad:
	@mkdir -p $(BENCH_DIR)
	@status=0; IFS='|' read -ra cases <<< "$(PROBE_CASES)"; for case in "$${cases[@]}"; do \
	  args=$${case%%:*}; message=$${case#*:}; run=$${args%% *}; \
	  timeout $(SIM_TIMEOUT) $(POPPY) sim $(SIM_FLAGS) $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    $(BENCH_PROBES) --top fcrx_tb +test=$$args > $(BENCH_DIR)/$$run.bad.log 2>&1; \
	  if grep -q "$$message" $(BENCH_DIR)/$$run.bad.log && grep -q '^BENCH FAIL' $(BENCH_DIR)/$$run.bad.log; then \
	    echo "$$run refused $${args#* }, as it must"; \
	  else echo "$$run did not refuse $${args#* }"; status=1; fi; \
	done; exit $$status

# The bench and probes of this commit on the RTL before the ready queue of
# four pages (run 010), with the probe of its buffer manager
OLD_RTL_COMMIT ?= c8a47ca
OLD_RTL_DIR    := $(BUILD)/old_rtl

bench-old-arbiter:
	@rm -rf $(OLD_RTL_DIR) && mkdir -p $(OLD_RTL_DIR)
	git archive $(OLD_RTL_COMMIT) rtl | tar -x -C $(OLD_RTL_DIR)
	$(MAKE) --no-print-directory bench-sim BUILD=$(OLD_RTL_DIR) \
	  RTL_FILES="$(RTL_FILES:rtl/%=$(OLD_RTL_DIR)/rtl/%)" \
	  BENCH_PROBES="$(BENCH_PROBES) tests/cases/old_page_arbiter_probe.sv"

.PHONY: bench-old-arbiter

# ------------------------------------------------------------------------------
#  Clock gate enable rates on the workload
# ------------------------------------------------------------------------------

# Every clock gate of the RTL counts the core cycles with its enable high,
# through a bound monitor, in the workload run of the testbench. The table
# gives each gate's registers from the synthesized netlist.
GATE_RATE_DIR := $(BUILD)/gate_rates

gate-rates: $(SYNTH_DIR)/fcrx.v
	@mkdir -p $(GATE_RATE_DIR)
	timeout $(SIM_TIMEOUT) $(POPPY) sim $(SIM_FLAGS) $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  scripts/gate_rates.sv --top fcrx_tb +test=workload > $(GATE_RATE_DIR)/workload.log 2>&1 \
	  || { tail -5 $(GATE_RATE_DIR)/workload.log; exit 1; }
	$(PYTHON) scripts/gate_rates.py $(GATE_RATE_DIR)/workload.log $(SYNTH_DIR)/fcrx.v \
	  > $(GATE_RATE_DIR)/gate_rates.txt || { cat $(GATE_RATE_DIR)/gate_rates.txt; exit 1; }
	@cat $(GATE_RATE_DIR)/gate_rates.txt

.PHONY: gate-rates

# ------------------------------------------------------------------------------
#  CI: the flow through placement and its checks
# ------------------------------------------------------------------------------

ci-flow: cell-count place flow-checks flow-checks-bad check-floorplan check-floorplan-bad \
         check-floorplan-lef-bad clock-report-bad trunk-report-bad equivalence \
         scan-sim scan-sim-bad xcheck xcheck-bad bench-sim bench-probes-bad \
         spare-check-placed spare-check-bad

clean-flow:
	rm -rf $(GRADE_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(EQCHECK_DIR) $(SCAN_DIR) $(XCHECK_DIR) \
	  $(BUILD)/bench_sim $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/finish $(BUILD)/gds $(BUILD)/handoff

FORCE:

# ------------------------------------------------------------------------------
#  Clock trees and timing repair
# ------------------------------------------------------------------------------

CTS_DIR := $(BUILD)/cts

cts: $(CTS_DIR)/3_cts.odb

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/2_place.odb FORCE
	$(call input_hash,$(PLACE_DIR)/2_place.odb $(FLOW_COMMON) flow/cts.tcl flow/clock_nets.tcl flow/report.tcl $(TRUNK_HOOK) $(GRADE_DIR)/clock_ndr.tcl,$(LAYPNR) --version)

$(CTS_DIR)/3_cts.odb: $(CTS_DIR)/inputs.sha256
	$(PNR_ENV) FLOW_DB=$(PLACE_DIR)/2_place.odb FLOW_OUTPUT=$(CTS_DIR) \
	  $(LAYPNR) -exit flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	  || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@cat $(CTS_DIR)/3_cts_timing.rpt

$(CTS_DIR)/3_cts.def $(CTS_DIR)/3_cts.v: $(CTS_DIR)/3_cts.odb

# ------------------------------------------------------------------------------
#  Routing: global route alone for judging a layout, then the whole route
# ------------------------------------------------------------------------------

ROUTE_DIR := $(BUILD)/route

groute: $(ROUTE_DIR)/4_1_groute.odb
route: $(ROUTE_DIR)/4_route.odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/3_cts.odb FORCE
	$(call input_hash,$(CTS_DIR)/3_cts.odb $(FLOW_COMMON) flow/route.tcl flow/report.tcl,$(LAYPNR) --version)

$(ROUTE_DIR)/4_1_groute.odb: $(ROUTE_DIR)/inputs.sha256
	$(PNR_ENV) FLOW_DB=$(CTS_DIR)/3_cts.odb FLOW_OUTPUT=$(ROUTE_DIR) FLOW_STEP=groute \
	  $(LAYPNR) -exit flow/route.tcl > $(ROUTE_DIR)/groute.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/groute.log; exit 1; }
	@grep -h 'GRT-9011' $(ROUTE_DIR)/groute.log | tail -1
	@cat $(ROUTE_DIR)/4_groute_repair_timing.rpt

$(ROUTE_DIR)/4_route.odb: $(ROUTE_DIR)/inputs.sha256
	$(PNR_ENV) FLOW_DB=$(CTS_DIR)/3_cts.odb FLOW_OUTPUT=$(ROUTE_DIR) FLOW_STEP=route \
	  $(LAYPNR) -exit flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	@grep -h 'DRT-0199' $(ROUTE_DIR)/route.log | tail -1

$(ROUTE_DIR)/4_route.def $(ROUTE_DIR)/4_route.v: $(ROUTE_DIR)/4_route.odb

# ------------------------------------------------------------------------------
#  ECO on the routed database: macro clock lead and timing on extracted wires
# ------------------------------------------------------------------------------

ECO_DIR := $(BUILD)/eco

eco: $(ECO_DIR)/5_eco.odb

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/4_route.odb FORCE
	$(call input_hash,$(ROUTE_DIR)/4_route.odb $(FLOW_COMMON) flow/eco.tcl flow/clock_nets.tcl flow/report.tcl,$(LAYPNR) --version)

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/inputs.sha256
	$(PNR_ENV) FLOW_DB=$(ROUTE_DIR)/4_route.odb FLOW_OUTPUT=$(ECO_DIR) \
	  $(LAYPNR) -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -h '^eco:' $(ECO_DIR)/eco.log | grep -v ' lead .* ns$$' || true
	@cat $(ECO_DIR)/5_eco_timing.rpt

$(ECO_DIR)/5_eco.def $(ECO_DIR)/5_eco.v: $(ECO_DIR)/5_eco.odb

# ------------------------------------------------------------------------------
#  Finish: final database, parasitics, timing views, GDS and picture
# ------------------------------------------------------------------------------

FINISH_DIR  := $(BUILD)/finish
GDS_DIR     := $(BUILD)/gds
HANDOFF_DIR := $(BUILD)/handoff
FINAL_DB    := $(ECO_DIR)/5_eco.odb
VIEW_CORNERS := slow typ fast

finish: $(FINISH_DIR)/6_final.odb

$(FINISH_DIR)/inputs.sha256: $(FINAL_DB) FORCE
	$(call input_hash,$(FINAL_DB) $(FLOW_COMMON) flow/finish.tcl flow/report.tcl,$(LAYPNR) --version)

$(FINISH_DIR)/6_final.odb: $(FINISH_DIR)/inputs.sha256
	$(PNR_ENV) FLOW_DB=$(FINAL_DB) FLOW_OUTPUT=$(FINISH_DIR) FLOW_STEP=final \
	  $(LAYPNR) -exit flow/finish.tcl > $(FINISH_DIR)/finish.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/finish.log; exit 1; }
	@cat $(FINISH_DIR)/6_final_timing.rpt


# Each corner's view in a session of its own
views: $(VIEW_CORNERS:%=$(FINISH_DIR)/fcrx_%.lib)

$(FINISH_DIR)/fcrx_%.lib: $(FINISH_DIR)/6_final.odb
	$(PNR_ENV) FLOW_DB=$< FLOW_SPEF=$(FINISH_DIR)/6_final.spef FLOW_OUTPUT=$(FINISH_DIR) \
	  FLOW_STEP=view FLOW_CORNER=$* \
	  $(LAYPNR) -exit flow/finish.tcl > $(FINISH_DIR)/view_$*.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/view_$*.log; exit 1; }

# The slow view's port arcs against flat timing of the same paths
view-arcs: $(FINISH_DIR)/fcrx_slow.lib
	FLOW_DB=$(FINISH_DIR)/6_final.odb FLOW_SPEF=$(FINISH_DIR)/6_final.spef FLOW_GRADE=$(GRADE_DIR) \
	  VIEW_SDC=$(FINISH_DIR)/view_fcrx_func.sdc VIEW_LIB=$(FINISH_DIR)/fcrx_slow.lib \
	  VIEW_MODEL=$(FINISH_DIR)/fcrx_slow_model.lib \
	  $(LAYPNR) -exit scripts/view_arcs.tcl > $(FINISH_DIR)/view_arcs.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/view_arcs.log; exit 1; }
	@grep '^view_arcs:' $(FINISH_DIR)/view_arcs.log

# Hand-off constraints of each mode, in a session of its own
$(FINISH_DIR)/fcrx_func.sdc $(FINISH_DIR)/fcrx_shift.sdc: $(FINISH_DIR)/fcrx_%.sdc: $(FINISH_DIR)/6_final.odb
	$(PNR_ENV) FLOW_DB=$< FLOW_SPEF=$(FINISH_DIR)/6_final.spef FLOW_OUTPUT=$(FINISH_DIR) \
	  FLOW_STEP=sdc FLOW_MODE=$* \
	  $(LAYPNR) -exit flow/finish.tcl > $(FINISH_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(FINISH_DIR)/sdc_$*.log; exit 1; }

# The final step writes its DEF, netlist, SPEF and LEF along with the
# database, so rules that read them depend on the database, which make
# checks again once its step has run
gds: $(GDS_DIR)/fcrx.gds

$(GDS_DIR)/fcrx.gds: $(FINISH_DIR)/6_final.odb flow/stream.py
	@mkdir -p $(@D)
	$(PYTHON) flow/stream.py $(FINISH_DIR)/6_final.def $@ > $(GDS_DIR)/stream.log 2>&1 \
	  || { tail -5 $(GDS_DIR)/stream.log; exit 1; }
	@tail -1 $(GDS_DIR)/stream.log

HANDOFF_VIEWS := fcrx.gds fcrx.lef fcrx.v fcrx.spef fcrx_func.sdc fcrx_shift.sdc fcrx_grade.sdc \
                 grade.tcl clock_trunks.rpt fcrx_spares.txt $(VIEW_CORNERS:%=fcrx_%.lib)

handoff: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%)

$(HANDOFF_DIR)/fcrx.gds: $(GDS_DIR)/fcrx.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fcrx.v: $(FINISH_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FINISH_DIR)/6_final.v $@

$(HANDOFF_DIR)/fcrx.spef: $(FINISH_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FINISH_DIR)/6_final.spef $@

$(HANDOFF_DIR)/fcrx.lef: $(FINISH_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(FINISH_DIR)/fcrx.lef $@

$(HANDOFF_DIR)/fcrx_func.sdc $(HANDOFF_DIR)/fcrx_shift.sdc $(VIEW_CORNERS:%=$(HANDOFF_DIR)/fcrx_%.lib): \
  $(HANDOFF_DIR)/%: $(FINISH_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fcrx_grade.sdc: constraints/fcrx_grade.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade.tcl: flow/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

# The trunk check's verdict belongs to the own checks, where a listed miss
# is open. The copy needs only a whole report of this database: the log must
# end in the check's summary and show no error.
$(HANDOFF_DIR)/clock_trunks.rpt: $(FINISH_DIR)/6_final.odb
	@mkdir -p $(@D)
	-@$(MAKE) --no-print-directory trunk-report > /dev/null
	@test $(FINISH_DIR)/clock_trunks.rpt -nt $(FINISH_DIR)/6_final.def \
	  && grep -q '^trunk_report:' $(FINISH_DIR)/trunk_report.log \
	  && ! grep -q '^ERROR' $(FINISH_DIR)/trunk_report.log \
	  || { echo "no whole trunk report of $(FINISH_DIR)/6_final.def"; exit 1; }
	cp $(FINISH_DIR)/clock_trunks.rpt $@

# Every spare and tie cell with its cell, cluster and place, for later ECOs
$(HANDOFF_DIR)/fcrx_spares.txt: $(FINISH_DIR)/6_final.odb scripts/spare_check.tcl
	@mkdir -p $(@D)
	SPARE_DB=$< SPARE_LIST=$@ $(LAYPNR) -no_init -exit scripts/spare_check.tcl > $(FINISH_DIR)/spare_list.log 2>&1 \
	  || { tail -5 $(FINISH_DIR)/spare_list.log; exit 1; }
	@grep '^spare_check:' $(FINISH_DIR)/spare_list.log

PICTURE_PNG := doc/fcrx_layout.png

picture: $(PICTURE_PNG)

# Cells by unit and macros from the layout tool, trunks from the DEF, drawn
# by KLayout
$(PICTURE_PNG): $(FINISH_DIR)/6_final.odb flow/picture.tcl flow/picture.py
	PICTURE_DEF=$(FINISH_DIR)/6_final.def PICTURE_SHAPES=$(FINISH_DIR)/picture_shapes.txt \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(FINISH_DIR)/picture.log 2>&1 \
	  || { tail -5 $(FINISH_DIR)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/picture.py $(FINISH_DIR)/picture_shapes.txt \
	  $(FINISH_DIR)/6_final.def $@ >> $(FINISH_DIR)/picture.log 2>&1 \
	  || { tail -5 $(FINISH_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(FINISH_DIR)/picture.log

# ------------------------------------------------------------------------------
#  Clock reports on the final layout
# ------------------------------------------------------------------------------

clock-report: $(FINISH_DIR)/6_final.odb
	CLOCK_DEF=$(FINISH_DIR)/6_final.def CLOCK_SPEF=$(FINISH_DIR)/6_final.spef CLOCK_LIBS=$(GRADE_DIR) \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(FINISH_DIR)/clock_report.log 2>&1; \
	  status=$$?; sed -n '/^clock_report:/,$$p' $(FINISH_DIR)/clock_report.log; \
	  grep '^ERROR' $(FINISH_DIR)/clock_report.log; exit $$status

# Hold into the data-store write port at the fast corner, pin by pin, on the
# parasitics of the last whole sign-off run
HOLD_SPEF ?= $(BUILD)/signoff/full/parasitics/fast_1p32V_m40C.spef

write-port-hold: $(FINISH_DIR)/6_final.odb
	HOLD_DEF=$(FINISH_DIR)/6_final.def HOLD_SPEF=$(HOLD_SPEF) \
	  $(OPENROAD) -no_init -exit scripts/write_port_hold.tcl > $(FINISH_DIR)/write_port_hold.log 2>&1; \
	  status=$$?; grep -E '^(write_port_hold|ERROR)' $(FINISH_DIR)/write_port_hold.log; exit $$status

# The two flops of the test layout lie four delay cells apart on the clock
clock-report-bad: $(GRADE_DIR)/done
	@mkdir -p $(BUILD)
	@CLOCK_DEF=tests/cases/bad_clock.def CLOCK_SDC=tests/cases/bad_clock.sdc CLOCK_LIBS=$(GRADE_DIR) \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(BUILD)/clock_report_bad.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|ERROR)|^clock_report' $(BUILD)/clock_report_bad.log; \
	  if [ $$status -eq 1 ]; then echo "clock report refused the skewed layout, as it must"; \
	  else echo "clock report gave $$status on the skewed layout"; exit 1; fi

trunk-report: $(FINISH_DIR)/6_final.odb
	TRUNK_DEF=$(FINISH_DIR)/6_final.def TRUNK_REPORT=$(FINISH_DIR)/clock_trunks.rpt TRUNK_GRADE=$(GRADE_DIR) \
	  $(OPENROAD) -no_init -exit scripts/trunk_report.tcl > $(FINISH_DIR)/trunk_report.log 2>&1; \
	  status=$$?; sed -n '/^trunk_report:/,$$p' $(FINISH_DIR)/trunk_report.log; \
	  grep '^ERROR' $(FINISH_DIR)/trunk_report.log; exit $$status

# A trunk of the test layout runs on Metal3, another at single width, a third
# 0.30 um from a signal wire, and a Metal4 branch 0.45 um from a signal wire
# over 5 um; a second branch 0.45 um beside a wire end over 0.5 um must pass
trunk-report-bad:
	@mkdir -p $(BUILD)
	@TRUNK_DEF=tests/cases/bad_trunk.def TRUNK_REPORT=$(BUILD)/clock_trunks_bad.rpt \
	  $(OPENROAD) -no_init -exit scripts/trunk_report.tcl > $(BUILD)/trunk_report_bad.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|ERROR)|^trunk_report' $(BUILD)/trunk_report_bad.log; \
	  if [ $$status -eq 1 ]; then echo "trunk report refused the bad trunks, as it must"; \
	  else echo "trunk report gave $$status on the bad trunks"; exit 1; fi

.PHONY: cts groute route eco finish views view-arcs gds handoff picture write-port-hold \
        clock-report clock-report-bad trunk-report trunk-report-bad

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------

# Logic cells of the netlist, the clusters of the plan that placement writes
# beside its database (one line each), and the register distance of the
# Specification, section 13.2
SPARE_PLAN        := $(PLACE_DIR)/2_place_spares.txt
SPARE_DISTANCE_UM ?= 320
SPARE_SETUP        = SPARE_LOGIC_CELLS=$$(awk '$$1 == "logic_cells" {print $$2}' $(SYNTH_DIR)/cell_count.txt) \
                     SPARE_CLUSTERS=$$(grep -c '^c[0-9]' $(SPARE_PLAN)) SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM)

# $(1) database, $(2) folder of the log and report
define spare_check
env SPARE_DB=$(1) SPARE_REPORT=$(2)/spares.rpt $(SPARE_SETUP) \
	  $(LAYPNR) -no_init -exit scripts/spare_check.tcl > $(2)/spare_check.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|ERROR|      )|^spare_check|Error' $(2)/spare_check.log; exit $$status
endef

spare-check: $(FINISH_DIR)/6_final.odb
	@$(call spare_check,$<,$(FINISH_DIR))

spare-check-placed: $(PLACE_DIR)/2_place.odb
	@$(call spare_check,$<,$(PLACE_DIR))

# The check must refuse the placement with cluster c03 deleted and
# spare_c05_nand2_0/A on a register's D net, naming both faults, and with
# cluster c00 deleted alone, where only the spare count and the distance may
# fail beside the missing cluster
spare-check-bad: $(PLACE_DIR)/2_place.odb
	@status=0; for case in spares spare_cluster; do \
	  log=$(PLACE_DIR)/spare_check_bad_$$case.log; \
	  env SPARE_DB=$< SPARE_EDIT=tests/cases/bad_$$case.tcl $(SPARE_SETUP) \
	    $(LAYPNR) -no_init -exit scripts/spare_check.tcl > $$log 2>&1; \
	  result=$$?; grep -E '^(FAIL|ERROR)|^spare_check|Error' $$log; \
	  if [ $$case = spares ]; then \
	    grep -q '^FAIL .*missing c03' $$log && grep -q '^FAIL .*spare_c05_nand2_0/A' $$log; \
	  else \
	    grep -q '^FAIL .*missing c00' $$log \
	      && ! grep '^FAIL' $$log | grep -qvE 'missing c00|logic cells|largest distance'; \
	  fi; named=$$?; \
	  grep -q '^spare_check: .* failures\?$$' $$log || named=1; \
	  if [ $$result -eq 1 ] && [ $$named -eq 0 ]; then \
	    echo "spare check refused bad_$$case.tcl, as it must"; \
	  else echo "spare check gave $$result on bad_$$case.tcl, faults named: $$([ $$named -eq 0 ] && echo yes || echo no)"; \
	    status=1; fi; \
	done; exit $$status

.PHONY: spare-check spare-check-placed spare-check-bad

# ------------------------------------------------------------------------------
#  Metal-only ECO with spare cells
# ------------------------------------------------------------------------------

SPARE_ECO_DIR    := $(BUILD)/spare_eco
SPARE_ECO_START  := $(FINISH_DIR)/6_final.odb
ECO_EDITS        ?= eco/spare_trial.eco
SIGNOFF          ?= signoff
SPARE_ECO_CHECKS := frozen,equiv,rtl,drc,lvs,timing

# The router cures antennas with metal alone, so that the change adds no cell
SPARE_ROUTE_OPTIONS := -bridge_antennas

# The start is the signed-off database and is never rebuilt from here, since
# the change must patch the layout that was signed off. Its hash stands among
# the inputs in place of a rule.
$(SPARE_ECO_DIR)/inputs.sha256: FORCE
	@test -f $(SPARE_ECO_START) || { echo "no start database $(SPARE_ECO_START)"; exit 1; }
	$(call input_hash,$(SPARE_ECO_START) $(ECO_EDITS) $(FLOW_COMMON) flow/spare_eco.tcl flow/report.tcl flow/clock_nets.tcl,$(LAYPNR) --version)

spare-eco: $(SPARE_ECO_DIR)/7_eco.odb

# Opens are looked for once more by metal alone, in a session of their own,
# on the start and on the result: the change must add no fault. The router
# leaves rings of wire on a few nets that a pin or touching metal closes,
# which its check lists, and those of the start are listed and not counted.
$(SPARE_ECO_DIR)/7_eco.odb: $(SPARE_ECO_DIR)/inputs.sha256
	$(PNR_ENV) FLOW_DB=$(SPARE_ECO_START) FLOW_OUTPUT=$(SPARE_ECO_DIR) ECO_EDITS=$(ECO_EDITS) \
	  FLOW_ROUTE_OPTIONS="$(SPARE_ROUTE_OPTIONS)" \
	  $(LAYPNR) -exit flow/spare_eco.tcl > $(SPARE_ECO_DIR)/spare_eco.log 2>&1 \
	  || { grep -h '^spare_eco:' $(SPARE_ECO_DIR)/spare_eco.log; tail -5 $(SPARE_ECO_DIR)/spare_eco.log; exit 1; }
	@grep -h '^spare_eco:' $(SPARE_ECO_DIR)/spare_eco.log
	@grep -h 'DRT-0199' $(SPARE_ECO_DIR)/spare_eco.log | tail -1
	@for db in start:$(SPARE_ECO_START) eco:$@; do \
	  printf 'read_db %s\nputs "check_wiring: [check_wiring -verbose] faults"\n' $${db#*:} > $(SPARE_ECO_DIR)/check_wiring_$${db%%:*}.tcl; \
	  $(LAYPNR) -exit $(SPARE_ECO_DIR)/check_wiring_$${db%%:*}.tcl > $(SPARE_ECO_DIR)/check_wiring_$${db%%:*}.log 2>&1 \
	    && grep -q '^check_wiring: [0-9]* faults' $(SPARE_ECO_DIR)/check_wiring_$${db%%:*}.log \
	    || { tail -5 $(SPARE_ECO_DIR)/check_wiring_$${db%%:*}.log; echo "check_wiring did not run on $${db#*:}"; rm -f $@; exit 1; }; \
	done
	@grep -vE '^(\[|generated-by|read |check_wiring: )' $(SPARE_ECO_DIR)/check_wiring_start.log | sort > $(SPARE_ECO_DIR)/wiring_start.txt
	@grep -vE '^(\[|generated-by|read |check_wiring: )' $(SPARE_ECO_DIR)/check_wiring_eco.log | sort > $(SPARE_ECO_DIR)/wiring_eco.txt
	@sed 's/^/check_wiring: in the start, /' $(SPARE_ECO_DIR)/wiring_start.txt
	@comm -13 $(SPARE_ECO_DIR)/wiring_start.txt $(SPARE_ECO_DIR)/wiring_eco.txt > $(SPARE_ECO_DIR)/wiring_new.txt
	@echo "check_wiring: $$(wc -l < $(SPARE_ECO_DIR)/wiring_new.txt) faults that the start does not have"
	@test ! -s $(SPARE_ECO_DIR)/wiring_new.txt || { cat $(SPARE_ECO_DIR)/wiring_new.txt; rm -f $@; exit 1; }

$(SPARE_ECO_DIR)/7_eco.def $(SPARE_ECO_DIR)/7_eco.v $(SPARE_ECO_DIR)/7_eco.spef: $(SPARE_ECO_DIR)/7_eco.odb

# Instances of the router's vias, cells VIA_Via*, in the top cell of a GDS
gds_vias = $(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  print(sum(1 for inst in layout.top_cell().each_inst() if inst.cell.name.startswith("VIA_Via")))' $(1)

spare-eco-gds: $(SPARE_ECO_DIR)/fcrx.gds

# The stream reads the DEF in its own folder, where no LEF of the block may
# lie. A GDS that lost its vias shows only warnings, so the router's vias are
# counted against those of the start's GDS.
$(SPARE_ECO_DIR)/fcrx.gds: $(SPARE_ECO_DIR)/7_eco.odb flow/stream.py
	$(PYTHON) flow/stream.py $(SPARE_ECO_DIR)/7_eco.def $@ > $(SPARE_ECO_DIR)/stream.log 2>&1 \
	  || { tail -5 $(SPARE_ECO_DIR)/stream.log; exit 1; }
	@tail -1 $(SPARE_ECO_DIR)/stream.log
	@eco=$$($(call gds_vias,$@)); start=$$($(call gds_vias,$(GDS_DIR)/fcrx.gds)); \
	  echo "spare-eco-gds: $$eco router vias, $$start in $(GDS_DIR)/fcrx.gds"; \
	  awk -v eco="$$eco" -v start="$$start" 'BEGIN { exit !(eco > 0 && eco > 0.99 * start && eco < 1.01 * start) }' \
	  || { echo "spare-eco-gds: via count off the start's"; rm -f $@; exit 1; }

# Sign-off configuration of the change: the ECO's DEF and GDS, the same
# synthesized netlist, and the start's base layers, ports, pins and outline
# frozen. The start is given as DEF, since OpenROAD cannot read the router's
# database. The spares that the edit list wires in keep their cells and
# places, so they are named in the reason and not under except, which fails
# on a name that matches no change. The block's own [frozen] section, which
# holds the slot of release 1.2, gives way to the one of the change.
$(SPARE_ECO_DIR)/fcrx.toml: signoff/fcrx.toml $(ECO_EDITS) $(SPARE_ECO_DIR)/fcrx.gds
	sed -e 's|^def *= .*|def   = "$(SPARE_ECO_DIR)/7_eco.def"|' \
	    -e 's|^gds *= .*|gds   = "$(SPARE_ECO_DIR)/fcrx.gds"|' \
	    -e 's|^synth *= .*|synth = "$(SYNTH_DIR)/fcrx.v"|' \
	    -e '/^\[frozen\]$$/,/^$$/d' signoff/fcrx.toml > $@.new
	@test $$(grep -cE '^(def|gds|synth) += "$(BUILD)/' $@.new) -eq 3 || { echo "no [files] entries in $@.new"; exit 1; }
	@! grep -q '^\[frozen\]' $@.new || { echo "the block's [frozen] section is still in $@.new"; exit 1; }
	@spares=$$(sed -n 's|^[[:space:]]*connect[[:space:]][[:space:]]*\(spare_[^/[:space:]]*\)/.*|\1|p' $(ECO_EDITS) \
	  | sort -u | paste -sd, - | sed 's/,/, /g'); \
	  test -n "$$spares" || { echo "no spare cell connected in $(ECO_EDITS)"; exit 1; }; \
	  printf '\n%s\n\n[frozen]\nstart  = "%s"\nkeep   = ["base_layers", "ports", "pins", "outline"]\nreason = "%s"\n' \
	    '# Metal-only change of $(ECO_EDITS) on the final layout' $(FINISH_DIR)/6_final.def \
	    "metal-only change: spare cells $$spares wired into the logic in their own places" >> $@.new
	mv $@.new $@
	$(SIGNOFF) validate $@

spare-eco-signoff: $(SPARE_ECO_DIR)/fcrx.toml
	$(SIGNOFF) run $< --only $(SPARE_ECO_CHECKS) -j 4 --out $(BUILD)/signoff/spare_eco

# The stage must refuse, before routing, an edit list that drives a net from
# a non-spare cell's output and names a missing spare; both must be named
spare-eco-bad:
	@mkdir -p $(SPARE_ECO_DIR)/bad
	@$(PNR_ENV) FLOW_DB=$(SPARE_ECO_START) FLOW_OUTPUT=$(SPARE_ECO_DIR)/bad ECO_EDITS=tests/cases/bad_spare_eco.eco \
	  $(LAYPNR) -exit flow/spare_eco.tcl > $(SPARE_ECO_DIR)/bad/spare_eco.log 2>&1; status=$$?; \
	  log=$(SPARE_ECO_DIR)/bad/spare_eco.log; grep -h '^spare_eco:' $$log; \
	  if [ $$status -eq 1 ] && grep -q '^spare_eco: refused .* is the output of .*, which is no spare cell' $$log \
	     && grep -q '^spare_eco: refused .*: no instance spare_' $$log && ! grep -q 'global_route\|DRT-' $$log; then \
	    echo "spare ECO stage refused bad_spare_eco.eco before routing, as it must"; \
	  else echo "spare ECO stage gave $$status on bad_spare_eco.eco"; exit 1; fi

.PHONY: spare-eco spare-eco-gds spare-eco-signoff spare-eco-bad

# ------------------------------------------------------------------------------
#  Cases on bench tops of their own
# ------------------------------------------------------------------------------

# Each case runs on its bench top with the classes, modules and probes of
# bench-sim. A failed RTL assertion shows only in the simulator's status and
# its ERROR lines, so both are checked besides the verdict.
CASE_BENCH := tb/fcrx_tb_pkg.sv tb/fcrx_ref.sv tb/fcrx_tb_sender.sv tb/fcrx_tb_host.sv tb/fcrx_tb_apb.sv
CASE_DIR   ?= $(BUILD)/cases

# Segment cuts at set port phases, and counters, descriptor flags and CTRL
# writes in a core reset
CUT_CASES   ?= cut_pair cut_starve
COUNT_CASES ?= count_accept count_timeout segment_error discard_end ctrl_reset

# Commits whose RTL each group of cases must fail on: release 1.4, before
# the cut rule, and the cut rule before the counter and flag fixes
CUT_CASES_BEFORE   := 8ebf5e0
COUNT_CASES_BEFORE := 9080e08

# $(1) bench top, $(2) runs, $(3) RTL files, $(4) log folder; prints a line
# a case and adds "run:verdict" to verdicts
define case_runs
mkdir -p $(4); for run in $(2); do \
	  timeout $(SIM_TIMEOUT) $(POPPY) sim $(SIM_FLAGS) $(KIT_MODELS) $(3) $(CASE_BENCH) tb/$(1).sv $(BENCH_PROBES) \
	    --top $(1) +test=$$run > $(4)/$$run.log 2>&1; result=$$?; \
	  if [ $$result -eq 0 ] && [ "$$(tail -1 $(4)/$$run.log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $(4)/$$run.log; \
	  then verdict=pass; else verdict=fail; fi; \
	  echo "$$run: $$verdict, $$(grep -hE '^(BENCH (PASS|FAIL)|FIGURE [a-z_0-9]+ )' $(4)/$$run.log | tr '\n' ' ')$$(grep -c '^ERROR' $(4)/$$run.log) error lines"; \
	  verdicts="$$verdicts $$run:$$verdict"; \
	done
endef

cases:
	@verdicts=""; \
	$(call case_runs,fcrx_cut_tb,$(CUT_CASES),$(RTL_FILES),$(CASE_DIR)); \
	$(call case_runs,fcrx_count_tb,$(COUNT_CASES),$(RTL_FILES),$(CASE_DIR)); \
	case "$$verdicts" in *:fail*) exit 1 ;; esac

# Every case must fail on the RTL of the commit before its fix
cases-before:
	@rm -rf $(CASE_DIR)/before && mkdir -p $(CASE_DIR)/before/cut $(CASE_DIR)/before/count
	@git archive $(CUT_CASES_BEFORE) rtl | tar -x -C $(CASE_DIR)/before/cut
	@git archive $(COUNT_CASES_BEFORE) rtl | tar -x -C $(CASE_DIR)/before/count
	@verdicts=""; \
	$(call case_runs,fcrx_cut_tb,$(CUT_CASES),$(addprefix $(CASE_DIR)/before/cut/,$(RTL_FILES)),$(CASE_DIR)/before/cut); \
	$(call case_runs,fcrx_count_tb,$(COUNT_CASES),$(addprefix $(CASE_DIR)/before/count/,$(RTL_FILES)),$(CASE_DIR)/before/count); \
	if echo "$$verdicts" | grep -q ':pass'; then echo "cases-before: a case passed on the RTL before its fix:$$verdicts"; exit 1; \
	else echo "every case fails on the RTL before its fix, as it must"; fi

.PHONY: cases cases-before
