set mode shift
source [file join [file dirname [info script]] plb_top_1100.sdc]
