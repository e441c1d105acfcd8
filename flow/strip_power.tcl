# Liberty copy without power groups
# the specification fixes SRAM power per macro, so the fake power tables must not count as well
lassign $argv source target
set input [open $source]
set output [open $target w]
set depth 0
set skipping 0

while {[gets $input line] >= 0} {
  if {!$skipping && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
    set skipping 1
    set depth 0
  }
  if {$skipping} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth <= 0 && [string first "\}" $line] >= 0} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
    continue
  }
  puts $output $line
}

close $input
close $output
