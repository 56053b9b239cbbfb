# Check hooks

# Set the delay of one wire arc in place of the calculated one
proc set_wire_delay {from to delay} {
  set_assigned_delay -net -from $from -to $to $delay
}
