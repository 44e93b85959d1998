include = ["signoff/hcb.limits.toml", "signoff/hcb_common.toml"]
name = "hcb_eco"

# A run on another frozen build takes -D flow=build/NAME
[vars]
flow = "build/flow"
eco = "build/eco"
kit = "build/kit"

# The ECO changes no function, so the final netlist is proved against the frozen design's synthesis
[files]
synth = "$flow/synth/hcb.v"
odb = "$eco/final/hcb.odb"
gds = "$eco/final/hcb.gds"

# FROZEN DESIGN
[frozen]
start = "$flow/final/hcb.odb"
keep = [
  "ports",      # the integration netlist instantiates the block as signed off
  "pins",       # the top-level routes land on the handed-off pin shapes
  "pin_order",  # the neighbouring blocks' floorplans follow the pin edges and order
  "outline",    # the block's slot in the top-level floorplan is fixed
  "logic",      # banned cells go by a resize, a Vt swap or a non-inverting twin and an inverter, and new load by buffers
]

# CORNERS
# The kit's corners, each extracted with the update's scaled rules
[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"
