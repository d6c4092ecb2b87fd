# Pin-arrival budget X of the lane, in ps, at each corner role (design plan, Clocks): the
# late arrival of clk_root or clk_half at a lane's pins against the early arrival of the other,
# as the top's routed spine gives it at its worst lane, plus margin. The sign-off names the
# corner's role in SIGNOFF_ROLE; a run that loads several corners at once, as the layout flow
# does, takes the largest value. The top's own clock check fails above these values.
set pin_arrival_budgets {slow 55 fast 40}
if {[info exists ::env(SIGNOFF_ROLE)] && [dict exists $pin_arrival_budgets $::env(SIGNOFF_ROLE)]} {
  set pin_arrival_budget [dict get $pin_arrival_budgets $::env(SIGNOFF_ROLE)]
} else {
  set pin_arrival_budget [tcl::mathfunc::max {*}[dict values $pin_arrival_budgets]]
}
