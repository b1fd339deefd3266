# Trials of the router's further calls on a routed design (flow procedure
# kvf_route_trials): begin_trial opens one, and end_trial keeps the call or
# takes it back, wires and all
proc kvf_trial_begin {} {
  begin_trial
}
proc kvf_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
