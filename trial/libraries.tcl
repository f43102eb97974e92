foreach lef $::env(TRIAL_LEF_FILES) {
  read_lef $lef
}

# One corner, or the slow and fast corners that repair works on, each with its own block model.
# With two, each corner is a mode of its own, because the port budgets of trial.sdc count from
# latencies that differ by corner.
if {[info exists ::env(CORNER)]} {
  set trial_corners [list $::env(CORNER)]
  define_corners $::env(CORNER)
  foreach lib $::env(TRIAL_LIBS_$::env(CORNER)) {
    read_liberty -corner $::env(CORNER) $lib
  }
} else {
  set trial_corners {SS FF}
  foreach corner $trial_corners {
    foreach lib $::env(TRIAL_LIBS_$corner) {
      read_liberty $lib
    }
  }
}

# the trial's constraints, once for each corner, with the scenes made at the first reading
proc read_trial_sdc {} {
  if {[llength $::trial_corners] == 1} {
    set ::trial_corner [lindex $::trial_corners 0]
    read_sdc $::env(TRIAL_SDC)
    return
  }
  if {![info exists ::trial_scenes]} {
    foreach corner $::trial_corners {
      set_mode $corner
      define_scene $corner -mode $corner -liberty $::env(TRIAL_LIBS_$corner)
    }
    set ::trial_scenes $::trial_corners
  }
  foreach corner $::trial_corners {
    set ::trial_corner $corner
    read_sdc -mode $corner $::env(TRIAL_SDC)
  }
}
