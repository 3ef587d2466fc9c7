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

# Bumps 40 um apart in both directions, in six columns at x = 10 to 210 um
# centred on the tile, alternating VDD and VSS from the west edge, rows from
# y = 20 um; three feed points along the M9 strap under each 16 um pad.
[power]
# Each partition loads the tile grid with its own sign-off power at SS on the
# workload, SRAMs included (27.5 mW, partition run of commit 443e9be).
macro_mw.plb_part = 27.5
sources.VDD = [
    ["M9",   10.0,   14.0], ["M9",   10.0,   20.0], ["M9",   10.0,   26.0],
    ["M9",   10.0,   54.0], ["M9",   10.0,   60.0], ["M9",   10.0,   66.0],
    ["M9",   10.0,   94.0], ["M9",   10.0,  100.0], ["M9",   10.0,  106.0],
    ["M9",   10.0,  134.0], ["M9",   10.0,  140.0], ["M9",   10.0,  146.0],
    ["M9",   10.0,  174.0], ["M9",   10.0,  180.0], ["M9",   10.0,  186.0],
    ["M9",   10.0,  214.0], ["M9",   10.0,  220.0], ["M9",   10.0,  226.0],
    ["M9",   10.0,  254.0], ["M9",   10.0,  260.0],
    ["M9",   90.0,   14.0], ["M9",   90.0,   20.0], ["M9",   90.0,   26.0],
    ["M9",   90.0,   54.0], ["M9",   90.0,   60.0], ["M9",   90.0,   66.0],
    ["M9",   90.0,   94.0], ["M9",   90.0,  100.0], ["M9",   90.0,  106.0],
    ["M9",   90.0,  134.0], ["M9",   90.0,  140.0], ["M9",   90.0,  146.0],
    ["M9",   90.0,  174.0], ["M9",   90.0,  180.0], ["M9",   90.0,  186.0],
    ["M9",   90.0,  214.0], ["M9",   90.0,  220.0], ["M9",   90.0,  226.0],
    ["M9",   90.0,  254.0], ["M9",   90.0,  260.0],
    ["M9",  170.0,   14.0], ["M9",  170.0,   20.0], ["M9",  170.0,   26.0],
    ["M9",  170.0,   54.0], ["M9",  170.0,   60.0], ["M9",  170.0,   66.0],
    ["M9",  170.0,   94.0], ["M9",  170.0,  100.0], ["M9",  170.0,  106.0],
    ["M9",  170.0,  134.0], ["M9",  170.0,  140.0], ["M9",  170.0,  146.0],
    ["M9",  170.0,  174.0], ["M9",  170.0,  180.0], ["M9",  170.0,  186.0],
    ["M9",  170.0,  214.0], ["M9",  170.0,  220.0], ["M9",  170.0,  226.0],
    ["M9",  170.0,  254.0], ["M9",  170.0,  260.0],
]
sources.VSS = [
    ["M9",   50.0,   14.0], ["M9",   50.0,   20.0], ["M9",   50.0,   26.0],
    ["M9",   50.0,   54.0], ["M9",   50.0,   60.0], ["M9",   50.0,   66.0],
    ["M9",   50.0,   94.0], ["M9",   50.0,  100.0], ["M9",   50.0,  106.0],
    ["M9",   50.0,  134.0], ["M9",   50.0,  140.0], ["M9",   50.0,  146.0],
    ["M9",   50.0,  174.0], ["M9",   50.0,  180.0], ["M9",   50.0,  186.0],
    ["M9",   50.0,  214.0], ["M9",   50.0,  220.0], ["M9",   50.0,  226.0],
    ["M9",   50.0,  254.0], ["M9",   50.0,  260.0],
    ["M9",  130.0,   14.0], ["M9",  130.0,   20.0], ["M9",  130.0,   26.0],
    ["M9",  130.0,   54.0], ["M9",  130.0,   60.0], ["M9",  130.0,   66.0],
    ["M9",  130.0,   94.0], ["M9",  130.0,  100.0], ["M9",  130.0,  106.0],
    ["M9",  130.0,  134.0], ["M9",  130.0,  140.0], ["M9",  130.0,  146.0],
    ["M9",  130.0,  174.0], ["M9",  130.0,  180.0], ["M9",  130.0,  186.0],
    ["M9",  130.0,  214.0], ["M9",  130.0,  220.0], ["M9",  130.0,  226.0],
    ["M9",  130.0,  254.0], ["M9",  130.0,  260.0],
    ["M9",  210.0,   14.0], ["M9",  210.0,   20.0], ["M9",  210.0,   26.0],
    ["M9",  210.0,   54.0], ["M9",  210.0,   60.0], ["M9",  210.0,   66.0],
    ["M9",  210.0,   94.0], ["M9",  210.0,  100.0], ["M9",  210.0,  106.0],
    ["M9",  210.0,  134.0], ["M9",  210.0,  140.0], ["M9",  210.0,  146.0],
    ["M9",  210.0,  174.0], ["M9",  210.0,  180.0], ["M9",  210.0,  186.0],
    ["M9",  210.0,  214.0], ["M9",  210.0,  220.0], ["M9",  210.0,  226.0],
    ["M9",  210.0,  254.0], ["M9",  210.0,  260.0],
]
