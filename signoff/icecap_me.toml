include = "signoff/icecap_me.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "reg_clk"]]

# the layout's folder; -D layout=FOLDER judges another run of the flow
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/icecap_me.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The layout's run-time copy of the SRAM view gives each input pin the gate
# area for antenna ratios that the kit's view leaves out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/icecap_me.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icecap_me_shift.sdc"]

# the specification gives scan ports a budget in shift only; in func they are
# idle, and the constraints give them the AXI4 master's budget on core_clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM's address and mask pins carry a 0.04 ns input slew limit that no cell meets, so they are held to the constraints' 1.0 ns; each has a buffer of its own, beside the pin except for addr0[8:2], which face the core edge and are driven from the nearest channel, 140 um or more away"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.write_gray"]
reason = "Gray write pointer of the pixel FIFO, three stages into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage", "u_pix_reset_sync.stage"]
reason = "each side of the pixel FIFO takes the other side's reset as data through two stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "pix_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "pix_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers pass their pins straight through"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"
