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
