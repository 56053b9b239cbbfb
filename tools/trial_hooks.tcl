# Trial hooks of the power recovery stage
# Kept apart from the layout hooks, which every stage after the clock tree reads, so that
# the stages of the earlier releases keep their inputs.

# Open a trial of edits that close_trial keeps or takes back, wires and parasitics too
proc open_trial {} {
  begin_trial
}

# End the newest trial: keep its edits when keep is 1, else take them back
proc close_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
