# CONSTRAINTS
set sdc constraints/plb_top_1100.sdc
set mode_sdcs {func constraints/plb_top_1100.sdc shift constraints/plb_top_1100_shift.sdc}
