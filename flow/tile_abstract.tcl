# ---------------------------------------------------------------------------
# tile_abstract.tcl
# LEF abstract and netlist of the routed tile
# ---------------------------------------------------------------------------

source flow/load.tcl

# Every layer up to M6 is blocked over the whole tile, which leaves M7 to
# the engine's wires across the tile row
write_abstract_lef -bloat_occupied_layers $stage_dir/$::env(DESIGN).lef

# The netlist leaves out the cells that have no logic
write_verilog -remove_cells $::env(TILE_PHYSICAL_CELLS) $stage_dir/final.v
