set mode shift
source [file join [file dirname [info script]] plb_lane_1100.sdc]
