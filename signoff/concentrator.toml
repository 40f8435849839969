include = "signoff/concentrator.limits.toml"
design = "designs/concentrator.json"
patience = 6

[files]
synth = "build/concentrator/results/ihp-sg13g2/concentrator/base/1_2_yosys.v"
odb   = "build/concentrator/results/ihp-sg13g2/concentrator/base/6_final.odb"
gds   = "build/concentrator/results/ihp-sg13g2/concentrator/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's fast SRAM view is characterised at -55 C; it stands for the
# fast corner of the cells at -40 C.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "superlayer"
lef  = "build/superlayer/results/ihp-sg13g2/superlayer/base/superlayer.lef"
gds  = "build/superlayer/results/ihp-sg13g2/superlayer/base/6_final.gds"
lib  = { slow_1p08V_125C = "build/superlayer/results/ihp-sg13g2/superlayer/base/superlayer_slow.lib", typ_1p20V_25C = "build/superlayer/results/ihp-sg13g2/superlayer/base/superlayer_typ.lib", fast_1p32V_m40C = "build/superlayer/results/ihp-sg13g2/superlayer/base/superlayer_fast.lib" }

# ----------------------------------------------------------------------------
# Modes and port budgets
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/concentrator/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/concentrator/shift.sdc"]

# The locked budgets hold in the functional mode; shift keeps them
[[timing.port]]
name      = "tdc_*"
modes     = ["shift"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "dl_*"
modes     = ["shift"]
input_ns  = [0.0, 12.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "ul_*"
modes     = ["shift"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Synthesis merges the top bits of the binary and Gray write counts, so a
# write_bin flop can feed the pointer synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_bx_timer.u_time_fifo.read_gray", "u_bx_timer.u_time_fifo.write_bin[3]", "u_bx_timer.u_time_fifo.write_gray", "u_dl_decoder.u_request_fifo.read_gray", "u_dl_decoder.u_request_fifo.write_bin[3]", "u_dl_decoder.u_request_fifo.write_gray"]
reason = "Gray pointers of the time-stream and request FIFOs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_master.latency", "u_cfg_master.orbit"]
reason = "latency and orbit settings into bx_clk, changed only with triggers disabled and followed by a bunch-counter reset"

[[crossing]]
scheme = "qualified"
from   = ["u_bx_timer.u_time_fifo.g_word[*].word", "u_dl_decoder.u_request_fifo.g_word[*].word"]
reason = "FIFO words, read only below the synchronized write pointer"

# The FIFO words clear with their read side, whose reset comes from
# u_fifo_read_sync in core_clk. They load only on a push, and no push
# happens while that reset is asserted or as it is released: the write side
# is then in reset, and after release the read side is out of reset within
# 4 core_clk edges (34 ns) while the first push comes no earlier than the
# third bx_clk edge (50 ns).
[[crossing]]
scheme = "other"
from   = ["u_fifo_read_sync.sync_out"]
to     = ["u_bx_timer.u_time_fifo.g_word[*].word", "u_dl_decoder.u_request_fifo.g_word[*].word"]
reason = "reset of the time-stream and request FIFO words from the read side's reset; no word loads while it is asserted or as it is released"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["bx_rst_n", "core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_bx_reset.stage1", "u_bx_reset.stage2", "u_fifo_core_reset.stage1", "u_fifo_core_reset.stage2", "u_fifo_bx_reset.stage1", "u_fifo_bx_reset.stage2"]
reason = "asynchronous resets into the top's reset synchronizers"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["bx_rst_n", "core_rst_n"]
to     = ["u_sl*.bx_rst_n", "u_sl*.core_rst_n"]
reason = "each partition releases its resets through its own synchronizers, which the partition's run checks"

# The top's chains begin in u_sl0, so the scan inputs meet the partition's
# pins directly; the partition's own run searches its scan multiplexers,
# which the functional mode holds at their functional inputs (scan_en = 0)
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_sl0.scan_in"]
reason = "scan inputs, which reach only the first scan flop of each chain inside u_sl0, captured only in shift mode"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed from the chip's core ring at both ends of every TopMetal2
# strap, the west and east die edges, and not along the straps. VDD straps
# lie at y = 56.34 um plus multiples of 60 um, VSS straps 30 um lower,
# up to the core's top edge at 1,610.28 um.
[power]
sources.VDD = [
  ["TopMetal2", 3.0, 56.34], ["TopMetal2", 6397.32, 56.34],
  ["TopMetal2", 3.0, 116.34], ["TopMetal2", 6397.32, 116.34],
  ["TopMetal2", 3.0, 176.34], ["TopMetal2", 6397.32, 176.34],
  ["TopMetal2", 3.0, 236.34], ["TopMetal2", 6397.32, 236.34],
  ["TopMetal2", 3.0, 296.34], ["TopMetal2", 6397.32, 296.34],
  ["TopMetal2", 3.0, 356.34], ["TopMetal2", 6397.32, 356.34],
  ["TopMetal2", 3.0, 416.34], ["TopMetal2", 6397.32, 416.34],
  ["TopMetal2", 3.0, 476.34], ["TopMetal2", 6397.32, 476.34],
  ["TopMetal2", 3.0, 536.34], ["TopMetal2", 6397.32, 536.34],
  ["TopMetal2", 3.0, 596.34], ["TopMetal2", 6397.32, 596.34],
  ["TopMetal2", 3.0, 656.34], ["TopMetal2", 6397.32, 656.34],
  ["TopMetal2", 3.0, 716.34], ["TopMetal2", 6397.32, 716.34],
  ["TopMetal2", 3.0, 776.34], ["TopMetal2", 6397.32, 776.34],
  ["TopMetal2", 3.0, 836.34], ["TopMetal2", 6397.32, 836.34],
  ["TopMetal2", 3.0, 896.34], ["TopMetal2", 6397.32, 896.34],
  ["TopMetal2", 3.0, 956.34], ["TopMetal2", 6397.32, 956.34],
  ["TopMetal2", 3.0, 1016.34], ["TopMetal2", 6397.32, 1016.34],
  ["TopMetal2", 3.0, 1076.34], ["TopMetal2", 6397.32, 1076.34],
  ["TopMetal2", 3.0, 1136.34], ["TopMetal2", 6397.32, 1136.34],
  ["TopMetal2", 3.0, 1196.34], ["TopMetal2", 6397.32, 1196.34],
  ["TopMetal2", 3.0, 1256.34], ["TopMetal2", 6397.32, 1256.34],
  ["TopMetal2", 3.0, 1316.34], ["TopMetal2", 6397.32, 1316.34],
  ["TopMetal2", 3.0, 1376.34], ["TopMetal2", 6397.32, 1376.34],
  ["TopMetal2", 3.0, 1436.34], ["TopMetal2", 6397.32, 1436.34],
  ["TopMetal2", 3.0, 1496.34], ["TopMetal2", 6397.32, 1496.34],
  ["TopMetal2", 3.0, 1556.34], ["TopMetal2", 6397.32, 1556.34]
]
sources.VSS = [
  ["TopMetal2", 3.0, 26.34], ["TopMetal2", 6397.32, 26.34],
  ["TopMetal2", 3.0, 86.34], ["TopMetal2", 6397.32, 86.34],
  ["TopMetal2", 3.0, 146.34], ["TopMetal2", 6397.32, 146.34],
  ["TopMetal2", 3.0, 206.34], ["TopMetal2", 6397.32, 206.34],
  ["TopMetal2", 3.0, 266.34], ["TopMetal2", 6397.32, 266.34],
  ["TopMetal2", 3.0, 326.34], ["TopMetal2", 6397.32, 326.34],
  ["TopMetal2", 3.0, 386.34], ["TopMetal2", 6397.32, 386.34],
  ["TopMetal2", 3.0, 446.34], ["TopMetal2", 6397.32, 446.34],
  ["TopMetal2", 3.0, 506.34], ["TopMetal2", 6397.32, 506.34],
  ["TopMetal2", 3.0, 566.34], ["TopMetal2", 6397.32, 566.34],
  ["TopMetal2", 3.0, 626.34], ["TopMetal2", 6397.32, 626.34],
  ["TopMetal2", 3.0, 686.34], ["TopMetal2", 6397.32, 686.34],
  ["TopMetal2", 3.0, 746.34], ["TopMetal2", 6397.32, 746.34],
  ["TopMetal2", 3.0, 806.34], ["TopMetal2", 6397.32, 806.34],
  ["TopMetal2", 3.0, 866.34], ["TopMetal2", 6397.32, 866.34],
  ["TopMetal2", 3.0, 926.34], ["TopMetal2", 6397.32, 926.34],
  ["TopMetal2", 3.0, 986.34], ["TopMetal2", 6397.32, 986.34],
  ["TopMetal2", 3.0, 1046.34], ["TopMetal2", 6397.32, 1046.34],
  ["TopMetal2", 3.0, 1106.34], ["TopMetal2", 6397.32, 1106.34],
  ["TopMetal2", 3.0, 1166.34], ["TopMetal2", 6397.32, 1166.34],
  ["TopMetal2", 3.0, 1226.34], ["TopMetal2", 6397.32, 1226.34],
  ["TopMetal2", 3.0, 1286.34], ["TopMetal2", 6397.32, 1286.34],
  ["TopMetal2", 3.0, 1346.34], ["TopMetal2", 6397.32, 1346.34],
  ["TopMetal2", 3.0, 1406.34], ["TopMetal2", 6397.32, 1406.34],
  ["TopMetal2", 3.0, 1466.34], ["TopMetal2", 6397.32, 1466.34],
  ["TopMetal2", 3.0, 1526.34], ["TopMetal2", 6397.32, 1526.34],
  ["TopMetal2", 3.0, 1586.34], ["TopMetal2", 6397.32, 1586.34]
]


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out at the top, as a release run leaves
# them out above 10,000 cells. Their part alone was killed by the
# out-of-memory killer at 35 GB on route 6. The partition's own run keeps
# them, so they judge every partition cell and wire.
[decks]
extra_rules = false
