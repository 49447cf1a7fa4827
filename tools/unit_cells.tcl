# Cells by unit: the design through the production synthesis script, with every
# module kept and logic optimized across their borders, so that each cell is
# grouped back into its unit. The netlist of this run is not used by layout.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
report_cell_usage > $out/units.txt
