include = "signoff/superlayer.limits.toml"
design = "designs/superlayer.json"
patience = 4

[files]
synth = "build/superlayer/results/ihp-sg13g2/superlayer/base/1_2_yosys.v"
odb   = "build/superlayer/results/ihp-sg13g2/superlayer/base/6_final.odb"
gds   = "build/superlayer/results/ihp-sg13g2/superlayer/base/6_final.gds"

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

# ----------------------------------------------------------------------------
# Modes and port budgets
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/superlayer/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/superlayer/shift.sdc"]

# TDC ports: the top's 8.7 ns plus 1.0 ns for its north-strip buffer and wire
[[timing.port]]
name      = "tdc_*"
input_ns  = [0.0, 9.7]
output_ns = [0.0, 9.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Time stream, configuration and readout: the top's stations lie under the partition
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Bit 3 of a 4-bit Gray count equals bit 3 of the binary count, so
# synthesis can merge the two flops, and read_bin[3] or write_bin[3] then
# feeds the pointer synchronizer. No other binary bit is a Gray bit.
[[crossing]]
scheme = "synchroniser"
from   = ["g_layer[*].u_input.u_fifo.read_bin[3]", "g_layer[*].u_input.u_fifo.read_gray", "g_layer[*].u_input.u_fifo.write_bin[3]", "g_layer[*].u_input.u_fifo.write_gray"]
reason = "Gray pointers of the hit FIFOs, two stages into bx_clk and eleven into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["g_layer[*].u_input.u_fifo.g_word[*].word"]
reason = "hit FIFO words, read only below the synchronized write pointer"

# The hit FIFO words clear with their read side, whose reset comes from the
# flush synchronizer in core_clk. They load only on a push, and no push
# happens while that reset is asserted or as it is released: the write side
# is then in reset, and after release the read side is out of reset within
# 4 core_clk edges (34 ns) while the first push comes no earlier than the
# third bx_clk edge (50 ns).
[[crossing]]
scheme = "other"
from   = ["u_flush_sync.sync_out"]
to     = ["g_layer[*].u_input.u_fifo.g_word[*].word"]
reason = "reset of the hit FIFO words from the read side's reset; no word loads while it is asserted or as it is released"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["bx_rst_n", "core_rst_n"]
reason = "asynchronous resets into their reset synchronizers"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the configuration bus is 16 bits wide for every target, and the partition's widest register (orbit) has 12"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The top-level testbench with the partition where it stands (u_sl0 to u_sl3)
[[extra_bench]]
top      = "concentrator_tb"
files    = ["rtl/concentrator/register_station.sv",
            "rtl/concentrator/evt_station.sv",
            "rtl/concentrator/sync_fifo.sv",
            "rtl/concentrator/crc16_word.sv",
            "rtl/concentrator/trigger_admission.sv",
            "rtl/concentrator/dl_decoder.sv",
            "rtl/concentrator/bx_timer.sv",
            "rtl/concentrator/time_fanout.sv",
            "rtl/concentrator/cfg_master.sv",
            "rtl/concentrator/event_builder.sv",
            "rtl/concentrator/event_buffer.sv",
            "rtl/concentrator/ul_tx.sv",
            "rtl/concentrator/concentrator.sv",
            "tb/concentrator_tb.sv"]
plusargs = ["+test=workload", "+test=r1_r2_directed", "+test=r3_window_edges", "+test=r4_empty_buffer", "+test=r5_resets", "+test=r6_uplink_stall", "+test=r7_bcr_offset", "+test=window_close", "+test=bx_reset_flush", "+test=late_hold", "+test=track_rate", "+test=r48_r51_directed"]
