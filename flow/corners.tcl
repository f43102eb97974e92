define_corners SS FF
foreach lib $::env(LIB_FILES) {
  read_liberty -corner SS $lib
}

# the macros have a typical view only, which serves both corners under its 10% derate
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner FF $lib
}
