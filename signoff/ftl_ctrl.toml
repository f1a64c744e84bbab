include = "signoff/ftl_ctrl.limits.toml"
design = "designs/ftl_ctrl.json"

[files]
synth = "build/ftl_ctrl/synth/synth.v"
def = "build/ftl_ctrl/final.def"
gds = "build/ftl_ctrl/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ftl_ctrl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftl_ctrl/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chain after global placement"

# port budgets
# Each port faces a top register or voter across up to 2 mm of wire. The budgets and their derivation
# stand in constraints/ftl_ctrl/ports.sdc.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 60
against = "mean"
