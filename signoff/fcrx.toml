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
