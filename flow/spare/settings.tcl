# ==============================================================================
# settings.tcl : spare cell clusters of the tile and the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Kinds of one cluster: name in the instance names, master, count, and the
# tie net of every input. Change 1's patch of the top was mostly AND-OR gates
# (62 AO and 28 AND of its 167), half as many OR-AND (32 OA and 11 OR), and
# inverters (14), which NAND2, AOI21 and AOI22, or NOR2 and OAI21, with
# inverters rebuild in about that ratio of two to one. Its single XOR2 and
# the repairs' cells, which were BUFx2 and INVx1 or INVx2 nine times in ten,
# give the rest. The patch's gates were RVT and x1 (XOR2x2 is the smaller
# XOR2), and so are the spares, as are 92% of the tile's cells and 65% of
# the top's: a spare has the delay that the repairs were judged with, and
# the SLVT share only falls. Inputs of NAND, AOI, INV and XOR go low and those of
# NOR, OAI and BUF high, so that each series stack is held off and both tie
# cells serve.
set spare_kinds {
  inv    INVx1_ASAP7_75t_R    1  lo
  inv    INVx2_ASAP7_75t_R    1  lo
  buf    BUFx2_ASAP7_75t_R    1  hi
  nand2  NAND2x1_ASAP7_75t_R  2  lo
  nor2   NOR2x1_ASAP7_75t_R   1  hi
  aoi21  AOI21x1_ASAP7_75t_R  1  lo
  aoi22  AOI22x1_ASAP7_75t_R  1  lo
  oai21  OAI21x1_ASAP7_75t_R  1  hi
  xor2   XOR2x2_ASAP7_75t_R   1  lo
}
set spare_tie_high     TIEHIx1_ASAP7_75t_R
set spare_tie_low      TIELOx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Count and spread
# ------------------------------------------------------------------------------

# Spare logic cells per standard cell of the level, taps, fill and tie cells
# left out of the count
set spare_share        0.01

# Sequential cells by master; clock gates are not registers
set register_masters   {DFF* SDF* DHL* DLL* ASYNC_DFF*}

# Rounds of the k-means spread within each unit, and of the spread over all
# registers that follows it, in which a register farther from its nearest
# cluster than the aim weighs half as much again in each round
set spread_rounds      30
set cover_rounds       80
set cover_growth       1.5
# Rounds of minimax moves of each covering set, where the spread above
# cannot bring every register within the aim
set minimax_rounds     10
# The aim lies this far inside the cluster pitch, for the cells of a cluster
# spread around its centre and for the free site that each one lands on. At
# the top the position tables and their pin strips cross the whole spine,
# and a centre beside them once left its cells 7.5 um away.
set cover_margin       [dict create ste_tile 3.0 ste_trk 6.0]

# Units of each level by instance name, first match: the tile's clusters are
# allotted to them in proportion to their registers. The kernel store's
# hold register feeds the SAD array and goes with it; registers outside
# every unit are the tile's port and configuration registers. The top's
# clusters follow all its registers alike.
set spare_units [dict create \
  ste_tile {
    loader       {u_loader.*}
    gather_sad   {u_gather.* u_kernel_store.* u_sad_array.*}
    search       {u_search.*}
    compare_fit  {u_compare.* u_fit.*}
    ring         {u_ring.*}
    ports        {*}
  } \
  ste_trk {
    registers    {*}
  }]

# Fences at the top that a cluster may stand in, joining the fence's group:
# the beam pipeline's strips hold a fifth of the top's registers, and the
# clamp bands run along every tile's pin edge. The clock root rows stay for
# the root buffers alone.
set spare_fences       {beam_first beam_second clamp_*}

# ------------------------------------------------------------------------------
# Variant
# ------------------------------------------------------------------------------

# A level may change some of the values above in a file of its own, which
# make names
if {[info exists ::env(SPARE_VARIANT_SETTINGS)] && $::env(SPARE_VARIANT_SETTINGS) ne ""} {
  source $::env(SPARE_VARIANT_SETTINGS)
}
