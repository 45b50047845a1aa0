# a session holds one corner, since with several loaded every view took the slow clock-to-output
foreach lib $::env(FSC_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FSC_VIEW_ODB)

# parasitics come before the SDC, whose port budgets count from the tree's mean arrival.
# timing sees the extraction only once it is read back as SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FSC_VIEW_SPEF)
read_spef $::env(FSC_VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FSC_SDC)
set_propagated_clock [all_clocks]
# a source latency would be counted into every arc of the model
set_clock_latency -source 0 [all_clocks]

utl::info FLW 960 [format "view %s: setup %.1f, hold %.1f" $::env(FSC_VIEW_NAME) \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(FSC_VIEW_NAME) -cell_name fsc_slice $::env(FSC_VIEW_LIB)

if {$::env(FSC_VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FSC_VIEW_LEF)
  utl::info FLW 961 "abstract: $::env(FSC_VIEW_LEF)"
}
