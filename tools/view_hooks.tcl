# Timing-model sessions: steps of the hand-off views that need laypnr's own commands. flow/views.tcl
# sources this file through VIEW_HOOKS and calls the procedures by name.

# By default laypnr times the inputs of a gate that carry one signal as switching together, and takes
# the faster edge that this gives on the early side. Sign-off's timer takes each input alone. On the
# routed layout of r18 that made the models of func_a and func_b ask up to 22.2 ps more hold of
# ring_in_start than flat timing (an a22oi_1 whose B1 and B2 carry that input and its complement, 33 ps
# faster in laypnr at the slow corner). The models are meant to give the block as sign-off times it,
# so they are written with each input timed alone.
proc time_inputs_one_at_a_time {} {
    set_joint_inputs 0
}
