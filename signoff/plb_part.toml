# ============================================================================
# plb_part.toml
# Partition sign-off configuration
# ============================================================================

include = "signoff/plb_part.limits.toml"
design  = "designs/plb_part.json"
patience = 2

[files]
synth = "build/synth/plb_part/synth.v"
def   = "build/part/final.def"
gds   = "build/part/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/plb_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plb_part.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/plb_part.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every port spends 40% of the period outside the partition in every mode,
# scan_en among them, which has paths only in capture mode. The minimum
# outside delay of each port group is derived from flat timing of the tile
# and written below by scripts/port_min_budgets.py, with the constraints.
[timing]
port = [
# --- minimum delays begin ---
    { name = "cand_data*", modes = ["func"], input_ns = [0.003, 0.3748] },
    { name = "cand_data*", modes = ["shift"], input_ns = [0.003, 4.0000] },
    { name = "cand_data*", modes = ["capture"], input_ns = [0.003, 4.0000] },
    { name = "cand_done*", modes = ["func"], output_ns = [0.005, 0.3748] },
    { name = "cand_done*", modes = ["shift"], output_ns = [0.005, 4.0000] },
    { name = "cand_done*", modes = ["capture"], output_ns = [0.005, 4.0000] },
    { name = "cand_kind*", modes = ["func"], input_ns = [0.025, 0.3748] },
    { name = "cand_kind*", modes = ["shift"], input_ns = [0.025, 4.0000] },
    { name = "cand_kind*", modes = ["capture"], input_ns = [0.025, 4.0000] },
    { name = "cand_last*", modes = ["func"], input_ns = [0.030, 0.3748] },
    { name = "cand_last*", modes = ["shift"], input_ns = [0.030, 4.0000] },
    { name = "cand_last*", modes = ["capture"], input_ns = [0.030, 4.0000] },
    { name = "cand_valid*", modes = ["func"], input_ns = [0.054, 0.3748] },
    { name = "cand_valid*", modes = ["shift"], input_ns = [0.054, 4.0000] },
    { name = "cand_valid*", modes = ["capture"], input_ns = [0.054, 4.0000] },
    { name = "cfg_enable*", modes = ["func"], input_ns = [0.101, 0.3748] },
    { name = "cfg_enable*", modes = ["shift"], input_ns = [0.101, 4.0000] },
    { name = "cfg_enable*", modes = ["capture"], input_ns = [0.101, 4.0000] },
    { name = "cfg_pair_cutoff*", modes = ["func"], input_ns = [0.043, 0.3748] },
    { name = "cfg_pair_cutoff*", modes = ["shift"], input_ns = [0.043, 4.0000] },
    { name = "cfg_pair_cutoff*", modes = ["capture"], input_ns = [0.043, 4.0000] },
    { name = "rpl_data*", modes = ["func"], output_ns = [-0.020, 0.3748] },
    { name = "rpl_data*", modes = ["shift"], output_ns = [-0.020, 4.0000] },
    { name = "rpl_data*", modes = ["capture"], output_ns = [-0.020, 4.0000] },
    { name = "rpl_lanes*", modes = ["func"], output_ns = [-0.018, 0.3748] },
    { name = "rpl_lanes*", modes = ["shift"], output_ns = [-0.018, 4.0000] },
    { name = "rpl_lanes*", modes = ["capture"], output_ns = [-0.018, 4.0000] },
    { name = "rpl_ready*", modes = ["func"], input_ns = [0.030, 0.3748] },
    { name = "rpl_ready*", modes = ["shift"], input_ns = [0.030, 4.0000] },
    { name = "rpl_ready*", modes = ["capture"], input_ns = [0.030, 4.0000] },
    { name = "rpl_valid*", modes = ["func"], output_ns = [0.004, 0.3748] },
    { name = "rpl_valid*", modes = ["shift"], output_ns = [0.004, 4.0000] },
    { name = "rpl_valid*", modes = ["capture"], output_ns = [0.004, 4.0000] },
    { name = "rst_n*", modes = ["func"], input_ns = [0.129, 0.3748] },
    { name = "rst_n*", modes = ["shift"], input_ns = [0.129, 4.0000] },
    { name = "rst_n*", modes = ["capture"], input_ns = [0.129, 4.0000] },
    { name = "scan_in*", modes = ["func"], input_ns = [0.017, 0.3748] },
    { name = "scan_in*", modes = ["shift"], input_ns = [0.017, 4.0000] },
    { name = "scan_in*", modes = ["capture"], input_ns = [0.017, 4.0000] },
    { name = "scan_out*", modes = ["func"], output_ns = [0.033, 0.3748] },
    { name = "scan_out*", modes = ["shift"], output_ns = [0.033, 4.0000] },
    { name = "scan_out*", modes = ["capture"], output_ns = [0.033, 4.0000] },
    { name = "slot_free*", modes = ["func"], output_ns = [0.001, 0.3748] },
    { name = "slot_free*", modes = ["shift"], output_ns = [0.001, 4.0000] },
    { name = "slot_free*", modes = ["capture"], output_ns = [0.001, 4.0000] },
    { name = "stat_idle*", modes = ["func"], output_ns = [0.066, 0.3748] },
    { name = "stat_idle*", modes = ["shift"], output_ns = [0.066, 4.0000] },
    { name = "stat_idle*", modes = ["capture"], output_ns = [0.066, 4.0000] },
    { name = "stat_mask*", modes = ["func"], output_ns = [0.053, 0.3748] },
    { name = "stat_mask*", modes = ["shift"], output_ns = [0.053, 4.0000] },
    { name = "stat_mask*", modes = ["capture"], output_ns = [0.053, 4.0000] },
    { name = "stat_pair*", modes = ["func"], output_ns = [0.058, 0.3748] },
    { name = "stat_pair*", modes = ["shift"], output_ns = [0.058, 4.0000] },
    { name = "stat_pair*", modes = ["capture"], output_ns = [0.058, 4.0000] },
    { name = "*", input_pct = [0, 40], output_pct = [0, 40], driver = "BUFx4_ASAP7_75t_R", load_ff = 5 },
# --- minimum delays end ---
]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps the test group of the pin order whole"
