# Options of laypnr's own for commands that the flow scripts run with OpenROAD's options alone.
# clock_tree_synthesis: -max_skew keeps the tree builder from spending skew on timing, and -no_gate_clones keeps
# the stop gate whole. repair_timing: -copy_registers off keeps every register under its own name for the sign-off
# register comparison and scan.
set layout_options(clock_tree_synthesis) {-max_skew 0.4 -no_gate_clones}
set layout_options(repair_timing) {-copy_registers off}
# set_opt_config: -spend_slack gives setup repair's slack beyond the target back for area and power, in place of the
# global sizing pass that buffered and upsized paths that already met.
set layout_options(opt_config) {-spend_slack 1}
# repair_timing after the clock tree: sizes and pin swaps only. Buffering for wires waits for the global routes.
set layout_options(repair_setup_tree) {-sequence size,swap}
# repair_timing on global routes: only the cells of failing paths. Sizing every cell together grew 1,400 cells for one
# endpoint 0.08 ns short and took 0.2% of the area.
set layout_options(repair_setup_route) {-few_cells}
