# ------------------------------------------------------------------------------
#  fcrx.toml : sign-off configuration of the fcrx block
# ------------------------------------------------------------------------------

include  = ["signoff/fcrx.limits.toml", "signoff/fcrx_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/fcrx.v"
def   = "build/finish/6_final.def"
gds   = "build/gds/fcrx.gds"

# ------------------------------------------------------------------------------
#  Slot of release 1.2
# ------------------------------------------------------------------------------

# The block is built again from synthesis for the place of release 1.2 on
# the chip, so its ports, pin shapes, pin order and outline must equal those
# of the 1.2 floorplan, which make builds from the 1.2 commit.
[frozen]
start  = "build/slot/build/floorplan/1_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "releases from 1.3 on take the slot of release 1.2: new base layers, the same ports, pins and outline"

# ------------------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------------------

# Eight-frame sequences of maximum frames on both ports at line rate
[[goal]]
figure = "bench_long_sequence_line_rate_pct"
min    = 100

# Power on the workload at the typical corner, 12.8% below release 1.3 (the
# target of release 1.4)
[[goal]]
figure = "power_mw"
max    = 33.0

# The same workload as release 1.3, so that the power figures compare
[[goal]]
figure = "bench_cycles"
min    = 8664
max    = 8664

# ------------------------------------------------------------------------------
#  Cases on bench tops of their own
# ------------------------------------------------------------------------------

# They count for coverage and mutants but not at a release, so make signoff
# also runs them as a check of its own (cases)
[[extra_bench]]
top      = "fcrx_cut_tb"
files    = ["tb/fcrx_tb_pkg.sv", "tb/fcrx_ref.sv", "tb/fcrx_tb_sender.sv", "tb/fcrx_tb_host.sv",
            "tb/fcrx_tb_apb.sv", "tb/fcrx_cut_tb.sv"]
plusargs = ["+test=cut_pair", "+test=cut_starve"]

[[extra_bench]]
top      = "fcrx_count_tb"
files    = ["tb/fcrx_tb_pkg.sv", "tb/fcrx_ref.sv", "tb/fcrx_tb_sender.sv", "tb/fcrx_tb_host.sv",
            "tb/fcrx_tb_apb.sv", "tb/fcrx_count_tb.sv"]
plusargs = ["+test=count_accept", "+test=count_timeout", "+test=segment_error", "+test=discard_end",
            "+test=ctrl_reset"]
