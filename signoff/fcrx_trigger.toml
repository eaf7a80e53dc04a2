# ------------------------------------------------------------------------------
#  fcrx_trigger.toml : sign-off of the segment trigger ECO (release 1.2)
# ------------------------------------------------------------------------------

include  = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml"]
design   = "build/trigger/src/design.json"
patience = 3

[files]
synth = "build/trigger/synth/fcrx.v"
def   = "build/trigger/finish/6_final.def"
gds   = "build/trigger/gds/fcrx.gds"

# ------------------------------------------------------------------------------
#  Frozen layout of release 1.1
# ------------------------------------------------------------------------------

# The change adds cells and keeps every cell of release 1.1 in its place,
# with the clock tree, ports, pin shapes and outline unchanged. Fill cells
# are placed again around the added cells. The added cells (eco_trigger_*
# and the buffers of their repair) are no change of what is kept, and the
# sign-off command refuses an except name that matches no change, so they
# are named here and listed in the ECO stage's record.
[frozen]
start  = "build/finish/6_final.def"
keep   = ["placement", "clock_tree", "ports", "pins", "outline"]
reason = "all-layer ECO of the segment trigger: cells eco_trigger_* and their repair buffers added, every cell of release 1.1 locked in its place"

# ------------------------------------------------------------------------------
#  Goals of the change
# ------------------------------------------------------------------------------

# Eight-frame sequences of maximum frames on both ports at line rate
[[goal]]
figure = "bench_long_sequence_line_rate_pct"
min    = 100
