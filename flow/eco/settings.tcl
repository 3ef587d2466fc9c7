# ============================================================================
# settings.tcl
# Drop-count ECO settings by stage
# ============================================================================

# The ECO works on the tile's routed database with the tile's own settings,
# and this file adds what is special to the patch.
source flow/tile/settings.tcl

# ============================================================================
# 1 Patch
# ============================================================================

# Start cells keep their place, so every cell that is not new is locked
# while the new ones are legalized. A new register starts at the centre of
# the registers that it joins, and each new gate at the centre of the new
# or changed registers that it feeds.
set ECO_ANCHORS {
    {u_stat_cdc.drop_count_q*  u_dispatch.chunk_open_q*}
    {u_stat_cdc.hold_counts_q* u_stat_cdc.hold_counts_q*}
    {u_stat_cdc.counts_q*      u_stat_cdc.counts_q*}
    {u_dispatch.drop_q*        u_dispatch.chunk_open_q*}
}

# A start net that the patch loads with ECO_SPLIT_LOADS new pins or more
# drives them through buffers of ECO_SPLIT_FANOUT loads at most
set ECO_SPLIT_LOADS       4
set ECO_SPLIT_FANOUT      16
set ECO_SPLIT_BUFFER      BUFx4f_ASAP7_75t_R

# Clock leaves
# A group of new registers on one clock source gets one new leaf buffer,
# placed at the group's centre, as a sibling of the leaves that clock the
# group's anchor registers. A group smaller than ECO_LEAF_GROUP joins the
# leaf of its anchor's nearest register instead, as long as that leaf stays
# within the fanout limit. The leaf's master is set per source from the
# clock report of a trial, so that the gate's registers stay within 10 ps
# of their mean arrival.
set ECO_LEAF_GROUP        8
set ECO_FANOUT_LIMIT      32
set ECO_LEAF_MASTERS {
    u_stat_cdc.u_hold_gate.u_gate   BUFx12f_ASAP7_75t_L
    u_stat_cdc.u_counts_gate.u_gate BUFx12f_ASAP7_75t_L
    clk                             BUFx12f_ASAP7_75t_L
}

# Scan
# The new clk registers are shared among the clk chains so that their top
# segments end within one flop of each other, and the new pclk registers
# join the pclk chain. Each share enters its chain after the chain's
# register nearest the share's centre.
set ECO_SCAN_ENABLE_LOADS 30

# Setup repair of the new logic on global routes, without a margin: with
# 20 ps in hand the repair also buffered some 9,700 start nets of paths
# that met
set ECO_SETUP_MARGIN      0

# ============================================================================
# 2 Repair
# ============================================================================

# Partition output pins whose paths into the tile fall short of their
# frozen minimum output delay at FF in flat timing of the routed ECO, each
# with the delay cell put ahead of its loads
set ECO_PORT_PADDING {
    u_part2/stat_idle HB1xp67_ASAP7_75t_R
}

# ============================================================================
# Clock report
# ============================================================================

# Registers under each snapshot bank's gate stay within this much of the
# gate's mean arrival, as the clock stage holds them
set ECO_CLOCK_GATES       {u_stat_cdc.u_hold_gate.u_gate u_stat_cdc.u_counts_gate.u_gate}
set ECO_GATE_OFFSET       10.0
