# The top's second power and IR run, in mode mbist, over the clean MBIST of the first mbist run. Only the
# power and ir checks are run from this file (signoff run signoff/ssr_chip_mbist.toml --only power,ir).
include = "signoff/ssr_chip.toml"

[power]
mode = "mbist"
workload = "+test=mbist +macro_fault=u_state1 +macro_fault_row=700 +macro_fault_bit=37 +macro_fault_from=2"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
