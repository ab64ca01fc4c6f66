# PTM sign-off, the part that the base and ECO revisions share
# Included by signoff/ptm.toml (base revision) and signoff/ptm_eco.toml (140 MHz revision), which
# add their name, files, modes and their own targets.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan ports carry no functional budget; timed loosely against clk. Inputs get 5%, since
# scan_en reaches every flop and the clock gates through a tree of its own.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 5]
output_pct = [0, 20]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets, faults and test mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 16]
output_ns = [0, 16]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and chains are stitched in the layout"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["fault_sd", "fault_sf"]
to = ["u_bse.u_fault_sync.stage1"]
reason = "fault indications from the line side have no clock relation and enter two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.cross_req", "u_csr.cross_ack", "u_csr.core_irq", "core_ready"]
reason = "the register handshake's request and acknowledge, the interrupt and core-ready status each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer passes its reset pin straight through, so the tester drives both resets directly, only while the shift clocks are stopped"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_write", "u_csr.cross_addr", "u_csr.cross_wdata"]
reason = "the request word has no reset and is loaded only at the mgmt_clk edge that raises the request, so it holds until the core captures it under the synchronized request, whichever side is reset. A reset of the core returns the core to idle with the request still up, and it captures the same word after init. A core that has caught the request in its first stage when mgmt_rst_n falls captures the word two clk periods later (under 15 ns), and the front end loads the next word no sooner than the fourth mgmt_clk edge after mgmt_rst_n rises, over 85 ns after it fell"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_rdata"]
reason = "the read word has no reset and is loaded only while the core carries out an access, a cycle before its acknowledge rises, so it holds until the core's next access, which comes only after the request drops or, after a reset of the core, after init. The register front end captures it once the synchronized acknowledge is seen, which a reset of the core leaves in the synchronizer for at most two more mgmt_clk edges, long before init ends"

# Reserved descriptor bits
[[allow]]
what = "constant_output"
names = [
    "cli_rx_desc[43]", "cli_rx_desc[74]", "cli_rx_desc[75]", "cli_rx_desc[76]", "cli_rx_desc[77]", "cli_rx_desc[78]",
    "cli_rx_desc[79]", "cli_rx_desc[80]", "cli_rx_desc[81]", "cli_rx_desc[82]", "cli_rx_desc[83]", "cli_rx_desc[84]",
    "cli_rx_desc[85]", "cli_rx_desc[86]", "cli_rx_desc[87]", "cli_rx_desc[88]", "cli_rx_desc[89]", "cli_rx_desc[90]",
    "cli_rx_desc[91]", "cli_rx_desc[92]", "cli_rx_desc[93]", "cli_rx_desc[94]", "cli_rx_desc[95]", "line0_tx_desc[74]",
    "line0_tx_desc[75]", "line0_tx_desc[76]", "line0_tx_desc[77]", "line0_tx_desc[78]", "line0_tx_desc[79]", "line0_tx_desc[80]",
    "line0_tx_desc[81]", "line0_tx_desc[82]", "line0_tx_desc[83]", "line0_tx_desc[84]", "line0_tx_desc[85]", "line0_tx_desc[86]",
    "line0_tx_desc[87]", "line0_tx_desc[88]", "line0_tx_desc[89]", "line0_tx_desc[90]", "line0_tx_desc[91]", "line0_tx_desc[92]",
    "line0_tx_desc[93]", "line0_tx_desc[94]", "line0_tx_desc[95]", "line1_tx_desc[74]", "line1_tx_desc[75]", "line1_tx_desc[76]",
    "line1_tx_desc[77]", "line1_tx_desc[78]", "line1_tx_desc[79]", "line1_tx_desc[80]", "line1_tx_desc[81]", "line1_tx_desc[82]",
    "line1_tx_desc[83]", "line1_tx_desc[84]", "line1_tx_desc[85]", "line1_tx_desc[86]", "line1_tx_desc[87]", "line1_tx_desc[88]",
    "line1_tx_desc[89]", "line1_tx_desc[90]", "line1_tx_desc[91]", "line1_tx_desc[92]", "line1_tx_desc[93]", "line1_tx_desc[94]",
    "line1_tx_desc[95]",
]
reason = "reserved bits of the client receive and line transmit descriptors are driven 0"

[[allow]]
what = "unread_input"
names = [
    "cli_tx_desc[26]", "cli_tx_desc[27]", "cli_tx_desc[28]", "cli_tx_desc[29]", "cli_tx_desc[30]", "cli_tx_desc[31]",
    "cli_tx_desc[32]", "cli_tx_desc[33]", "cli_tx_desc[34]", "cli_tx_desc[35]", "cli_tx_desc[36]", "cli_tx_desc[37]",
    "cli_tx_desc[38]", "cli_tx_desc[39]", "cli_tx_desc[40]", "cli_tx_desc[41]", "cli_tx_desc[42]", "cli_tx_desc[43]",
    "cli_tx_desc[74]", "cli_tx_desc[75]", "cli_tx_desc[76]", "cli_tx_desc[77]", "cli_tx_desc[78]", "cli_tx_desc[79]",
    "cli_tx_desc[80]", "cli_tx_desc[81]", "cli_tx_desc[82]", "cli_tx_desc[83]", "cli_tx_desc[84]", "cli_tx_desc[85]",
    "cli_tx_desc[86]", "cli_tx_desc[87]", "cli_tx_desc[88]", "cli_tx_desc[89]", "cli_tx_desc[90]", "cli_tx_desc[91]",
    "cli_tx_desc[92]", "cli_tx_desc[93]", "cli_tx_desc[94]", "cli_tx_desc[95]", "line0_rx_desc[42]", "line0_rx_desc[43]",
    "line0_rx_desc[74]", "line0_rx_desc[75]", "line0_rx_desc[76]", "line0_rx_desc[77]", "line0_rx_desc[78]", "line0_rx_desc[79]",
    "line0_rx_desc[80]", "line0_rx_desc[81]", "line0_rx_desc[82]", "line0_rx_desc[83]", "line0_rx_desc[84]", "line0_rx_desc[85]",
    "line0_rx_desc[86]", "line0_rx_desc[87]", "line0_rx_desc[88]", "line0_rx_desc[89]", "line0_rx_desc[90]", "line0_rx_desc[91]",
    "line0_rx_desc[92]", "line0_rx_desc[93]", "line0_rx_desc[94]", "line0_rx_desc[95]", "line1_rx_desc[42]", "line1_rx_desc[43]",
    "line1_rx_desc[74]", "line1_rx_desc[75]", "line1_rx_desc[76]", "line1_rx_desc[77]", "line1_rx_desc[78]", "line1_rx_desc[79]",
    "line1_rx_desc[80]", "line1_rx_desc[81]", "line1_rx_desc[82]", "line1_rx_desc[83]", "line1_rx_desc[84]", "line1_rx_desc[85]",
    "line1_rx_desc[86]", "line1_rx_desc[87]", "line1_rx_desc[88]", "line1_rx_desc[89]", "line1_rx_desc[90]", "line1_rx_desc[91]",
    "line1_rx_desc[92]", "line1_rx_desc[93]", "line1_rx_desc[94]", "line1_rx_desc[95]", "lnk_rd_data[94]", "lnk_rd_data[95]",
]
reason = "reserved bits of the client transmit, line receive and link read descriptors are ignored on input"

# Layout decks
# The extra rules take over an hour on this die and are left out as at a release. Metal density is
# left to the chip's fill, since TopMetal1 and TopMetal2 above the block belong to the chip's grid.
[decks]
extra_rules = false
