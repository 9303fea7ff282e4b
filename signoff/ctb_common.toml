# ============================================================================
# ctb_common.toml  Sign-off settings shared by the frozen block and its ECO
# ============================================================================

design  = "design.json"
patience = 4

# Macros
[[macro]]
name  = "fakeram7_256x256"
model = ["model/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/ctb_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["flow/constraints/ctb_shift.sdc"]
corners = ["SS", "FF"]

# ----------------------------------------------------------------------------
# Port budgets of the specification's Constraints section
# ----------------------------------------------------------------------------

# Scan ports in shift mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode, where no scan input is selected
[[timing.port]]
name      = ["scan_in[15]", "scan_out[15]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name      = "cxl_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "mac_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement, where scan_out loses the tie that holds it low in the RTL"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Raw resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each raw reset is sampled only by the two plain flops of ctb_reset_sync in its own domain"

# Register access handshake between ctb_ring_node and ctb_csr
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_level*", "u_csr.acknowledge_level*"]
reason = "four-phase request and acknowledge levels, each through a ctb_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_data*",
          "u_csr.response_data*", "u_csr.response_error*"]
reason = "request and response words are held stable while their level crosses, and are loaded only once the synchronized level is seen"

# Reset status of each domain in the other
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.reset_out_n*", "u_ring_reset_sync.reset_out_n*"]
reason = "each domain's synchronized reset enters the other domain through a ctb_sync"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Transmit frame boundaries that the frame format fixes
[[allow]]
what   = "constant_output"
names  = ["mac_tx_sop[1]", "mac_tx_sop[2]", "mac_tx_sop[3]", "mac_tx_sop[4]", "mac_tx_sop[5]",
          "mac_tx_sop[6]", "mac_tx_sop[7]", "mac_tx_empty[0]", "mac_tx_empty[3]", "mac_tx_empty[6]",
          "mac_tx_empty[9]", "mac_tx_empty[12]", "mac_tx_empty[15]", "mac_tx_empty[18]", "mac_tx_empty[21]"]
reason = "a transmitted frame always starts in segment 0, and its 30 header bytes and whole flits leave an even number of unused bytes in its end segment (specification, Frame and flit formats)"
