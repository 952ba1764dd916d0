# ============================================================================
# luino_fba_common.toml : sign-off settings of both metal revisions
# ============================================================================

patience = 4

# cfg_clk is core_clk divided by two upstream, edge-aligned, and paths
# between the two are timed
related_clocks = [["cfg_clk", "core_clk"]]

[[mode]]
name = "func"
sdc  = ["flow/constraints/luino_fba_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/luino_fba_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[mutants.keep]]
module = "clock_gate"
reason = "the gate's latch must take the enable while the clock is low; without it the gated edge moves by a cycle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones at the floorplan and the 16 chains are stitched after global placement; the RTL only carries the ports"

# ----------------------------------------------------------------------------
# Ports that the interface fixes
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["mem_arburst", "mem_awburst", "mem_arsize", "mem_awsize", "mem_awid"]
reason = "the interface fixes INCR bursts of 16-byte beats, and every write uses ID 0"

[[allow]]
what   = "unread_input"
names  = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["cw_tlast"]
reason = "the codeword boundary follows from the beat count that the block requests"

[[allow]]
what   = "unread_input"
names  = ["mem_bid"]
reason = "every write uses ID 0, so write responses return in order"

# ----------------------------------------------------------------------------
# Crossings between noc_clk and core_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "noc_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tint.u_noc.u_ar_fifo.read_gray", "u_tint.u_noc.u_ar_fifo.write_gray",
          "u_tint.u_noc.u_aw_fifo.read_gray", "u_tint.u_noc.u_aw_fifo.write_gray",
          "u_tint.u_noc.u_w_fifo.read_gray", "u_tint.u_noc.u_w_fifo.write_gray",
          "u_tint.u_noc.u_b_fifo.read_gray", "u_tint.u_noc.u_b_fifo.write_gray",
          "u_tint.u_noc.u_r_fifo.read_gray", "u_tint.u_noc.u_r_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tint.u_noc.u_port.fifo_reset", "u_tint.u_noc.u_port.noc_request",
          "u_tint.u_noc.u_reset_core.core_acknowledge", "u_tint.u_noc.u_reset_core.core_request"]
reason = "levels of the four-phase reset handshake between the noc and core halves, each held until acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_tint.u_noc.u_ar_fifo.storage", "u_tint.u_noc.u_aw_fifo.storage",
          "u_tint.u_noc.u_w_fifo.storage", "u_tint.u_noc.u_b_fifo.storage",
          "u_tint.u_noc.u_r_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows written"

