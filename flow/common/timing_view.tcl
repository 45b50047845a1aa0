# a session holds one corner, since with several loaded every view took the slow clock-to-output
foreach lib $::env(FSC_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FSC_VIEW_ODB)
read_spef $::env(FSC_VIEW_SPEF)

# the port budgets count from the tree's mean arrival, so the SDC follows the parasitics
set ::clock_tree_built 1
read_sdc $::env(FSC_VIEW_SDC)
set_propagated_clock [all_clocks]
# a source latency would be counted into every arc of the model
set_clock_latency -source 0 [all_clocks]

# the SDC's output loads are timed only once the parasitics are read again
read_spef $::env(FSC_VIEW_SPEF)

utl::info FLW 965 [format "view %s: setup %.1f, hold %.1f" $::env(FSC_VIEW_NAME) \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(FSC_VIEW_NAME) -cell_name $::env(FSC_VIEW_CELL) $::env(FSC_VIEW_LIB)
