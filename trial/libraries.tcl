foreach lef $::env(TRIAL_LEF_FILES) {
  read_lef $lef
}

# one corner, or the slow and fast corners that repair works on; each reads its own block model
if {[info exists ::env(CORNER)]} {
  define_corners $::env(CORNER)
  foreach lib $::env(TRIAL_LIBS_$::env(CORNER)) {
    read_liberty -corner $::env(CORNER) $lib
  }
} else {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $::env(TRIAL_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}
