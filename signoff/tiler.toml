# Tile binner sign-off configuration

include = "signoff/tiler.limits.toml"
design = "design.json"
# A flat block of about 170,000 cells: every tool's time-out is four times the default
patience = 4

[files]
synth = "build/tiler/1_synth.v"
odb = "build/tiler/final.odb"
gds = "build/tiler/final.gds"

# Modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Kit macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the power grid and stitched by location into 16 chains after global placement, each from its scan_in to the port buffer of its scan_out, which the RTL ties low; functional operation holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "DLLx1 lockup latch, open while its clock is low, where the chain that opens with the test registers passes from the test clock branch to the clk registers"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every write is one 32-byte beat at a 32-byte aligned address, so the five low address bits are always zero"

[[allow]]
what = "unread_input"
names = ["prim_data[32]", "prim_data[33]", "prim_data[34]", "prim_data[35]", "prim_data[36]", "prim_data[37]",
         "prim_data[38]", "prim_data[39]", "prim_data[40]", "prim_data[41]", "prim_data[42]", "prim_data[43]",
         "prim_data[44]", "prim_data[45]", "prim_data[46]", "prim_data[47]",
         "prim_data[56]", "prim_data[57]", "prim_data[58]", "prim_data[59]", "prim_data[60]"]
reason = "packet bits [47:32] and [60:56] belong to no field of any packet kind and must be zero, so the block does not read them"

# Resets and BIST handshakes
# test_mode bypasses both reset synchronisers so that the tester drives reset directly, and the
# tester holds reset steady during shift. Only the shift mode raises test_mode, and sign-off does
# not search that mode for crossings, so the bypass has no entry.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "outside reset pin, sampled into clk by the two stages of u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["test_rst_n"]
reason = "outside reset pin, sampled into the test clock by the two stages of u_test_reset_sync"

[[crossing]]
scheme = "other"
from = ["bist_start"]
to = ["u_testctl.start_last", "u_testctl.clearing", "bist_done_reg*", "bist_pass_reg*"]
reason = "the chip drives bist_start from test_clk, and these test registers take the pin directly so that its rising edge clears bist_done and bist_pass at the first test_clk edge; in func and bist the SDC times the pin against test_clk (input delay 0 to 10 ns from the mean arrival) and sign-off checks setup and hold into these registers"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start", "bist_select"]
reason = "tester inputs, each bit sampled into clk by its own two-stage synchroniser in u_testctl; select is read four cycles after the start edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_testctl.gen_result[*].u_done_sync.d", "u_testctl.gen_result[*].u_pass_sync.d"]
reason = "per-group BIST results, the done and pass registers of u_bist, which synthesis names after the synchroniser inputs that they drive; each is sampled into the test clock by its own two-stage synchroniser in u_testctl, and done is held back two cycles so that pass has settled"

# Port budgets that the limits leave open: the edges in shift, and the south edge
[[timing.port]]
name = "vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clip_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# Supply feed points: M9 straps nearest a 50 um bump grid over the fixed outline, as make
# power-sources gives them.
[power]
sources.VDD = [
  ["M9", 28.360, 27.160], ["M9", 76.960, 27.160], ["M9", 125.560, 27.160], ["M9", 179.560, 27.160],
  ["M9", 28.360, 77.160], ["M9", 76.960, 77.160], ["M9", 125.560, 77.160], ["M9", 179.560, 77.160],
  ["M9", 28.360, 127.160], ["M9", 76.960, 127.160], ["M9", 125.560, 127.160], ["M9", 179.560, 127.160],
  ["M9", 28.360, 177.160], ["M9", 76.960, 177.160], ["M9", 125.560, 177.160], ["M9", 179.560, 177.160],
  ["M9", 28.360, 227.160], ["M9", 76.960, 227.160], ["M9", 125.560, 227.160], ["M9", 179.560, 227.160],
  ["M9", 28.360, 277.160], ["M9", 76.960, 277.160], ["M9", 125.560, 277.160], ["M9", 179.560, 277.160],
]
sources.VSS = [
  ["M9", 25.760, 27.160], ["M9", 79.760, 27.160], ["M9", 128.360, 27.160], ["M9", 176.960, 27.160],
  ["M9", 25.760, 77.160], ["M9", 79.760, 77.160], ["M9", 128.360, 77.160], ["M9", 176.960, 77.160],
  ["M9", 25.760, 127.160], ["M9", 79.760, 127.160], ["M9", 128.360, 127.160], ["M9", 176.960, 127.160],
  ["M9", 25.760, 177.160], ["M9", 79.760, 177.160], ["M9", 128.360, 177.160], ["M9", 176.960, 177.160],
  ["M9", 25.760, 227.160], ["M9", 79.760, 227.160], ["M9", 128.360, 227.160], ["M9", 176.960, 227.160],
  ["M9", 25.760, 277.160], ["M9", 79.760, 277.160], ["M9", 128.360, 277.160], ["M9", 176.960, 277.160],
]
