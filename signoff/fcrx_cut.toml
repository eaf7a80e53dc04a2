# ------------------------------------------------------------------------------
#  fcrx_cut.toml : sign-off of the cut rule ECO (release 1.5)
# ------------------------------------------------------------------------------

include  = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml"]
design   = "build/cut/src/design.json"
patience = 3

# The patched copy's design.json names the patched RTL, so the RTL check
# reads the cut rule, and its synthesized netlist is the reference of the
# equivalence check, with the rule's state bits named as in the layout
[files]
synth = "build/cut/synth/fcrx_layout_names.v"
def   = "build/cut/layout/7_eco.def"
gds   = "build/cut/layout/fcrx.gds"

# The cut cases of the patch, for coverage and mutants; they do not count at
# a release, so make signoff runs them as a check of its own (cut-cases)
[[extra_bench]]
top      = "fcrx_cut_tb"
files    = ["build/cut/src/tb/fcrx_tb_pkg.sv", "build/cut/src/tb/fcrx_ref.sv",
            "build/cut/src/tb/fcrx_tb_sender.sv", "build/cut/src/tb/fcrx_tb_host.sv",
            "build/cut/src/tb/fcrx_tb_apb.sv", "build/cut/src/tb/fcrx_cut_tb.sv"]
plusargs = ["+test=cut_pair", "+test=cut_starve"]

# ------------------------------------------------------------------------------
#  Frozen layout of release 1.4
# ------------------------------------------------------------------------------

# Metal alone could not hold the change (run 038), so it adds cells. Every
# cell of release 1.4 keeps its place and master, with the clock tree, the
# ports, the pin shapes and order and the outline. Fill is placed again
# around the added cells. The added cells (eco_cut_* and the buffers of
# their repair) are listed by the ECO stage and named in the reason, since
# except fails on a name that matches no change.
[frozen]
start  = "build/finish/6_final.def"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "all-layer ECO of eco/cut_rule.eco on the release 1.4 layout: cells eco_cut_* and their repair buffers added, every cell of release 1.4 locked in its place"

# ------------------------------------------------------------------------------
#  Goals of release 1.5
# ------------------------------------------------------------------------------

# Eight-frame sequences of maximum frames on both ports at line rate
[[goal]]
figure = "bench_long_sequence_line_rate_pct"
min    = 100

# Power on the workload at the typical corner, as release 1.4
[[goal]]
figure = "power_mw"
max    = 33.0

# The workload of releases 1.3 and 1.4, which the cut rule runs in the same
# number of cycles
[[goal]]
figure = "bench_cycles"
min    = 8664
max    = 8664
