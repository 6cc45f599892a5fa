# ==============================================================================
# ste_trk_eco_unbuilt.toml : no removed cells, before the ECO's layout exists
# ==============================================================================
# Runs that check the ECO level's design and bench alone (CI) name this file
# for removed_cells; a run of its layout reads the list that the patch writes.
