# CONSTRAINTS
set sdc constraints/plb_lane_1100.sdc
set mode_sdcs {func constraints/plb_lane_1100.sdc shift constraints/plb_lane_1100_shift.sdc}
