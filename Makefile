# ------------------------------------------------------------------------------
#  Makefile : fcrx build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CONFIG  := signoff/fcrx.toml

.PHONY: all bench function early ci signoff cut-masks own-checks model help proof-cone

all: place

include tools/tools.mk
include formal/proof.mk
include scripts/drc_extra.mk
include scripts/gds_compare.mk
-include model/model.mk

# ------------------------------------------------------------------------------
#  Function: testbench, coverage and mutants by the sign-off command
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# ------------------------------------------------------------------------------
#  Constraints and taps on the placed design
# ------------------------------------------------------------------------------

early: $(PLACE_DIR)/2_place.def
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DIR)/2_place.def

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

ci: function ci-flow early proof proof-bad cut-ci

# The cut rule of release 1.5 on its patched copy: the locked bench, the cut
# cases, which must also fail on the RTL of release 1.4, and the stall proof
cut-ci: cut-bench-sim cut-cases cut-cases-old cut-proof cut-proof-bad

.PHONY: cut-ci

# ------------------------------------------------------------------------------
#  Sign-off: the layout to GDS, the hand-off views, own checks and the command
# ------------------------------------------------------------------------------

# The project's own checks, each under the key that signoff/pending uses for
# it. A failing check fails the target unless its key is listed there.
OWN_CHECKS := scan-sim xcheck check-floorplan clock-report trunk-report spare-check bench-sim proof \
              cut-cases cut-proof

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "pass  $$check"; \
	  elif grep -qE "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	    echo "open  $$check (listed in signoff/pending)"; \
	  else \
	    echo "FAIL  $$check"; status=1; \
	  fi; \
	done; \
	exit $$status

# The block to GDS and its hand-off views, the slot start of release 1.2,
# the own checks and the whole sign-off run with the lock compared (release
# 1.4); then the cut rule ECO of release 1.5 on that layout
signoff: handoff slot-start
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory cut-release || status=1; \
	exit $$status

# Release 1.5: the edit list made again and compared with the committed
# one, the ECO stage and its GDS, the views and own checks of the ECO
# layout, and the sign-off run of the ECO configuration, after that of 1.4
cut-release: cut-start-check cut-edits cut-gds
	@status=0; \
	$(MAKE) --no-print-directory cut-own-checks || status=1; \
	$(SIGNOFF) run $(CUT_CONFIG) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/cut_full || status=1; \
	exit $$status

.PHONY: cut-release

# Reference of the ECO's equivalence check: the patched RTL's netlist with
# the rule's three state bits named as the layout flip-flops that hold them
CUT_SYNTH_NAMED := $(CUT_DIR)/synth/fcrx_layout_names.v

cut-synth-named: $(CUT_SYNTH_NAMED)

$(CUT_SYNTH_NAMED): $(CUT_DIR)/synth/fcrx.v $(CUT_REGISTERS) scripts/rename_registers.py | cut-start-check
	$(PYTHON) scripts/rename_registers.py $< $(CUT_START_V) $(CUT_REGISTERS) $@

cut-signoff cut-release: $(CUT_SYNTH_NAMED)

.PHONY: cut-synth-named

# Masks that change from release 1.4 to the ECO of release 1.5. A
# metal-only change keeps them to Metal1 to Metal5 and their vias; the
# all-layer ECO may change the other layers only where release 1.4 has fill,
# so that every other cell of release 1.4 keeps its shapes on every layer.
# The contacts of a cell's supply rails reach 0.08 um past its row edge into
# the next row, so the fill boxes are 0.1 um taller at both ends.
CUT_FREE_BOXES := $(CUT_DIR)/gds_compare/fill_1_4.txt
CUT_FILL_CELLS := sg13g2_fill_1,sg13g2_fill_2
CUT_FREE_GROW  := 0.1
STDCELL_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

$(CUT_FREE_BOXES): $(CUT_START_DEF) scripts/cell_boxes.py | cut-start-check
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_boxes.py $(CUT_START_DEF) $@ --masters $(CUT_FILL_CELLS) --lef $(STDCELL_LEF) \
	  --grow-y $(CUT_FREE_GROW)

cut-masks: $(CUT_LAYOUT)/fcrx.gds $(CUT_FREE_BOXES)
	@$(MAKE) --no-print-directory gds-compare GDS_AFTER=$(CUT_LAYOUT)/fcrx.gds GDS_COMPARE_DIR=$(CUT_DIR)/gds_compare \
	  GDS_COMPARE_FREE=$(CUT_FREE_BOXES)

# The same comparison refusing a copy of the ECO GDS with an Activ
# rectangle outside the fill of release 1.4
cut-masks-bad: $(CUT_LAYOUT)/fcrx.gds $(CUT_FREE_BOXES)
	@$(MAKE) --no-print-directory gds-compare-bad GDS_AFTER=$(CUT_LAYOUT)/fcrx.gds GDS_COMPARE_FREE=$(CUT_FREE_BOXES)

.PHONY: cut-masks-bad

# Registers in the cone of the header-stall proof's assertions and
# assumptions, on the proof's own model: the script section of its proof
# file with its cut list, then memories mapped to flops. No register of
# this list may go behind a new clock gate.
PROOF_CONE_DIR := $(BUILD)/proof_cone

proof-cone:
	@rm -rf $(PROOF_CONE_DIR) && mkdir -p $(PROOF_CONE_DIR)
	@cp formal/seq_stall_check.v formal/seq_stall.sv formal/clock_gate.sv rtl/fcrx_pkg.sv rtl/fcrx_seq.sv $(PROOF_CONE_DIR)/
	@sed -n '/^\[script\]/,/^\[files\]/p' formal/seq_stall.sby | sed '1d;$$d' \
	  | grep -v '^old:' | sed 's/^~old: //' > $(PROOF_CONE_DIR)/cone.ys
	@test $$(grep -c '^cutpoint' $(PROOF_CONE_DIR)/cone.ys) -eq 1 || { echo "proof-cone: no cut list in formal/seq_stall.sby"; exit 1; }
	@printf '%s\n' 'memory' 'opt_clean' 'select -set cone t:$$check %ci*' \
	  'tee -q -o cone.txt select -list @cone t:$$dff t:$$adff %u t:$$aldff %u %i' >> $(PROOF_CONE_DIR)/cone.ys
	@cd $(PROOF_CONE_DIR) && yosys -q cone.ys > yosys.log 2>&1 || { tail -5 yosys.log; exit 1; }
	@sed -e 's|^fcrx_seq/||' -e 's|^\$$driver\$$||' -e 's|^\$$memory\\||' -e 's|\$$[0-9]*$$||' \
	  $(PROOF_CONE_DIR)/cone.txt | grep -v '^\$$' | sort -u > $(PROOF_CONE_DIR)/registers.txt
	@test -s $(PROOF_CONE_DIR)/registers.txt || { echo "proof-cone: no register in the cone"; exit 1; }
	@echo "proof-cone: $$(wc -l < $(PROOF_CONE_DIR)/registers.txt) registers of the sequence unit:"
	@paste -sd' ' $(PROOF_CONE_DIR)/registers.txt | fold -s -w 78

help:
	@echo "make bench      testbench runs through the sign-off command"
	@echo "make function   bench, coverage and mutants (CI)"
	@echo "make place      synthesis, floorplan, scan and placement"
	@echo "make ci-flow    placement with its checks and the equivalence check"
	@echo "make early      constraints and taps on the placed design"
	@echo "make proof      1-cycle header-stall bound of the sequence unit by k-induction"
	@echo "make proof-cone registers in the cone of the header-stall proof"
	@echo "make proof-bad  the same proof failing on the release 1.2 sequence unit and"
	@echo "                on this one without its open-header cut rule"
	@echo "make drc-extra  the kit's extra DRC rules, latch-up included, on tiles of"
	@echo "                the GDS (DRC_GDS; not in CI, about 1.5 h on 4 cores)"
	@echo "make drc-extra-bad the same rules refusing a generated latch-up fault"
	@echo "make model      protocol models (not in CI)"
	@echo "make line-rate  cycle model of credits, backing and segments (not in CI)"
	@echo "make ci         everything that CI runs"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block"
	@echo "make signoff    the block to GDS, the hand-off views, the slot start of"
	@echo "                release 1.2, the own checks and the whole sign-off run,"
	@echo "                then cut-release"
	@echo "make cut-release the cut rule ECO of release 1.5 on the release 1.4 layout:"
	@echo "                edit list, ECO stage, GDS, views, own checks and sign-off"
	@echo "make slot-start the floorplan of release 1.2, built from its commit"
	@echo "make spare-eco  the metal-only trial change on the spares of the final layout"
