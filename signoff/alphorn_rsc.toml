include = "signoff/alphorn_rsc.limits.toml"
design = "design.json"

[files]
synth = "build/alphorn_rsc/synth.v"
odb = "build/alphorn_rsc/final.odb"
gds = "build/alphorn_rsc/final.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]", "m_axis_tuser[24]", "m_axis_tuser[25]",
  "m_axis_tuser[26]", "m_axis_tuser[27]", "m_axis_tuser[28]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "egress tuser bits 31 to 21 are zero, as the interface specification's egress tuser table states"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
  "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wstrb[2]"]
reason = "no writable register has a field in bits 30 to 16, so byte 2 and its strobe are never read; bit 31 is FLUSH's flush-all"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_header_fifo.wr_*", "u_header_fifo.rd_*", "u_ingress.dropped_*"]
gated_by = ["core_reset"]
reason = """Gray-coded FIFO pointers and DROPPED count, each bit into a two-flop synchronizer, and beside \
the count the flag of a mac reset, which stands before the reset clears the count and until the reset ends, \
so that the count's clear is never sampled. The names take in the binary counts because synthesis merges \
each top Gray bit with the equal binary bit and keeps either name. The core_clk synchronizers are cleared by core_reset, a core_clk register that \
joins the synchronized pin reset with the divider's start-up terms, so the clear comes from the \
capturing domain."""

[[crossing]]
scheme = "qualified"
from = ["u_header_fifo.*entry*"]
reason = "FIFO entries are read only behind the synchronized write pointer, which shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets set only the first two stages of their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers run on scan_clk outside the chains, and the raw resets set only their first two stages"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [4.0, 6.0]
output_ns = [4.0, 6.0]
