# -----------------------------------------------------------------------------
# write_sdc.tcl : one grade's constraints written from the final database
# -----------------------------------------------------------------------------

# Environment: the flow's, with SDC_FILE the source constraints and SDC_OUT
# the file to write. The constraints are read as after the tree, as the
# final stage reads them, so the reference pins of the port budgets are
# taken on the built tree.
set ::clock_tree_built 1

source [file join $::env(FLOW_DIR) setup.tcl]

load_design final
write_sdc $::env(SDC_OUT)
