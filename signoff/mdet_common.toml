# ============================================================================
# mdet_common.toml : sign-off settings shared by the levels mdet and mdet3
# ============================================================================
# Both levels have the same ports, registers, memories and clocking; only
# their lane and scan chain counts differ.

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "an AHB-Lite slave with single-word registers takes no action on burst type or protection"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells IDLE from BUSY and NONSEQ from SEQ, which a single-word slave treats alike; write data above bit 12 has no register field"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets are asynchronous pins released through their synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test mode takes the reset pins past their synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.acknowledge", "u_ahb.request_q"]
reason = "level request and acknowledge of the configuration and counter exchange"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.cfg_hold"]
to     = ["u_ahb.cfg_clip", "u_ahb.cfg_scale"]
reason = "the configuration is held while the request is high and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.core_snap_*"]
to     = ["u_ahb.snap_*"]
reason = "the counter snapshot is held while the acknowledge is high and captured on the synchronized acknowledge"
