# Constraint names

# Read the constraints again and stop on any name that matches nothing
# The stored copy of the constraints drops such lines, so only this first reading can see them.
utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::teeStringEnd]
set misses [lsort -unique [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $messages]]
if {[llength $misses] > 0} {
  utl::error FLW 940 "[llength $misses] constraints match nothing in the netlist."
}
puts "constraints: every name matches"
