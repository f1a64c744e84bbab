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
name = ["state_load"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["state_word*"]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 60
against = "mean"

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# inputs that the controllers leave unread
[[allow]]
what = "unread_input"
names = ["slot_erased", "tbl_rsp_corrected", "tbl_rsp_data[14]", "tbl_rsp_data[15]", "tbl_rsp_data[16]", "tbl_rsp_data[17]", "tbl_rsp_data[18]", "tbl_rsp_data[19]"]
reason = "an erased page needs no action of the controllers (the register file counts it from the decoder), a corrected table word is written back by the table engine itself, and bits 19 to 14 of a map entry are reserved and held zero"

# the controller's unit bench: three copies with stand-ins for the table engine, the channels and the restore walk
[[extra_bench]]
top = "ftl_ctrl_tb"
files = ["tests/unit/ftl_ctrl_tb.sv"]
plusargs = ["+seed=1"]
