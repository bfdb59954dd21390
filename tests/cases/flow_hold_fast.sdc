# deliberate bad input: a hold uncertainty that the lane's shortest paths can't meet at the fast corner
source constraints/hst_lane.func.sdc
set_clock_uncertainty -hold 0.5 [get_clocks core_clk]
