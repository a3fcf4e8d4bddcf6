# Constraint name check

# Read the flow constraints once more and stop on any name that matches
# nothing. The timer only warns about those, and a missing port or cell
# would otherwise leave its paths untimed.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
puts -nonewline $messages

set missing [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]
if {$missing} {
  error "constraints: $missing lookups in $::env(SDC_FILE) match nothing"
}
puts "constraints: every name in $::env(SDC_FILE) matches"
