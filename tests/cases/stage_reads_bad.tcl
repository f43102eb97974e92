# a setting named by a variable
set name PLACE_DENSITY
puts $::env($name)

# the whole environment
foreach {key value} [array get ::env] {
  puts "$key=$value"
}

# a folder that no setting maps, a missing script, and a path built by a command
source $::env(HOOK_DIR)/hook.tcl
source $::env(FLOW_DIR)/no_such_script.tcl
source [file join $::env(FLOW_DIR) corners.tcl]
