# ============================================================================
# hssync.toml                      Huangshan-SYNC sign-off configuration
# ============================================================================

# The sources file holds the feed points of the chip's TopMetal2 straps,
# made by scripts/power_sources.py.
include = ["signoff/hssync.limits.toml", "signoff/hssync.sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/hssync/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hssync/eco/6_final.odb"
# The GDS with the block's metal and Activ fill (flow/fill.py). drc judges it
# with the kit's main and extra rules, so the fill's widths and spacings are
# judged with the block. The kit's density rules are chip rules (a global
# density of the chip, or coverage of any 800 x 800 um2 chip area) and run in
# a configuration of their own, hssync_density.toml ('make density').
gds   = "build/flow/results/ihp-sg13g2/hssync/eco/6_final_filled.gds"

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
top      = "interface_edges_tb"
files    = ["tb/interface_edges_tb.sv"]
plusargs = ["+test=core_reset_window", "+test=take_schedule"]

[[extra_bench]]
top      = "gain_edges_tb"
files    = ["tb/gain_edges_tb.sv"]
plusargs = ["+test=gain_floor"]

# ----------------------------------------------------------------------------
# Engine 1 ports with one engine
# ----------------------------------------------------------------------------

# The ports are those of two engines. With ENGINES = 1 the engine 1 outputs
# are driven 0 and its inputs are not read (interface, section 1).
[[allow]]
what   = "constant_output"
names  = [
    "eq_sym_valid[1]", "eq_sym_chan[2]", "eq_sym_chan[3]", "eq_sym_first[1]",
    "eq_sym_data[20]", "eq_sym_data[21]", "eq_sym_data[22]", "eq_sym_data[23]", "eq_sym_data[24]",
    "eq_sym_data[25]", "eq_sym_data[26]", "eq_sym_data[27]", "eq_sym_data[28]", "eq_sym_data[29]",
    "eq_sym_data[30]", "eq_sym_data[31]", "eq_sym_data[32]", "eq_sym_data[33]", "eq_sym_data[34]",
    "eq_sym_data[35]", "eq_sym_data[36]", "eq_sym_data[37]", "eq_sym_data[38]", "eq_sym_data[39]",
]
reason = "engine 1 outputs, driven 0 with ENGINES = 1"

[[allow]]
what   = "unread_input"
names  = [
    "eq_corr_valid[1]", "eq_corr_chan[2]", "eq_corr_chan[3]",
    "eq_corr_phase[8]", "eq_corr_phase[9]", "eq_corr_phase[10]", "eq_corr_phase[11]",
    "eq_corr_phase[12]", "eq_corr_phase[13]", "eq_corr_phase[14]", "eq_corr_phase[15]",
    "sample_data[80]", "sample_data[81]", "sample_data[82]", "sample_data[83]", "sample_data[84]", "sample_data[85]",
    "sample_data[86]", "sample_data[87]", "sample_data[88]", "sample_data[89]", "sample_data[90]", "sample_data[91]",
    "sample_data[92]", "sample_data[93]", "sample_data[94]", "sample_data[95]", "sample_data[96]", "sample_data[97]",
    "sample_data[98]", "sample_data[99]", "sample_data[100]", "sample_data[101]", "sample_data[102]", "sample_data[103]",
    "sample_data[104]", "sample_data[105]", "sample_data[106]", "sample_data[107]", "sample_data[108]", "sample_data[109]",
    "sample_data[110]", "sample_data[111]", "sample_data[112]", "sample_data[113]", "sample_data[114]", "sample_data[115]",
    "sample_data[116]", "sample_data[117]", "sample_data[118]", "sample_data[119]", "sample_data[120]", "sample_data[121]",
    "sample_data[122]", "sample_data[123]", "sample_data[124]", "sample_data[125]", "sample_data[126]", "sample_data[127]",
    "sample_data[128]", "sample_data[129]", "sample_data[130]", "sample_data[131]", "sample_data[132]", "sample_data[133]",
    "sample_data[134]", "sample_data[135]", "sample_data[136]", "sample_data[137]", "sample_data[138]", "sample_data[139]",
    "sample_data[140]", "sample_data[141]", "sample_data[142]", "sample_data[143]", "sample_data[144]", "sample_data[145]",
    "sample_data[146]", "sample_data[147]", "sample_data[148]", "sample_data[149]", "sample_data[150]", "sample_data[151]",
    "sample_data[152]", "sample_data[153]", "sample_data[154]", "sample_data[155]", "sample_data[156]", "sample_data[157]",
    "sample_data[158]", "sample_data[159]",
]
reason = "engine 1 inputs, not read with ENGINES = 1"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine0.g_fifo[*].u_fifo.write_gray", "u_engine0.g_fifo[*].u_fifo.write_binary[3]",
          "u_engine0.g_fifo[*].u_fifo.read_gray",
          "u_engine0.g_fifo[*].u_fifo.overflow",
          "u_ring_node.request_toggle", "u_config_regs.acknowledge", "write_hold"]
reason = "Gray FIFO pointers, and bit 3 of the binary write pointers, which equals Gray bit 3 and which synthesis keeps in place of it in every FIFO (the read side keeps its Gray bit 3); the sticky overflow flag and the sample-reset level, each through a two-stage sync_bit; request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_engine0.g_fifo[*].u_fifo.storage"]
reason = "FIFO words are read only behind the synchronized write pointer, and a word is not written again until the read pointer has come back through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held by the ring node from the request toggle until the acknowledge toggle returns; the core uses them only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.read_data"]
reason = "read data is held in the core from the request until the ring node's next request, and the ring node takes it only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the two-stage reset synchronizers of each domain"
