# Obelisk-OFM sign-off
include = ["signoff/obelisk_ofm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/obelisk_ofm.v"
def = "build/orfs/results/ihp-sg13g2/obelisk_ofm/base/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/obelisk_ofm/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[3]"]
reason = "registers are whole 32-bit words, so the two byte-address bits are not decoded, and no register is wider than 24 bits, so the top data byte and its strobe are not stored"

# Power
# The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1 straps. The feed points
# are generated from the routed DEF, and the committed copy must equal a fresh one.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/signoff_inputs/power_sources.toml"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_video_n"]
modes = ["func"]
reason = "each reset pin enters every clock domain that it resets through a two-flop synchronizer, which asserts and releases the domain's reset on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_live_fifo.write_gray_q", "u_prev_fifo.write_gray_q", "u_live_fifo.read_gray_q", "u_prev_fifo.read_gray_q",
        "u_live_fifo.core_alive_q", "u_prev_fifo.core_alive_q"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, and the flag that the core side is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_live_fifo.g_entry*", "u_prev_fifo.g_entry*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and the scan outputs are gated by scan_mode"
