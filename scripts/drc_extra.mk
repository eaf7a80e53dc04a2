# ------------------------------------------------------------------------------
#  drc_extra.mk : the kit's extra DRC rules on layout tiles
# ------------------------------------------------------------------------------
#
# Included by the top Makefile; also runs alone: make -f scripts/drc_extra.mk drc-extra

BUILD    ?= build
PYTHON   ?= python3
PDK_ROOT ?= /opt/pdk

KIT_DRC        ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_GDS        ?= $(BUILD)/gds/fcrx.gds
DRC_TOP        ?= fcrx
DRC_EXTRA_DIR  ?= $(BUILD)/drc_extra
DRC_JOBS       ?= 4
DRC_TILE_UM    ?= 400
DRC_TILE_LIMIT ?= 3600

# The halo must reach past the longest rule distance of the extra rules that
# the block's layers can break: 30 um of the metal slit rule Slt.c and 20 um
# of LU.a. The latch-up rules LU.c and LU.c1 reach 6 um.
DRC_HALO_UM    ?= 40

# Only the extra deck and the main deck's pin and forbidden tables run. Flat
# mode is faster on a tile, and keeps every marker in the top cell.
KIT_DRC_FLAGS  := --run_mode flat --mp 1 --density_thr 1 \
                  --no_feol --no_beol --no_density --no_offgrid --no_angle

.PHONY: drc-extra drc-extra-bad

# KLayout holds off SIGTERM while an operation runs, so a tile that times out
# gets SIGKILL a minute later. The runner exits 1 on markers of the halo too,
# so the count decides.
define drc_tiles
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/drc_tiles.py cut $(1) $(DRC_TOP) $(2) --tile $(3) --halo $(DRC_HALO_UM)
	cut -d' ' -f1 $(2)/tiles.txt | xargs -P $(DRC_JOBS) -I{} sh -c \
	  'timeout -k 60 $(DRC_TILE_LIMIT) $(PYTHON) $(KIT_DRC) --path $(2)/{}.gds --topcell $(DRC_TOP) \
	     --run_dir $(2)/{} $(KIT_DRC_FLAGS) > $(2)/{}.log 2>&1; echo $$? > $(2)/{}/exit' || true
	$(PYTHON) scripts/drc_tiles.py count $(2) LU.a LU.c LU.c1 LU.d LU.d1 > $(2)/summary.txt; \
	  status=$$?; cat $(2)/summary.txt; exit $$status
endef

drc-extra:
	$(call drc_tiles,$(DRC_GDS),$(DRC_EXTRA_DIR),$(DRC_TILE_UM))

# The test layout holds a substrate tie that reaches 13 um beyond the 6 um of
# LU.c1, cut into four tiles; the target fails unless LU.c1 is found in a core
drc-extra-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) tests/cases/bad_latchup.py $(BUILD)/bad_latchup.gds
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drc-extra \
	  DRC_GDS=$(BUILD)/bad_latchup.gds DRC_EXTRA_DIR=$(BUILD)/drc_extra_bad DRC_TILE_UM=50 \
	  > $(BUILD)/drc_extra_bad.log 2>&1; status=$$?; \
	  sed -n '/^rule/,$$p' $(BUILD)/drc_extra_bad/summary.txt; \
	  if [ $$status -ne 0 ] && awk '$$1 == "LU.c1" && $$2 > 0 { found = 1 } END { exit !found }' \
	       $(BUILD)/drc_extra_bad/summary.txt; then \
	    echo "extra rules refused the bad latch-up layout, as they must"; \
	  else echo "extra rules gave $$status on the bad latch-up layout"; exit 1; fi
