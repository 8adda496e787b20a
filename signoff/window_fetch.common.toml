# ============================================================================
# window_fetch.common.toml : modes, macros and crossings of both revisions
# ============================================================================

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/window_fetch.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/window_fetch.sdc"]
vars = { MODE = "shift" }

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan and placement"

# Structure
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "the AXI master uses one ID, 8-byte INCR bursts of at most four beats at 8-byte-aligned addresses, normal non-cacheable bufferable, so these address fields are fixed"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rid", "m_axi_rlast"]
reason = "one ID is used, so beats return in request order, and the master counts each burst's beats itself"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_return_buffer.u_axi_master.completed_gray_q", "u_return_buffer.u_axi_master.read_gray_q", "u_return_buffer.u_axi_master.ready_q", "u_return_buffer.write_gray_q"]
reason = "Gray pointers of the request FIFO and the completed-burst counts, and the fabric side's drained flag, each through two stages; a side clears the pointers it sends three of its own cycles into its reset, after the other side has sampled the reset"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.meta", "u_fabric_reset_sync.released", "u_return_buffer.u_fabric_reset_in_core.meta"]
modes  = ["func"]
reason = "the fabric reset pin is released through its own two-stage synchronizer, and the core domain samples it in two plain stages that clear its side of the crossing"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.meta", "u_core_reset_sync.released", "u_return_buffer.u_core_reset_in_fabric.meta"]
modes  = ["func"]
reason = "the core reset pin is released through its own two-stage synchronizer, and the fabric domain samples it in two plain stages that clear its side of the crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_return_buffer.gen_request[*].u_entry.q"]
to     = ["u_return_buffer.u_axi_master.araddr_q", "u_return_buffer.u_axi_master.arlen_q", "u_return_buffer.u_axi_master.gen_queue[*].u_entry.q"]
reason = "request FIFO words, held stable until the synchronized write pointer shows them to the fabric side"

[[crossing]]
scheme = "qualified"
from   = ["u_return_buffer.u_axi_master.gen_status[*].error_flag_q"]
to     = ["u_return_buffer.read_error_q"]
reason = "burst error flags, held stable until the synchronized completed-burst count shows them to the core side"

# Decks
# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells, because they run for over an hour on this die.
[decks]
extra_rules = false
