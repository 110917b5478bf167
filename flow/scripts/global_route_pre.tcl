# issue loop budget
# The global route's own design and timing repairs run before its POST hook,
# so the budget goes on here and comes off in global_route_post.tcl, after
# the last setup repair and before the stage writes its constraints.
source [file join [file dirname [info script]] loop_budget.tcl]
loop_budget_apply
