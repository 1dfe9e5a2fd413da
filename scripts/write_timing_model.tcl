set corners [list $::env(CORNER)]
source flow/platform.tcl
read_db $::env(DB)

# port budgets count from the tree's mean arrival, as in the routed stages
set ::clock_tree_built 1
read_sdc constraints/fde_engine.views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY) -cell_name fde_engine $::env(LIB)
