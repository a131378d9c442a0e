include = "signoff/bestla_ilp_compact.limits.toml"
name = "bestla_ilp_bist"
design = "eco/bist/design.json"

# Triple every tool's time-out: two decks of the kit's extra DRC rules (extra0 and extra4) had not ended
# after the default 180 minutes on the run 017 layout, in KLayout's flat mode on one thread each
patience = 3

# Both clocks come from one source with rising edges aligned (doc/spec.rst, clocks and resets), so paths between them are timed
# as synchronous and need no synchronizer
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/bist/flow/results/ihp-sg13g2/bestla_ilp/base/1_2_yosys.v"
odb = "build/bist/flow/results/ihp-sg13g2/bestla_ilp/bist/6_final.odb"
gds = "build/bist/flow/results/ihp-sg13g2/bestla_ilp/bist/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bestla_ilp_compact.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bestla_ilp_compact.sdc"]

# Scan chains are stitched after placement onto the ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted by the flow after placement; functional mode holds scan_en and test_mode at 0"

# Both resets are asynchronous pins, each synchronized in its own domain by two flip-flops
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins; assertion and release are synchronized in ilp_reset_sync"

# Register map outputs that the interface fixes at 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp",
         "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "every AXI response is OKAY, and these read data bits belong to no register field in any register, so they read 0 (doc/interface.rst, register interface)"

# Register map inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and these write data bits and byte strobes cover no register field in any register, so writes to them are ignored (doc/interface.rst, register interface)"

# Release 2.1 is an ECO on release 2.0's final database: the same pins, outline and placement
[frozen]
start = "build/compact/flow/results/ihp-sg13g2/bestla_ilp/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_52722_", "_52723_", "_52725_", "_52726_", "_52727_", "_52728_", "_52730_", "_52732_", "_52733_", "_52734_",
          "_52735_", "_55640_", "_55641_", "_59438_", "_59439_", "_59440_", "u_bist.guard*"]
reason = "the integrator keeps release 2.0's LEF pins, outline and placement; release 2.1 only replaces the next-state logic of the BIST mode change in place. The excepted cells are the 16 gates of the old next-state logic, which the ECO removes, and the two guard registers, which stay in place under the names mode_pipe and mode_changed"

# No cell of release 2.0 moves
[[goal]]
figure = "cells_moved"
max = 0

# Twice the estimate written before the ECO (eco/bist/README.rst): 16 gates of the old next-state logic
# and the two renamed registers go, and 5 gates, the two renamed registers and about 3 repair cells come
[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "cells_added"
max = 20

# Nets whose wires the ECO replaced, recorded
[[goal]]
figure = "nets_rerouted"
