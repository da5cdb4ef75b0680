# -----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr's own steps called by the layout scripts
# -----------------------------------------------------------------------------

# laypnr's repairs also buffer nets into or over hardened blocks against
# crosstalk, which sign-off does not time. At the top a repair on the global
# routes buffered some 5,000 such nets and lost 400 ps of setup slack, so the
# cures are off. laypnr keeps the setting in the database.
proc layout_hook_setup {} {
    set_signoff_parts -noise_cures 0
}

# At the top, cell area counts for little (the strips and channels had
# 32,000 um2 free, 19 times the top's logic), so laypnr's timing repair may
# trade more area for slack than its default rate (RSZ-9933 had stopped it
# at 1% of the period for 1.7% of area), and goes on to close every end
# within reach once the worst one stops improving (RSZ-9945). laypnr keeps
# the settings in the database.
proc layout_hook_top_repair_options {} {
    set_opt_config -area_per_period 20 -close_reachable 1
}

# Revision B's ECO keeps the repair's default rates, under which its cell
# budget was set
proc layout_hook_default_repair_options {} {
    reset_opt_config -area_per_period -close_reachable
}

# With a skew limit, laypnr's timing repair may move registers between
# leaves of the tree within it; without one it keeps the tree as built
proc layout_hook_tree_options {} {
    return {-max_skew 30}
}

# Timing and limits repaired on extracted wires, every net extracted
# exactly, then routed again; threshold voltages stay. Returns the router's
# markers left.
proc layout_hook_routed_repair {setup_margin hold_margin slew_margin rules_file route_args} {
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -extract_args [list -ext_model_file $rules_file -exact] \
        -repair_args  {-skip_pin_swap -skip_vt_swap} \
        -design_args  [list -slew_margin $slew_margin -cap_margin 10] \
        -route_args   $route_args
    return [finish_route]
}
