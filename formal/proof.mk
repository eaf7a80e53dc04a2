# ------------------------------------------------------------------------------
#  proof.mk : header-stall proof of the sequence unit
# ------------------------------------------------------------------------------

BUILD     ?= build
SBY       ?= sby
PROOF_DIR := $(abspath $(BUILD))/proof

# Sequence unit of release 1.2, before the header-stall fix
PROOF_OLD_REV := ebd646e

# Longest header stall that the proof allows, in core cycles
PROOF_BOUND := 1

.PHONY: proof proof-bad

# Longest stall in a trace, from the stall counters of the check
define trace_stall
awk '/^\$$scope/ { depth++; scope[depth] = $$3 } \
     /^\$$upscope/ { depth-- } \
     /^\$$var/ && scope[depth] == "u_stall_check" && ($$5 == "stall_a" || $$5 == "stall_b") { id[$$4] = 1 } \
     /^b[01]+ / && ($$2 in id) { value = 0; bits = substr($$1, 2); \
       for (i = 1; i <= length(bits); i++) value = value * 2 + substr(bits, i, 1); \
       if (value > longest) longest = value } \
     END { print longest + 0 }' $(1)
endef

# ------------------------------------------------------------------------------
#  Proof and cover, on the RTL of this tree
# ------------------------------------------------------------------------------

# Each task runs alone, and a proof's base case and induction take one core
# each. The stall proof takes the FIFO head as the read-side proof states it.
proof:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	cd formal; \
	$(SBY) -f --sequential --prefix $(PROOF_DIR)/stall seq_stall.sby prove cover \
	  > $(PROOF_DIR)/stall.log 2>&1 || status=1; \
	$(SBY) -f --sequential --prefix $(PROOF_DIR)/fifo line_fifo.sby prove cover \
	  > $(PROOF_DIR)/fifo.log 2>&1 || status=1; \
	for task in stall_prove stall_cover fifo_prove fifo_cover; do \
	  result=$$(head -1 $(PROOF_DIR)/$$task/status 2>/dev/null | cut -d' ' -f1); \
	  echo "$$task: $${result:-none}"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	grep -h 'summary: successful' $(PROOF_DIR)/stall_prove/logfile.txt $(PROOF_DIR)/fifo_prove/logfile.txt \
	  | sed 's/^SBY [0-9:]* //'; \
	step=$$(grep -hoE 'reached cover statement .* step [0-9]+' $(PROOF_DIR)/stall_cover/logfile.txt \
	  | grep -oE '[0-9]+$$' | sort -n | head -1); \
	if [ -n "$$step" ]; then \
	  echo "one-wait cover reached in step $$step, a trace of $$((step + 1)) cycles from reset"; \
	else \
	  echo "one-wait cover not reached"; status=1; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------------
#  The proofs on designs that must fail them
# ------------------------------------------------------------------------------

# Passes only if the proof fails with a header that waits more than the bound
# on the release 1.2 unit and on this tree's unit with its cut no longer
# cancelled by a lookup request, and if the read-side proof fails on a FIFO
# whose head register loads in every cycle in which the FIFO is not empty
CUT_CANCEL_OFF := assign cut_cancel    = 1'b0;

proof-bad:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	(cd formal && $(SBY) -f -d $(PROOF_DIR)/stall_old --setup seq_stall.sby old) \
	  > $(PROOF_DIR)/stall_old.log 2>&1 || status=1; \
	git show $(PROOF_OLD_REV):rtl/fcrx_seq.sv > $(PROOF_DIR)/stall_old/src/fcrx_seq.sv || status=1; \
	(cd formal && $(SBY) -f -d $(PROOF_DIR)/stall_open --setup seq_stall.sby open) \
	  > $(PROOF_DIR)/stall_open.log 2>&1 || status=1; \
	unit=$(PROOF_DIR)/stall_open/src/fcrx_seq.sv; \
	grep -q '^  assign cut_cancel    = |lookup_request;$$' $$unit || status=1; \
	sed -i "s/^  assign cut_cancel    = |lookup_request;$$/  $(CUT_CANCEL_OFF)/" $$unit; \
	grep -qF "$(CUT_CANCEL_OFF)" $$unit || status=1; \
	for run in old open; do \
	  $(SBY) $(PROOF_DIR)/stall_$$run >> $(PROOF_DIR)/stall_$$run.log 2>&1; \
	  result=$$(head -1 $(PROOF_DIR)/stall_$$run/status 2>/dev/null | cut -d' ' -f1); \
	  trace=$(PROOF_DIR)/stall_$$run/engine_0/trace.vcd; \
	  stall=0; \
	  if [ -f $$trace ]; then stall=$$($(call trace_stall,$$trace)); fi; \
	  case $$run in \
	    old)  unit_name="release 1.2 unit" ;; \
	    open) unit_name="unit without the cut cancellation" ;; \
	  esac; \
	  echo "stall proof on the $$unit_name: $${result:-none}, failing trace stall $$stall cycles"; \
	  if [ "$$result" != FAIL ] || [ "$$stall" -le $(PROOF_BOUND) ]; then \
	    echo "proof-bad: the stall proof did not fail with a stall above $(PROOF_BOUND) cycle"; status=1; \
	  fi; \
	done; \
	(cd formal && $(SBY) -f -d $(PROOF_DIR)/fifo_bad --setup line_fifo.sby bad) \
	  > $(PROOF_DIR)/fifo_bad.log 2>&1 || status=1; \
	sed -i '/Output register/,/endmodule/ s/if (read_load) begin/if (!read_empty) begin/' $(PROOF_DIR)/fifo_bad/src/fcrx_line_fifo.sv; \
	grep -q 'if (!read_empty) begin' $(PROOF_DIR)/fifo_bad/src/fcrx_line_fifo.sv || status=1; \
	$(SBY) $(PROOF_DIR)/fifo_bad >> $(PROOF_DIR)/fifo_bad.log 2>&1; \
	result=$$(head -1 $(PROOF_DIR)/fifo_bad/status 2>/dev/null | cut -d' ' -f1); \
	echo "read-side proof on the FIFO that loads whenever not empty: $${result:-none}"; \
	if [ "$$result" != FAIL ]; then \
	  echo "proof-bad: the read-side proof did not fail"; status=1; \
	fi; \
	exit $$status
