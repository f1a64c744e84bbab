# what the top's configurations share: the kit, its macros, modes, crossings, scan and corners
include = "signoff/ssr_chip.limits.toml"
# the kit's cells with its pad ring and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# memories and the hardened controller
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "ftl_ctrl"
lef = "build/ftl_ctrl/views/ftl_ctrl.lef"
gds = "build/ftl_ctrl/final.gds"
lib = { slow = "build/ftl_ctrl/views/ftl_ctrl_slow.lib", typical = "build/ftl_ctrl/views/ftl_ctrl_typ.lib", fast = "build/ftl_ctrl/views/ftl_ctrl_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/ssr_chip/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ssr_chip/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssr_chip/shift.sdc"]

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the pads' Liberty limits stop near 2.6 pF while their tables reach the 10 pF board load"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.bit_count", "u_spi.frame_write", "u_spi.spi_miso", "u_spi.rd_toggle", "u_spi.wr_toggle"]
reason = "the SPI frame registers and toggles are cleared while rst_n is low (the frame registers also while spi_cs_n is high) and released between frames, when spi_sck does not run, so no synchronizer stands before them; a frame that overlaps the release of rst_n is not served"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the reset pad is released through a synchronizer in each of the clk and rec_clk domains. Its assertion clears the other registers at once, except the registers on the SRAM macros' pins and the table write stage, which take the reset at their data inputs and clear on the next clk edge, a cycle before the macro samples them, so no macro pin moves inside the macro's setup or hold window"

[[crossing]]
scheme = "reset"
from = ["u_regs.control[0]"]
reason = "the record soft reset asserts the rec_clk domain's reset synchronizer, which releases it two rec_clk edges later"

[[crossing]]
scheme = "synchroniser"
from = ["nand0_rb_n", "nand1_rb_n"]
reason = "R/B# of each channel enters through a two-register synchronizer in its sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rec.write_gray", "u_rec.read_gray", "u_rec.overrun_toggle"]
reason = "Gray pointers of the record FIFO, and the overrun toggle, each into a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pbuf.rec_open"]
reason = "the record window opens and closes in clk and is synchronized into rec_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rec.entry"]
reason = "record FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.wr_toggle", "u_spi.rd_toggle"]
reason = "SPI frame events cross as toggles into two-register synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_spi.held_addr", "u_spi.held_wdata"]
reason = "held past the frame end, and taken in clk only on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_spi.rdata_hold"]
reason = "loaded one register read after the header byte, eight SPI clocks before the turnaround byte shifts it out, and held until the next read"

# scan
[[inserted]]
hold = { scan_en = 0, "ftl_ctrl/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches three chains after global placement; each partition's segment opens its chain, so its scan_in stays on the scan_in pad that the RTL ties it to, and is read only while scan_en is 1"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

# corners, with the pads' Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
