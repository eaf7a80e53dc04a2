# ------------------------------------------------------------------------------
#  gds_compare.mk : masks that change between two block layouts
# ------------------------------------------------------------------------------
#
# Included by the top Makefile; also runs alone: make -f scripts/gds_compare.mk gds-compare

BUILD    ?= build
PYTHON   ?= $(or $(PYTHON_EXE),python3)
PDK_ROOT ?= /opt/pdk

GDS_BEFORE      ?= $(BUILD)/gds/fcrx.gds
GDS_AFTER       ?= $(BUILD)/gds/fcrx.gds
GDS_COMPARE_DIR ?= $(BUILD)/gds_compare
GDS_THREADS     ?= 4
GDS_BAD_LAYER   ?= Activ
GDS_COMPARE_FREE ?=

GDS_BAD_DIR     := $(BUILD)/gds_compare_bad

.PHONY: gds-compare gds-compare-bad

# GDS_COMPARE_FREE, a file of boxes where an all-layer ECO may change every
# layer, lets the other layers differ there
gds_free = $(if $(GDS_COMPARE_FREE),--free $(GDS_COMPARE_FREE))

gds-compare:
	$(PYTHON) scripts/gds_compare.py $(GDS_BEFORE) $(GDS_AFTER) --top fcrx $(gds_free) \
	  --threads $(GDS_THREADS) --report $(GDS_COMPARE_DIR)/report.txt

# The copy of GDS_AFTER holds one added rectangle on GDS_BAD_LAYER, outside
# the free boxes if any. The target fails unless the comparison fails naming
# that layer and no other, so a change of GDS_AFTER that is itself refused
# fails this target too.
gds-compare-bad:
	@rm -rf $(GDS_BAD_DIR) && mkdir -p $(GDS_BAD_DIR)
	@$(PYTHON) tests/cases/bad_gds_frontend.py $(GDS_AFTER) $(GDS_BAD_DIR)/fcrx_bad.gds --layer $(GDS_BAD_LAYER) \
	  $(if $(GDS_COMPARE_FREE),--clear)
	@$(PYTHON) scripts/gds_compare.py $(GDS_BEFORE) $(GDS_BAD_DIR)/fcrx_bad.gds --top fcrx $(gds_free) \
	  --threads $(GDS_THREADS) --report $(GDS_BAD_DIR)/report.txt > $(GDS_BAD_DIR)/compare.log 2>&1; \
	  status=$$?; tail -n 1 $(GDS_BAD_DIR)/compare.log; \
	  if [ $$status -eq 1 ] && grep -Eqx 'gds_compare: FAIL must-not-change layers differ: $(GDS_BAD_LAYER)\.drawing [0-9]+/0' \
	       $(GDS_BAD_DIR)/report.txt; then \
	    echo "gds-compare-bad: the comparison refused the added $(GDS_BAD_LAYER) rectangle, as it must"; \
	  else echo "gds-compare-bad: the comparison gave $$status, not a refusal of $(GDS_BAD_LAYER) alone"; exit 1; fi
