# ---------------------------------------------------------------------------
# tile.mk
# 1.1 GHz grade: tile settings by stage
# ---------------------------------------------------------------------------

# Clock tree and repair: hold cells stay LVT and RVT, since an SLVT delay
# cell gives less delay for more leakage
TILE_HOLD_CELLS := $(foreach vt,L R,HB*_ASAP7_75t_$(vt))
