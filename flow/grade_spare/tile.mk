# ---------------------------------------------------------------------------
# tile.mk
# Spare-cell tile: settings of the spare-cell stage
# ---------------------------------------------------------------------------

# Sixteen clusters of eleven spares: one in each column band at the
# centroid of its accumulator and result registers, and eight more where
# the tile's registers are farthest from a cluster, which are mostly the
# activation and chain registers
TILE_SPARE_CELLS    := SDFHx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 1 \
                       NOR2x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 \
                       OA21x2_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 FAx1_ASAP7_75t_R 1
TILE_SPARE_TIE_HIGH := $(SPARE_TIE_HIGH)
TILE_SPARE_TIE_LOW  := $(SPARE_TIE_LOW)
TILE_SPARE_UNITS    := {g_column\\\[(\d+)\\\]} 1
TILE_SPARE_FILL     := 8
TILE_SPARES         := TILE_SPARE_CELLS TILE_SPARE_TIE_HIGH TILE_SPARE_TIE_LOW \
                       TILE_SPARE_UNITS TILE_SPARE_FILL
TILE_STITCH_INPUT   := 5_spare_cells

# Scan: each chain walks from its scan_in pin to the nearest flop, a flop
# behind another clock gate counting 20 um further away, so that the chain
# keeps to one branch of the tree. Links between branches took 0.93 hold
# buffers each in shift mode and links on one leaf 0.09, and the walk cut
# the tile's hold buffers from 184 to 65 um2 at global routing.
TILE_SCAN_BRANCH_PENALTY := 20
TILE_STITCH              += TILE_SCAN_BRANCH_PENALTY
export TILE_SCAN_BRANCH_PENALTY
