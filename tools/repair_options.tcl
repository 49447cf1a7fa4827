# Repair options of laypnr's own, for a level or grade that sets them:
# speed_price is the percent of cell area that 1% of the period is worth
# (laypnr's default 1.2), and close_reachable lets setup repair go on with the
# ends that it can close when others stay short.
if {[info exists ::speed_price]} {
  set_opt_config -area_per_period $::speed_price
}
if {[info exists ::close_reachable] && $::close_reachable} {
  set_opt_config -close_reachable 1
}
if {[info exists ::repair_effort]} {
  set_effort $::repair_effort
}
