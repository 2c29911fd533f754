# Options of the ECO stage's timing repair on the routed layout: no cell moves (-skip_cell_moves)
# and no new placement of the die (-skip_placing_again), so that only the cells that the repair
# adds or resizes change, and only their nets are routed again.
set ::eco_repair_options {-skip_cell_moves -skip_placing_again}
