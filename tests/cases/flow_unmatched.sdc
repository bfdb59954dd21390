# deliberate bad input: a constraint on a port that the lane does not have
source constraints/hst_lane.func.sdc
set_false_path -from [get_ports no_such_port]
