# inputs of one gate that carry one signal are timed one by one, as the open timer times them
# By default the router's timer lets such inputs switch together. On route-11 that gave the
# AOI behind s_axis_tlast, whose B2 and A2 carry the port and its complement, 0.108 ns where the
# open timer has 0.148 ns, and the hold model of the port came out 39 ps above the flat timing.
set_joint_inputs 0
