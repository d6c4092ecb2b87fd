# SPEED GRADE
# Every period follows from the grade's root period in ps. Each grade's sign-off configuration
# sets ROOT_PERIOD_PS among its modes' variables, and make passes it to the other tools.
# Without it the constraints stop, so that no run falls back to a grade it was not given.
if {[info exists ::ROOT_PERIOD_PS]} {
  set root_period $::ROOT_PERIOD_PS
} elseif {[info exists ::env(ROOT_PERIOD_PS)]} {
  set root_period $::env(ROOT_PERIOD_PS)
} else {
  error "constraints: ROOT_PERIOD_PS is not set; give the speed grade's root period in ps"
}
if {![string is double -strict $root_period] || $root_period <= 0} {
  error "constraints: ROOT_PERIOD_PS is '$root_period', not a period in ps"
}
set half_period [expr {2 * $root_period}]
set quarter_period [expr {4 * $root_period}]
