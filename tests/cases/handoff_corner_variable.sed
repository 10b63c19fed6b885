# The reference register picked by a variable of the reader, as release 1.0 did
s/^set outside_pin \({.*}\)$/set outside_pin [dict get {slow \1} $handoff_corner]/
