# ECO of release 1.2: options of laypnr's repair_timing that keep every held
# cell in place, which it may otherwise move along late paths or place again
# on a crowded die
export ECO_REPAIR_ARGS = -skip_cell_moves -skip_placing_again -max_passes 5
