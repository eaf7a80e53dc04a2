# ------------------------------------------------------------------------------
#  Makefile : fcrx build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CONFIG  := signoff/fcrx.toml

.PHONY: all bench function early ci signoff own-checks model help proof-cone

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

ci: function ci-flow early proof proof-bad cases cases-before

# ------------------------------------------------------------------------------
#  Sign-off: the layout to GDS, the hand-off views, own checks and the command
# ------------------------------------------------------------------------------

# The project's own checks, each under the key that signoff/pending uses for
# it. A failing check fails the target unless its key is listed there.
OWN_CHECKS := scan-sim xcheck check-floorplan clock-report trunk-report spare-check bench-sim proof \
              cases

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
# the own checks and the whole sign-off run with the lock compared
signoff: handoff slot-start
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/full || status=1; \
	exit $$status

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
	@echo "                on this one without its cut cancellation"
	@echo "make drc-extra  the kit's extra DRC rules, latch-up included, on tiles of"
	@echo "                the GDS (DRC_GDS; not in CI, about 1.5 h on 4 cores)"
	@echo "make drc-extra-bad the same rules refusing a generated latch-up fault"
	@echo "make model      protocol models (not in CI)"
	@echo "make line-rate  cycle model of credits, backing and segments (not in CI)"
	@echo "make ci         everything that CI runs"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of the routed block"
	@echo "make signoff    the block to GDS, the hand-off views, the slot start of"
	@echo "                release 1.2, the own checks and the whole sign-off run"
	@echo "make cases      cut, counter, descriptor flag and CTRL cases on their own"
	@echo "                bench tops; cases-before: each fails on the RTL before its fix"
	@echo "make slot-start the floorplan of release 1.2, built from its commit"
	@echo "make spare-eco  the metal-only trial change on the spares of the final layout"
