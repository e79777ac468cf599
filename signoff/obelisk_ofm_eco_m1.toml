# Obelisk-OFM metal revision of the ECO revision: sign-off
include = ["signoff/obelisk_ofm_eco_m1.limits.toml", "signoff/power_sources.toml"]
name = "obelisk_ofm_eco_m1"
design = "design_m1.json"

[files]
synth = "build/synth_m1/obelisk_ofm.v"
def = "build/orfs/results/ihp-sg13g2/obelisk_ofm/eco_m1/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/obelisk_ofm/eco_m1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

# Change from the ECO revision
# The confirmed fault flags are made in metal only, on spare cells of the southeast pocket: the base
# layers, the clock tree, the pins and the outline stay, and so do every mask from Via3 up.
[frozen]
start = "build/orfs/results/ihp-sg13g2/obelisk_ofm/eco/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the base masks of the ECO revision are made, so the change of function may change only Metal1 to Metal3 and the vias between them"

# Inputs that the register map ignores
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[3]"]
reason = "registers are whole 32-bit words, so the two byte-address bits are not decoded, and no register is wider than 24 bits, so the top data byte and its strobe are not stored"

# Power
# The metal revision keeps the ECO revision's grid, so the feed points generated from its routed DEF must equal the base's.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/signoff_inputs/eco_m1/power_sources.toml"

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

# Deliberate faults of the confirmed fault flags
# Each is a one-bit change of the new RTL lines, which the bench's confirm run and its confirmed-flag checks must catch.
[[fault]]
patch = "tests/faults/confirm_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/confirm_or.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/misaligned_unconfirmed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/raised_not_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/raised_reset_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/raised_without_verdict.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/raised_bit_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/raised_cleared_by_abort.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/raised_from_flags.patch"
fails = "bench"
