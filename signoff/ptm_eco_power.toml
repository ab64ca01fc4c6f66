# PTM 140 MHz revision: the power workload's clock
# The bench takes the first +period_ns it is given, so this run's own value comes ahead of the one
# that sign-off appends from the design's 135 MHz clock, and the workload runs clk at 7.143 ns.
[power]
workload = "test=workload +period_ns=7.143"
