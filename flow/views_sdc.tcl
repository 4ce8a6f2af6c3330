# The functional constraints without their set_driving_cell commands, for the timing views. A file with
# none to take out is refused, since the views would then not be what they claim.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set kept {}
set dropped 0
set command ""
foreach line [split $text "\n"] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command "\n"
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    lappend kept $command
  }
  set command ""
}
if {!$dropped} {
  puts stderr "views_sdc: $source has no set_driving_cell to take out"
  exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "views_sdc: $dropped set_driving_cell commands taken out of $source"
