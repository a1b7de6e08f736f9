# laypnr's own options behind the layout's stage scripts, sourced by
# flow/semeru_jtg/setup.tcl

# Electrical repair that also buffers the nets of ports under case analysis
proc repair_design_all_nets {args} {
    repair_design -case_ports {*}$args
}

# Extraction handed to the timer without a SPEF in between
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Clock trees with a bound on their skew, without which the tree builder
# spends skew on timing
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}
