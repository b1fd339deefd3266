# Repairs of an ECO that keeps the layout: no new logic, no cell moved, no
# placement again, and setup taken a few cells at a time, each timed
set_opt_config -keep_logic 1
set ::keep_layout_options {-skip_remap -skip_cell_moves -skip_placing_again -few_cells}
