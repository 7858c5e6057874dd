# Layout steps that use the place-and-route tool's own commands. The stage scripts in flow/ call these
# procedures by name and keep to OpenROAD's commands elsewhere.

# CLOCK TREE
# -clone_clock_gates lets the tree builder copy a clock gate where equivalence can still prove the copy.
# repair_clock_tree then takes back the skew that the builder left over its bound.
proc build_clock_tree {} {
    global clock_buffers clock_root_buffer clock_cluster_size clock_cluster_diameter clock_max_skew clock_sink_slew
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        -max_skew $clock_max_skew -max_slew $clock_sink_slew -clone_clock_gates -apply_ndr none
    repair_clock_tree -max_skew $clock_max_skew -no_timing -rounds 4 -more_rounds
}

# The same balance again, once the leaf buffers have moved to their sinks.
proc balance_clock_tree {} {
    global clock_max_skew
    repair_clock_tree -max_skew $clock_max_skew -no_timing -rounds 4 -more_rounds
}

proc route_net_on_layers {net layers} {
    set_net_routing -layers $layers [get_nets $net]
}

# ROUTED REPAIR
# Extraction takes resistance from the technology LEF, as sign-off does, because the rules file gives a
# via about a twentieth of the LEF's 20 ohm a cut. On the routed design the tree is evened out again on extracted wires, then hold and limits are mended
# and the changed nets routed again. A round that breaks a rule is undone by the tool.
proc repair_routed_clock_tree {} {
    global clock_sink_slew clock_max_skew rcx_rules min_routing_layer max_routing_layer
    repair_clock_tree -max_slew $clock_sink_slew -max_skew $clock_max_skew -judge_by skew \
        -extract_args "-ext_model_file $rcx_rules -lef_res" \
        -route_args "-bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer"
}

proc repair_routed_hold {margin setup_margin} {
    global rcx_rules min_routing_layer max_routing_layer
    repair_routed_timing -hold_margin $margin -setup_margin $setup_margin -design_args "-cap_margin 10 -slew_margin 10" \
        -extract_args "-ext_model_file $rcx_rules -lef_res" \
        -route_args "-bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer"
}

proc check_routed_wiring {} {
    check_wiring
}
