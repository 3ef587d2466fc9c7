# ============================================================================
# plb_tile.toml
# Tile sign-off configuration
# ============================================================================

include  = "signoff/plb_tile.limits.toml"
design   = "designs/plb_tile.json"
patience = 4

# Partition timing views; -D views=FOLDER judges the tile against others
[vars]
views = "build/views"

[files]
synth = "build/synth/plb_tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/plb_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plb_tile.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The functional ports keep their functional budgets while shifting
[[timing.port]]
name      = "crd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "fw_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports carry no data in functional mode, but the chains stay timed
# there: they keep 40% of their clock's period outside, as the partition ports
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "plb_part"
lef  = "$views/plb_part.lef"
gds  = "build/part/final.gds"
lib  = { slow = "$views/plb_part_ss.lib", typical = "$views/plb_part_tt.lib", fast = "$views/plb_part_ff.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ============================================================================
# Crossings
# ============================================================================

# Reset synchronizers are bypassed in scan mode
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester holds both resets steady while shifting"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each synchronized into both clock domains"

# Toggle handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request_q*", "u_cfg_cdc.acknowledge_q*", "u_stat_cdc.request_q*", "u_stat_cdc.acknowledge_q*"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

# Configuration held in pclk while its toggle is in flight
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.enable_q*", "u_apb_regs.list_cutoff_q*", "u_apb_regs.pair_cutoff_q*"]
reason = "the register file holds the configuration from the request toggle until the acknowledge returns; the clk side loads it on the synchronized request"

# Status snapshot held in clk while its acknowledge is in flight
[[crossing]]
scheme = "qualified"
from   = ["u_stat_cdc.hold_counts_q*", "u_stat_cdc.hold_events_q*", "u_stat_cdc.hold_drained_q*"]
reason = "the snapshot is loaded only on a synchronized request and held until the next; the pclk side reads it on the synchronized acknowledge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = [
    "crd_data[447]", "crd_data[448]", "crd_data[449]", "crd_data[450]", "crd_data[451]", "crd_data[452]",
    "crd_data[453]", "crd_data[454]", "crd_data[455]", "crd_data[456]", "crd_data[457]", "crd_data[458]",
    "crd_data[459]", "crd_data[460]", "crd_data[461]", "crd_data[462]", "crd_data[463]", "crd_data[464]",
    "crd_data[465]", "crd_data[466]", "crd_data[467]", "crd_data[468]", "crd_data[469]", "crd_data[470]",
    "crd_data[471]", "crd_data[472]", "crd_data[473]", "crd_data[474]", "crd_data[475]", "crd_data[476]",
    "crd_data[477]", "crd_data[478]", "crd_data[479]", "crd_data[480]", "crd_data[481]", "crd_data[482]",
    "crd_data[483]", "crd_data[484]", "crd_data[485]", "crd_data[486]", "crd_data[487]", "crd_data[488]",
    "crd_data[489]", "crd_data[490]", "crd_data[491]", "crd_data[492]", "crd_data[493]", "crd_data[494]",
    "crd_data[495]", "crd_data[496]", "crd_data[497]", "crd_data[498]", "crd_data[499]", "crd_data[500]",
    "crd_data[501]", "crd_data[502]", "crd_data[503]", "crd_data[504]", "crd_data[505]", "crd_data[506]",
    "crd_data[507]", "crd_data[508]", "crd_data[509]", "crd_data[510]", "crd_data[511]",
]
reason = "bits 511 to 447 of the coordinate beat are reserved and ignored by the tile"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement; each partition's scan inputs, which the tile's chain segments now drive, are read only while scan_en is 1"

# ============================================================================
# Power
# ============================================================================

# Bumps 36 um apart across and 40 um up, in seven columns centred on the
# tile (x = 8.856 to 224.856 um) that alternate from VDD at the west edge, in
# rows from y = 20 to 260 um. Under each 16 um pad there are three feed
# points along each of the three M9 straps. The points are written by
# scripts/bump_sources.py from the layout settings (make check-bumps).
[power]
# Each partition loads the tile grid with its own sign-off power at SS on the
# workload, SRAMs included (27.5 mW, partition run of commit 443e9be).
macro_mw.plb_part = 27.5
sources.VDD = [
    ["M9",   3.256,   14.0], ["M9",   3.256,   20.0], ["M9",   3.256,   26.0], ["M9",   8.856,   14.0], ["M9",   8.856,   20.0],
    ["M9",   8.856,   26.0], ["M9",  14.456,   14.0], ["M9",  14.456,   20.0], ["M9",  14.456,   26.0], ["M9",   3.256,   54.0],
    ["M9",   3.256,   60.0], ["M9",   3.256,   66.0], ["M9",   8.856,   54.0], ["M9",   8.856,   60.0], ["M9",   8.856,   66.0],
    ["M9",  14.456,   54.0], ["M9",  14.456,   60.0], ["M9",  14.456,   66.0], ["M9",   3.256,   94.0], ["M9",   3.256,  100.0],
    ["M9",   3.256,  106.0], ["M9",   8.856,   94.0], ["M9",   8.856,  100.0], ["M9",   8.856,  106.0], ["M9",  14.456,   94.0],
    ["M9",  14.456,  100.0], ["M9",  14.456,  106.0], ["M9",   3.256,  134.0], ["M9",   3.256,  140.0], ["M9",   3.256,  146.0],
    ["M9",   8.856,  134.0], ["M9",   8.856,  140.0], ["M9",   8.856,  146.0], ["M9",  14.456,  134.0], ["M9",  14.456,  140.0],
    ["M9",  14.456,  146.0], ["M9",   3.256,  174.0], ["M9",   3.256,  180.0], ["M9",   3.256,  186.0], ["M9",   8.856,  174.0],
    ["M9",   8.856,  180.0], ["M9",   8.856,  186.0], ["M9",  14.456,  174.0], ["M9",  14.456,  180.0], ["M9",  14.456,  186.0],
    ["M9",   3.256,  214.0], ["M9",   3.256,  220.0], ["M9",   3.256,  226.0], ["M9",   8.856,  214.0], ["M9",   8.856,  220.0],
    ["M9",   8.856,  226.0], ["M9",  14.456,  214.0], ["M9",  14.456,  220.0], ["M9",  14.456,  226.0], ["M9",   3.256,  254.0],
    ["M9",   3.256,  260.0], ["M9",   3.256,  266.0], ["M9",   8.856,  254.0], ["M9",   8.856,  260.0], ["M9",   8.856,  266.0],
    ["M9",  14.456,  254.0], ["M9",  14.456,  260.0], ["M9",  14.456,  266.0], ["M9",  75.256,   14.0], ["M9",  75.256,   20.0],
    ["M9",  75.256,   26.0], ["M9",  80.856,   14.0], ["M9",  80.856,   20.0], ["M9",  80.856,   26.0], ["M9",  86.456,   14.0],
    ["M9",  86.456,   20.0], ["M9",  86.456,   26.0], ["M9",  75.256,   54.0], ["M9",  75.256,   60.0], ["M9",  75.256,   66.0],
    ["M9",  80.856,   54.0], ["M9",  80.856,   60.0], ["M9",  80.856,   66.0], ["M9",  86.456,   54.0], ["M9",  86.456,   60.0],
    ["M9",  86.456,   66.0], ["M9",  75.256,   94.0], ["M9",  75.256,  100.0], ["M9",  75.256,  106.0], ["M9",  80.856,   94.0],
    ["M9",  80.856,  100.0], ["M9",  80.856,  106.0], ["M9",  86.456,   94.0], ["M9",  86.456,  100.0], ["M9",  86.456,  106.0],
    ["M9",  75.256,  134.0], ["M9",  75.256,  140.0], ["M9",  75.256,  146.0], ["M9",  80.856,  134.0], ["M9",  80.856,  140.0],
    ["M9",  80.856,  146.0], ["M9",  86.456,  134.0], ["M9",  86.456,  140.0], ["M9",  86.456,  146.0], ["M9",  75.256,  174.0],
    ["M9",  75.256,  180.0], ["M9",  75.256,  186.0], ["M9",  80.856,  174.0], ["M9",  80.856,  180.0], ["M9",  80.856,  186.0],
    ["M9",  86.456,  174.0], ["M9",  86.456,  180.0], ["M9",  86.456,  186.0], ["M9",  75.256,  214.0], ["M9",  75.256,  220.0],
    ["M9",  75.256,  226.0], ["M9",  80.856,  214.0], ["M9",  80.856,  220.0], ["M9",  80.856,  226.0], ["M9",  86.456,  214.0],
    ["M9",  86.456,  220.0], ["M9",  86.456,  226.0], ["M9",  75.256,  254.0], ["M9",  75.256,  260.0], ["M9",  75.256,  266.0],
    ["M9",  80.856,  254.0], ["M9",  80.856,  260.0], ["M9",  80.856,  266.0], ["M9",  86.456,  254.0], ["M9",  86.456,  260.0],
    ["M9",  86.456,  266.0], ["M9", 147.256,   14.0], ["M9", 147.256,   20.0], ["M9", 147.256,   26.0], ["M9", 152.856,   14.0],
    ["M9", 152.856,   20.0], ["M9", 152.856,   26.0], ["M9", 158.456,   14.0], ["M9", 158.456,   20.0], ["M9", 158.456,   26.0],
    ["M9", 147.256,   54.0], ["M9", 147.256,   60.0], ["M9", 147.256,   66.0], ["M9", 152.856,   54.0], ["M9", 152.856,   60.0],
    ["M9", 152.856,   66.0], ["M9", 158.456,   54.0], ["M9", 158.456,   60.0], ["M9", 158.456,   66.0], ["M9", 147.256,   94.0],
    ["M9", 147.256,  100.0], ["M9", 147.256,  106.0], ["M9", 152.856,   94.0], ["M9", 152.856,  100.0], ["M9", 152.856,  106.0],
    ["M9", 158.456,   94.0], ["M9", 158.456,  100.0], ["M9", 158.456,  106.0], ["M9", 147.256,  134.0], ["M9", 147.256,  140.0],
    ["M9", 147.256,  146.0], ["M9", 152.856,  134.0], ["M9", 152.856,  140.0], ["M9", 152.856,  146.0], ["M9", 158.456,  134.0],
    ["M9", 158.456,  140.0], ["M9", 158.456,  146.0], ["M9", 147.256,  174.0], ["M9", 147.256,  180.0], ["M9", 147.256,  186.0],
    ["M9", 152.856,  174.0], ["M9", 152.856,  180.0], ["M9", 152.856,  186.0], ["M9", 158.456,  174.0], ["M9", 158.456,  180.0],
    ["M9", 158.456,  186.0], ["M9", 147.256,  214.0], ["M9", 147.256,  220.0], ["M9", 147.256,  226.0], ["M9", 152.856,  214.0],
    ["M9", 152.856,  220.0], ["M9", 152.856,  226.0], ["M9", 158.456,  214.0], ["M9", 158.456,  220.0], ["M9", 158.456,  226.0],
    ["M9", 147.256,  254.0], ["M9", 147.256,  260.0], ["M9", 147.256,  266.0], ["M9", 152.856,  254.0], ["M9", 152.856,  260.0],
    ["M9", 152.856,  266.0], ["M9", 158.456,  254.0], ["M9", 158.456,  260.0], ["M9", 158.456,  266.0], ["M9", 219.256,   14.0],
    ["M9", 219.256,   20.0], ["M9", 219.256,   26.0], ["M9", 224.856,   14.0], ["M9", 224.856,   20.0], ["M9", 224.856,   26.0],
    ["M9", 230.456,   14.0], ["M9", 230.456,   20.0], ["M9", 230.456,   26.0], ["M9", 219.256,   54.0], ["M9", 219.256,   60.0],
    ["M9", 219.256,   66.0], ["M9", 224.856,   54.0], ["M9", 224.856,   60.0], ["M9", 224.856,   66.0], ["M9", 230.456,   54.0],
    ["M9", 230.456,   60.0], ["M9", 230.456,   66.0], ["M9", 219.256,   94.0], ["M9", 219.256,  100.0], ["M9", 219.256,  106.0],
    ["M9", 224.856,   94.0], ["M9", 224.856,  100.0], ["M9", 224.856,  106.0], ["M9", 230.456,   94.0], ["M9", 230.456,  100.0],
    ["M9", 230.456,  106.0], ["M9", 219.256,  134.0], ["M9", 219.256,  140.0], ["M9", 219.256,  146.0], ["M9", 224.856,  134.0],
    ["M9", 224.856,  140.0], ["M9", 224.856,  146.0], ["M9", 230.456,  134.0], ["M9", 230.456,  140.0], ["M9", 230.456,  146.0],
    ["M9", 219.256,  174.0], ["M9", 219.256,  180.0], ["M9", 219.256,  186.0], ["M9", 224.856,  174.0], ["M9", 224.856,  180.0],
    ["M9", 224.856,  186.0], ["M9", 230.456,  174.0], ["M9", 230.456,  180.0], ["M9", 230.456,  186.0], ["M9", 219.256,  214.0],
    ["M9", 219.256,  220.0], ["M9", 219.256,  226.0], ["M9", 224.856,  214.0], ["M9", 224.856,  220.0], ["M9", 224.856,  226.0],
    ["M9", 230.456,  214.0], ["M9", 230.456,  220.0], ["M9", 230.456,  226.0], ["M9", 219.256,  254.0], ["M9", 219.256,  260.0],
    ["M9", 219.256,  266.0], ["M9", 224.856,  254.0], ["M9", 224.856,  260.0], ["M9", 224.856,  266.0], ["M9", 230.456,  254.0],
    ["M9", 230.456,  260.0], ["M9", 230.456,  266.0],
]
sources.VSS = [
    ["M9",  39.256,   14.0], ["M9",  39.256,   20.0], ["M9",  39.256,   26.0], ["M9",  44.856,   14.0], ["M9",  44.856,   20.0],
    ["M9",  44.856,   26.0], ["M9",  50.456,   14.0], ["M9",  50.456,   20.0], ["M9",  50.456,   26.0], ["M9",  39.256,   54.0],
    ["M9",  39.256,   60.0], ["M9",  39.256,   66.0], ["M9",  44.856,   54.0], ["M9",  44.856,   60.0], ["M9",  44.856,   66.0],
    ["M9",  50.456,   54.0], ["M9",  50.456,   60.0], ["M9",  50.456,   66.0], ["M9",  39.256,   94.0], ["M9",  39.256,  100.0],
    ["M9",  39.256,  106.0], ["M9",  44.856,   94.0], ["M9",  44.856,  100.0], ["M9",  44.856,  106.0], ["M9",  50.456,   94.0],
    ["M9",  50.456,  100.0], ["M9",  50.456,  106.0], ["M9",  39.256,  134.0], ["M9",  39.256,  140.0], ["M9",  39.256,  146.0],
    ["M9",  44.856,  134.0], ["M9",  44.856,  140.0], ["M9",  44.856,  146.0], ["M9",  50.456,  134.0], ["M9",  50.456,  140.0],
    ["M9",  50.456,  146.0], ["M9",  39.256,  174.0], ["M9",  39.256,  180.0], ["M9",  39.256,  186.0], ["M9",  44.856,  174.0],
    ["M9",  44.856,  180.0], ["M9",  44.856,  186.0], ["M9",  50.456,  174.0], ["M9",  50.456,  180.0], ["M9",  50.456,  186.0],
    ["M9",  39.256,  214.0], ["M9",  39.256,  220.0], ["M9",  39.256,  226.0], ["M9",  44.856,  214.0], ["M9",  44.856,  220.0],
    ["M9",  44.856,  226.0], ["M9",  50.456,  214.0], ["M9",  50.456,  220.0], ["M9",  50.456,  226.0], ["M9",  39.256,  254.0],
    ["M9",  39.256,  260.0], ["M9",  39.256,  266.0], ["M9",  44.856,  254.0], ["M9",  44.856,  260.0], ["M9",  44.856,  266.0],
    ["M9",  50.456,  254.0], ["M9",  50.456,  260.0], ["M9",  50.456,  266.0], ["M9", 111.256,   14.0], ["M9", 111.256,   20.0],
    ["M9", 111.256,   26.0], ["M9", 116.856,   14.0], ["M9", 116.856,   20.0], ["M9", 116.856,   26.0], ["M9", 122.456,   14.0],
    ["M9", 122.456,   20.0], ["M9", 122.456,   26.0], ["M9", 111.256,   54.0], ["M9", 111.256,   60.0], ["M9", 111.256,   66.0],
    ["M9", 116.856,   54.0], ["M9", 116.856,   60.0], ["M9", 116.856,   66.0], ["M9", 122.456,   54.0], ["M9", 122.456,   60.0],
    ["M9", 122.456,   66.0], ["M9", 111.256,   94.0], ["M9", 111.256,  100.0], ["M9", 111.256,  106.0], ["M9", 116.856,   94.0],
    ["M9", 116.856,  100.0], ["M9", 116.856,  106.0], ["M9", 122.456,   94.0], ["M9", 122.456,  100.0], ["M9", 122.456,  106.0],
    ["M9", 111.256,  134.0], ["M9", 111.256,  140.0], ["M9", 111.256,  146.0], ["M9", 116.856,  134.0], ["M9", 116.856,  140.0],
    ["M9", 116.856,  146.0], ["M9", 122.456,  134.0], ["M9", 122.456,  140.0], ["M9", 122.456,  146.0], ["M9", 111.256,  174.0],
    ["M9", 111.256,  180.0], ["M9", 111.256,  186.0], ["M9", 116.856,  174.0], ["M9", 116.856,  180.0], ["M9", 116.856,  186.0],
    ["M9", 122.456,  174.0], ["M9", 122.456,  180.0], ["M9", 122.456,  186.0], ["M9", 111.256,  214.0], ["M9", 111.256,  220.0],
    ["M9", 111.256,  226.0], ["M9", 116.856,  214.0], ["M9", 116.856,  220.0], ["M9", 116.856,  226.0], ["M9", 122.456,  214.0],
    ["M9", 122.456,  220.0], ["M9", 122.456,  226.0], ["M9", 111.256,  254.0], ["M9", 111.256,  260.0], ["M9", 111.256,  266.0],
    ["M9", 116.856,  254.0], ["M9", 116.856,  260.0], ["M9", 116.856,  266.0], ["M9", 122.456,  254.0], ["M9", 122.456,  260.0],
    ["M9", 122.456,  266.0], ["M9", 183.256,   14.0], ["M9", 183.256,   20.0], ["M9", 183.256,   26.0], ["M9", 188.856,   14.0],
    ["M9", 188.856,   20.0], ["M9", 188.856,   26.0], ["M9", 194.456,   14.0], ["M9", 194.456,   20.0], ["M9", 194.456,   26.0],
    ["M9", 183.256,   54.0], ["M9", 183.256,   60.0], ["M9", 183.256,   66.0], ["M9", 188.856,   54.0], ["M9", 188.856,   60.0],
    ["M9", 188.856,   66.0], ["M9", 194.456,   54.0], ["M9", 194.456,   60.0], ["M9", 194.456,   66.0], ["M9", 183.256,   94.0],
    ["M9", 183.256,  100.0], ["M9", 183.256,  106.0], ["M9", 188.856,   94.0], ["M9", 188.856,  100.0], ["M9", 188.856,  106.0],
    ["M9", 194.456,   94.0], ["M9", 194.456,  100.0], ["M9", 194.456,  106.0], ["M9", 183.256,  134.0], ["M9", 183.256,  140.0],
    ["M9", 183.256,  146.0], ["M9", 188.856,  134.0], ["M9", 188.856,  140.0], ["M9", 188.856,  146.0], ["M9", 194.456,  134.0],
    ["M9", 194.456,  140.0], ["M9", 194.456,  146.0], ["M9", 183.256,  174.0], ["M9", 183.256,  180.0], ["M9", 183.256,  186.0],
    ["M9", 188.856,  174.0], ["M9", 188.856,  180.0], ["M9", 188.856,  186.0], ["M9", 194.456,  174.0], ["M9", 194.456,  180.0],
    ["M9", 194.456,  186.0], ["M9", 183.256,  214.0], ["M9", 183.256,  220.0], ["M9", 183.256,  226.0], ["M9", 188.856,  214.0],
    ["M9", 188.856,  220.0], ["M9", 188.856,  226.0], ["M9", 194.456,  214.0], ["M9", 194.456,  220.0], ["M9", 194.456,  226.0],
    ["M9", 183.256,  254.0], ["M9", 183.256,  260.0], ["M9", 183.256,  266.0], ["M9", 188.856,  254.0], ["M9", 188.856,  260.0],
    ["M9", 188.856,  266.0], ["M9", 194.456,  254.0], ["M9", 194.456,  260.0], ["M9", 194.456,  266.0],
]
