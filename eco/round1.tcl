# Round 1: setup at 12.820 ns with 0.1 ns to spare, and hold at ff
# The resizer reads the extracted parasitics of the frozen layout. It may size, buffer, clone and
# swap pins on the data path only, since registers and clock cells are frozen.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
