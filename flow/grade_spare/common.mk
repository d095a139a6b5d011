# ---------------------------------------------------------------------------
# common.mk
# Spare-cell levels: shared settings
# ---------------------------------------------------------------------------

# Release 1.1's clock and threshold flavours (L and R) stand. The levels
# are held to the specification's utilization itself, with no margin over
# it, because the spares are placed on purpose.
GRADE_EXPORTS           :=
CI_TILE_UTILIZATION_MAX := 58
CI_TOP_UTILIZATION_MAX  := 52

# One cluster of each level: the tie cells, then the spares. RVT for low
# leakage, and drives of x1 or x2, because a metal-only change cannot
# resize a spare for the load that it meets.
SPARE_TIE_HIGH := TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW  := TIELOx1_ASAP7_75t_R
