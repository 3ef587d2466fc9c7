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

# ============================================================================
# Port budgets
# ============================================================================

# Every port spends 40% of the period outside the partition
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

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
