# Router's timer settings for the hand-off's views

# Time each input of a gate alone, as sign-off's timer does
# By default the router's timer takes two inputs of one gate that carry one signal as switching
# together and gives the gate a shorter early delay, which made the top's view read a hold of tms
# 59.8 ps above the netlist's (review row W9).
set_joint_inputs 0
