# ============================================================================
# hssync8.toml                   Eight-channel derivative sign-off configuration
# ============================================================================

# The sources file holds the feed points of the chip's TopMetal2 straps,
# made by scripts/power_sources.py.
include  = ["signoff/hssync8.limits.toml", "signoff/hssync8.sources.toml"]
design   = "designs/hssync8.json"
patience = 8

[files]
synth = "build/flow/results/ihp-sg13g2/hssync8/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hssync8/eco/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/hssync8/eco/6_final_filled.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hssync_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hssync_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, inserted by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the scan ports only"

# ----------------------------------------------------------------------------
# Extra bench, coverage and mutants only
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "hssync8_interface_edges_tb"
files    = ["tb/hssync8/interface_edges_tb.sv"]
plusargs = ["+test=core_reset_window", "+test=take_schedule"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_hssync.u_engine0.g_fifo[*].u_fifo.write_gray",
          "u_hssync.u_engine0.g_fifo[*].u_fifo.read_gray", "u_hssync.u_engine0.g_fifo[*].u_fifo.read_binary[3]",
          "u_hssync.u_engine0.g_fifo[*].u_fifo.overflow",
          "u_hssync.g_engine1.u_engine1.g_fifo[*].u_fifo.write_gray",
          "u_hssync.g_engine1.u_engine1.g_fifo[*].u_fifo.read_gray", "u_hssync.g_engine1.u_engine1.g_fifo[*].u_fifo.read_binary[3]",
          "u_hssync.g_engine1.u_engine1.g_fifo[*].u_fifo.overflow",
          "u_hssync.u_ring_node.request_toggle", "u_hssync.u_config_regs.acknowledge", "u_hssync.write_hold"]
reason = "Gray FIFO pointers, and bit 3 of the binary pointers, which equals Gray bit 3 and which synthesis keeps in place of it on the read side of every FIFO; the sticky overflow flag and the sample-reset level, each through a two-stage sync_bit; request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_hssync.u_engine0.g_fifo[*].u_fifo.storage", "u_hssync.g_engine1.u_engine1.g_fifo[*].u_fifo.storage"]
reason = "FIFO words are read only behind the synchronized write pointer, and a word is not written again until the read pointer has come back through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_hssync.u_ring_node.request_address", "u_hssync.u_ring_node.request_data",
          "u_hssync.u_ring_node.request_write"]
reason = "held by the ring node from the request toggle until the acknowledge toggle returns; the core uses them only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_hssync.u_config_regs.read_data"]
reason = "read data is held in the core from the request until the ring node's next request, and the ring node takes it only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-stage reset synchronizers of each domain"
