# the worst setup paths of one mode at one corner, one for each endpoint, with every stage
foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) { read_sdc $sdc }
report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -sort_by_slack -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {input_pin slew cap} -digits 4 > $::env(PATHS_OUT)
