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

[[mode]]
name = "capture"
sdc  = ["constraints/plb_tile.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The functional ports keep their functional budgets while shifting, as the
# specification's limits give them in capture mode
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
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["capture"]
reason = "in capture mode the reset synchronizers are bypassed and each reset pin is a test input timed against both clocks, of which the tester pulses one in each capture cycle"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each synchronized into both clock domains"

# Toggle handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request_q*", "u_cfg_cdc.acknowledge_q*", "u_cfg_cdc.down_q*",
          "u_stat_cdc.request_q*", "u_stat_cdc.acknowledge_q*", "u_stat_cdc.down_q*"]
reason = "request and acknowledge toggles of the configuration and status handshakes, and the flag by which the clk half of each reports its reset two clk edges before the reset clears its acknowledge"

# Configuration held in pclk while its toggle is in flight
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.enable_q*", "u_apb_regs.list_cutoff_q*", "u_apb_regs.pair_cutoff_q*"]
reason = "the register file holds the configuration from the request toggle until the acknowledge returns; the clk side loads it on the synchronized request"

# Status snapshot held in clk while its acknowledge is in flight
[[crossing]]
scheme = "qualified"
from   = ["u_stat_cdc.hold_counts_q*", "u_stat_cdc.hold_events_q*", "u_stat_cdc.hold_drained_q*"]
reason = "the snapshot is loaded only on a synchronized request and held until the next; the pclk side reads it on the synchronized acknowledge, and only while the synchronized reset flag of the clk half is clear, so an acknowledge that the clk half's reset cleared is never read as one"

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
# tile (x = 8.208 to 224.208 um) that alternate from VDD at the west edge, in
# rows from y = 20 to 260 um. Under each 16 um pad there are three feed
# points along each of the three M9 straps. The points are written by
# scripts/bump_sources.py from the layout settings (make check-bumps).
[power]
# Each partition loads the tile grid with its own sign-off power at SS on the
# workload, SRAMs included (27.5 mW, partition run of commit 443e9be).
macro_mw.plb_part = 27.5
sources.VDD = [
    ["M9",   2.608,   14.0], ["M9",   2.608,   20.0], ["M9",   2.608,   26.0], ["M9",   8.208,   14.0], ["M9",   8.208,   20.0],
    ["M9",   8.208,   26.0], ["M9",  13.808,   14.0], ["M9",  13.808,   20.0], ["M9",  13.808,   26.0], ["M9",   2.608,   54.0],
    ["M9",   2.608,   60.0], ["M9",   2.608,   66.0], ["M9",   8.208,   54.0], ["M9",   8.208,   60.0], ["M9",   8.208,   66.0],
    ["M9",  13.808,   54.0], ["M9",  13.808,   60.0], ["M9",  13.808,   66.0], ["M9",   2.608,   94.0], ["M9",   2.608,  100.0],
    ["M9",   2.608,  106.0], ["M9",   8.208,   94.0], ["M9",   8.208,  100.0], ["M9",   8.208,  106.0], ["M9",  13.808,   94.0],
    ["M9",  13.808,  100.0], ["M9",  13.808,  106.0], ["M9",   2.608,  134.0], ["M9",   2.608,  140.0], ["M9",   2.608,  146.0],
    ["M9",   8.208,  134.0], ["M9",   8.208,  140.0], ["M9",   8.208,  146.0], ["M9",  13.808,  134.0], ["M9",  13.808,  140.0],
    ["M9",  13.808,  146.0], ["M9",   2.608,  174.0], ["M9",   2.608,  180.0], ["M9",   2.608,  186.0], ["M9",   8.208,  174.0],
    ["M9",   8.208,  180.0], ["M9",   8.208,  186.0], ["M9",  13.808,  174.0], ["M9",  13.808,  180.0], ["M9",  13.808,  186.0],
    ["M9",   2.608,  214.0], ["M9",   2.608,  220.0], ["M9",   2.608,  226.0], ["M9",   8.208,  214.0], ["M9",   8.208,  220.0],
    ["M9",   8.208,  226.0], ["M9",  13.808,  214.0], ["M9",  13.808,  220.0], ["M9",  13.808,  226.0], ["M9",   2.608,  254.0],
    ["M9",   2.608,  260.0], ["M9",   2.608,  266.0], ["M9",   8.208,  254.0], ["M9",   8.208,  260.0], ["M9",   8.208,  266.0],
    ["M9",  13.808,  254.0], ["M9",  13.808,  260.0], ["M9",  13.808,  266.0], ["M9",  74.608,   14.0], ["M9",  74.608,   20.0],
    ["M9",  74.608,   26.0], ["M9",  80.208,   14.0], ["M9",  80.208,   20.0], ["M9",  80.208,   26.0], ["M9",  85.808,   14.0],
    ["M9",  85.808,   20.0], ["M9",  85.808,   26.0], ["M9",  74.608,   54.0], ["M9",  74.608,   60.0], ["M9",  74.608,   66.0],
    ["M9",  80.208,   54.0], ["M9",  80.208,   60.0], ["M9",  80.208,   66.0], ["M9",  85.808,   54.0], ["M9",  85.808,   60.0],
    ["M9",  85.808,   66.0], ["M9",  74.608,   94.0], ["M9",  74.608,  100.0], ["M9",  74.608,  106.0], ["M9",  80.208,   94.0],
    ["M9",  80.208,  100.0], ["M9",  80.208,  106.0], ["M9",  85.808,   94.0], ["M9",  85.808,  100.0], ["M9",  85.808,  106.0],
    ["M9",  74.608,  134.0], ["M9",  74.608,  140.0], ["M9",  74.608,  146.0], ["M9",  80.208,  134.0], ["M9",  80.208,  140.0],
    ["M9",  80.208,  146.0], ["M9",  85.808,  134.0], ["M9",  85.808,  140.0], ["M9",  85.808,  146.0], ["M9",  74.608,  174.0],
    ["M9",  74.608,  180.0], ["M9",  74.608,  186.0], ["M9",  80.208,  174.0], ["M9",  80.208,  180.0], ["M9",  80.208,  186.0],
    ["M9",  85.808,  174.0], ["M9",  85.808,  180.0], ["M9",  85.808,  186.0], ["M9",  74.608,  214.0], ["M9",  74.608,  220.0],
    ["M9",  74.608,  226.0], ["M9",  80.208,  214.0], ["M9",  80.208,  220.0], ["M9",  80.208,  226.0], ["M9",  85.808,  214.0],
    ["M9",  85.808,  220.0], ["M9",  85.808,  226.0], ["M9",  74.608,  254.0], ["M9",  74.608,  260.0], ["M9",  74.608,  266.0],
    ["M9",  80.208,  254.0], ["M9",  80.208,  260.0], ["M9",  80.208,  266.0], ["M9",  85.808,  254.0], ["M9",  85.808,  260.0],
    ["M9",  85.808,  266.0], ["M9", 146.608,   14.0], ["M9", 146.608,   20.0], ["M9", 146.608,   26.0], ["M9", 152.208,   14.0],
    ["M9", 152.208,   20.0], ["M9", 152.208,   26.0], ["M9", 157.808,   14.0], ["M9", 157.808,   20.0], ["M9", 157.808,   26.0],
    ["M9", 146.608,   54.0], ["M9", 146.608,   60.0], ["M9", 146.608,   66.0], ["M9", 152.208,   54.0], ["M9", 152.208,   60.0],
    ["M9", 152.208,   66.0], ["M9", 157.808,   54.0], ["M9", 157.808,   60.0], ["M9", 157.808,   66.0], ["M9", 146.608,   94.0],
    ["M9", 146.608,  100.0], ["M9", 146.608,  106.0], ["M9", 152.208,   94.0], ["M9", 152.208,  100.0], ["M9", 152.208,  106.0],
    ["M9", 157.808,   94.0], ["M9", 157.808,  100.0], ["M9", 157.808,  106.0], ["M9", 146.608,  134.0], ["M9", 146.608,  140.0],
    ["M9", 146.608,  146.0], ["M9", 152.208,  134.0], ["M9", 152.208,  140.0], ["M9", 152.208,  146.0], ["M9", 157.808,  134.0],
    ["M9", 157.808,  140.0], ["M9", 157.808,  146.0], ["M9", 146.608,  174.0], ["M9", 146.608,  180.0], ["M9", 146.608,  186.0],
    ["M9", 152.208,  174.0], ["M9", 152.208,  180.0], ["M9", 152.208,  186.0], ["M9", 157.808,  174.0], ["M9", 157.808,  180.0],
    ["M9", 157.808,  186.0], ["M9", 146.608,  214.0], ["M9", 146.608,  220.0], ["M9", 146.608,  226.0], ["M9", 152.208,  214.0],
    ["M9", 152.208,  220.0], ["M9", 152.208,  226.0], ["M9", 157.808,  214.0], ["M9", 157.808,  220.0], ["M9", 157.808,  226.0],
    ["M9", 146.608,  254.0], ["M9", 146.608,  260.0], ["M9", 146.608,  266.0], ["M9", 152.208,  254.0], ["M9", 152.208,  260.0],
    ["M9", 152.208,  266.0], ["M9", 157.808,  254.0], ["M9", 157.808,  260.0], ["M9", 157.808,  266.0], ["M9", 218.608,   14.0],
    ["M9", 218.608,   20.0], ["M9", 218.608,   26.0], ["M9", 224.208,   14.0], ["M9", 224.208,   20.0], ["M9", 224.208,   26.0],
    ["M9", 229.808,   14.0], ["M9", 229.808,   20.0], ["M9", 229.808,   26.0], ["M9", 218.608,   54.0], ["M9", 218.608,   60.0],
    ["M9", 218.608,   66.0], ["M9", 224.208,   54.0], ["M9", 224.208,   60.0], ["M9", 224.208,   66.0], ["M9", 229.808,   54.0],
    ["M9", 229.808,   60.0], ["M9", 229.808,   66.0], ["M9", 218.608,   94.0], ["M9", 218.608,  100.0], ["M9", 218.608,  106.0],
    ["M9", 224.208,   94.0], ["M9", 224.208,  100.0], ["M9", 224.208,  106.0], ["M9", 229.808,   94.0], ["M9", 229.808,  100.0],
    ["M9", 229.808,  106.0], ["M9", 218.608,  134.0], ["M9", 218.608,  140.0], ["M9", 218.608,  146.0], ["M9", 224.208,  134.0],
    ["M9", 224.208,  140.0], ["M9", 224.208,  146.0], ["M9", 229.808,  134.0], ["M9", 229.808,  140.0], ["M9", 229.808,  146.0],
    ["M9", 218.608,  174.0], ["M9", 218.608,  180.0], ["M9", 218.608,  186.0], ["M9", 224.208,  174.0], ["M9", 224.208,  180.0],
    ["M9", 224.208,  186.0], ["M9", 229.808,  174.0], ["M9", 229.808,  180.0], ["M9", 229.808,  186.0], ["M9", 218.608,  214.0],
    ["M9", 218.608,  220.0], ["M9", 218.608,  226.0], ["M9", 224.208,  214.0], ["M9", 224.208,  220.0], ["M9", 224.208,  226.0],
    ["M9", 229.808,  214.0], ["M9", 229.808,  220.0], ["M9", 229.808,  226.0], ["M9", 218.608,  254.0], ["M9", 218.608,  260.0],
    ["M9", 218.608,  266.0], ["M9", 224.208,  254.0], ["M9", 224.208,  260.0], ["M9", 224.208,  266.0], ["M9", 229.808,  254.0],
    ["M9", 229.808,  260.0], ["M9", 229.808,  266.0],
]
sources.VSS = [
    ["M9",  38.608,   14.0], ["M9",  38.608,   20.0], ["M9",  38.608,   26.0], ["M9",  44.208,   14.0], ["M9",  44.208,   20.0],
    ["M9",  44.208,   26.0], ["M9",  49.808,   14.0], ["M9",  49.808,   20.0], ["M9",  49.808,   26.0], ["M9",  38.608,   54.0],
    ["M9",  38.608,   60.0], ["M9",  38.608,   66.0], ["M9",  44.208,   54.0], ["M9",  44.208,   60.0], ["M9",  44.208,   66.0],
    ["M9",  49.808,   54.0], ["M9",  49.808,   60.0], ["M9",  49.808,   66.0], ["M9",  38.608,   94.0], ["M9",  38.608,  100.0],
    ["M9",  38.608,  106.0], ["M9",  44.208,   94.0], ["M9",  44.208,  100.0], ["M9",  44.208,  106.0], ["M9",  49.808,   94.0],
    ["M9",  49.808,  100.0], ["M9",  49.808,  106.0], ["M9",  38.608,  134.0], ["M9",  38.608,  140.0], ["M9",  38.608,  146.0],
    ["M9",  44.208,  134.0], ["M9",  44.208,  140.0], ["M9",  44.208,  146.0], ["M9",  49.808,  134.0], ["M9",  49.808,  140.0],
    ["M9",  49.808,  146.0], ["M9",  38.608,  174.0], ["M9",  38.608,  180.0], ["M9",  38.608,  186.0], ["M9",  44.208,  174.0],
    ["M9",  44.208,  180.0], ["M9",  44.208,  186.0], ["M9",  49.808,  174.0], ["M9",  49.808,  180.0], ["M9",  49.808,  186.0],
    ["M9",  38.608,  214.0], ["M9",  38.608,  220.0], ["M9",  38.608,  226.0], ["M9",  44.208,  214.0], ["M9",  44.208,  220.0],
    ["M9",  44.208,  226.0], ["M9",  49.808,  214.0], ["M9",  49.808,  220.0], ["M9",  49.808,  226.0], ["M9",  38.608,  254.0],
    ["M9",  38.608,  260.0], ["M9",  38.608,  266.0], ["M9",  44.208,  254.0], ["M9",  44.208,  260.0], ["M9",  44.208,  266.0],
    ["M9",  49.808,  254.0], ["M9",  49.808,  260.0], ["M9",  49.808,  266.0], ["M9", 110.608,   14.0], ["M9", 110.608,   20.0],
    ["M9", 110.608,   26.0], ["M9", 116.208,   14.0], ["M9", 116.208,   20.0], ["M9", 116.208,   26.0], ["M9", 121.808,   14.0],
    ["M9", 121.808,   20.0], ["M9", 121.808,   26.0], ["M9", 110.608,   54.0], ["M9", 110.608,   60.0], ["M9", 110.608,   66.0],
    ["M9", 116.208,   54.0], ["M9", 116.208,   60.0], ["M9", 116.208,   66.0], ["M9", 121.808,   54.0], ["M9", 121.808,   60.0],
    ["M9", 121.808,   66.0], ["M9", 110.608,   94.0], ["M9", 110.608,  100.0], ["M9", 110.608,  106.0], ["M9", 116.208,   94.0],
    ["M9", 116.208,  100.0], ["M9", 116.208,  106.0], ["M9", 121.808,   94.0], ["M9", 121.808,  100.0], ["M9", 121.808,  106.0],
    ["M9", 110.608,  134.0], ["M9", 110.608,  140.0], ["M9", 110.608,  146.0], ["M9", 116.208,  134.0], ["M9", 116.208,  140.0],
    ["M9", 116.208,  146.0], ["M9", 121.808,  134.0], ["M9", 121.808,  140.0], ["M9", 121.808,  146.0], ["M9", 110.608,  174.0],
    ["M9", 110.608,  180.0], ["M9", 110.608,  186.0], ["M9", 116.208,  174.0], ["M9", 116.208,  180.0], ["M9", 116.208,  186.0],
    ["M9", 121.808,  174.0], ["M9", 121.808,  180.0], ["M9", 121.808,  186.0], ["M9", 110.608,  214.0], ["M9", 110.608,  220.0],
    ["M9", 110.608,  226.0], ["M9", 116.208,  214.0], ["M9", 116.208,  220.0], ["M9", 116.208,  226.0], ["M9", 121.808,  214.0],
    ["M9", 121.808,  220.0], ["M9", 121.808,  226.0], ["M9", 110.608,  254.0], ["M9", 110.608,  260.0], ["M9", 110.608,  266.0],
    ["M9", 116.208,  254.0], ["M9", 116.208,  260.0], ["M9", 116.208,  266.0], ["M9", 121.808,  254.0], ["M9", 121.808,  260.0],
    ["M9", 121.808,  266.0], ["M9", 182.608,   14.0], ["M9", 182.608,   20.0], ["M9", 182.608,   26.0], ["M9", 188.208,   14.0],
    ["M9", 188.208,   20.0], ["M9", 188.208,   26.0], ["M9", 193.808,   14.0], ["M9", 193.808,   20.0], ["M9", 193.808,   26.0],
    ["M9", 182.608,   54.0], ["M9", 182.608,   60.0], ["M9", 182.608,   66.0], ["M9", 188.208,   54.0], ["M9", 188.208,   60.0],
    ["M9", 188.208,   66.0], ["M9", 193.808,   54.0], ["M9", 193.808,   60.0], ["M9", 193.808,   66.0], ["M9", 182.608,   94.0],
    ["M9", 182.608,  100.0], ["M9", 182.608,  106.0], ["M9", 188.208,   94.0], ["M9", 188.208,  100.0], ["M9", 188.208,  106.0],
    ["M9", 193.808,   94.0], ["M9", 193.808,  100.0], ["M9", 193.808,  106.0], ["M9", 182.608,  134.0], ["M9", 182.608,  140.0],
    ["M9", 182.608,  146.0], ["M9", 188.208,  134.0], ["M9", 188.208,  140.0], ["M9", 188.208,  146.0], ["M9", 193.808,  134.0],
    ["M9", 193.808,  140.0], ["M9", 193.808,  146.0], ["M9", 182.608,  174.0], ["M9", 182.608,  180.0], ["M9", 182.608,  186.0],
    ["M9", 188.208,  174.0], ["M9", 188.208,  180.0], ["M9", 188.208,  186.0], ["M9", 193.808,  174.0], ["M9", 193.808,  180.0],
    ["M9", 193.808,  186.0], ["M9", 182.608,  214.0], ["M9", 182.608,  220.0], ["M9", 182.608,  226.0], ["M9", 188.208,  214.0],
    ["M9", 188.208,  220.0], ["M9", 188.208,  226.0], ["M9", 193.808,  214.0], ["M9", 193.808,  220.0], ["M9", 193.808,  226.0],
    ["M9", 182.608,  254.0], ["M9", 182.608,  260.0], ["M9", 182.608,  266.0], ["M9", 188.208,  254.0], ["M9", 188.208,  260.0],
    ["M9", 188.208,  266.0], ["M9", 193.808,  254.0], ["M9", 193.808,  260.0], ["M9", 193.808,  266.0],
]
