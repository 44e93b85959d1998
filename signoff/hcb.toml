include = ["signoff/hcb.limits.toml", "signoff/hcb_common.toml"]

# A run from another flow folder takes -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/hcb.v"
odb = "$flow/final/hcb.odb"
gds = "$flow/final/hcb.gds"
