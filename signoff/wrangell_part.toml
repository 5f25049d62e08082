include = "signoff/wrangell_part.limits.toml"
design = "designs/wrangell_part.json"

[files]
synth = "build/flow/wrangell_part/synth/netlist.v"
def = "build/flow/wrangell_part/final.def"
gds = "build/flow/wrangell_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wrangell_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrangell_part.sdc"]

# Partition budgets: a flop at every pin, so half the period on each side of the boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.clock]]
name = "clink_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# The spare cells (eco_spare_*) need no entry. Their inputs are tied through tie cells and their outputs are open, so
# structure finds no unread input or undriven net in them, and no output of theirs reaches a port, a register or a macro,
# so equiv and rtl leave them out of every cone. An [[allow]] that named them would match no finding and fail.

# The configuration bus is the register slave's 32-bit bus, and a partition's only writable fields are 16-bit cipher handles
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
         "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
         "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "the bus carries 32-bit words to every partition, and the partition's writable registers hold 16-bit handles in bits 15 to 0"

# Registers are addressed by whole words, so the byte offset within a word is not decoded
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the bus carries byte addresses, and the partition ignores bits 1 and 0 as the register interface requires, so every byte address of a register reads that register"
