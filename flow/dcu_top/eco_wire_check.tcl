# -----------------------------------------------------------------------------
# eco_wire_check.tcl : router's checker around the moved wires
# -----------------------------------------------------------------------------
# Outside the build: stage 5.6 of the top flow ran it up to commit 6634d11
# (make dcu_top-repair, make dcu_top-repair-test), after scripts/wire_off_obstruction.py.

source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_RESULTS)/$::env(TOP_WIRE_OUT).odb

set reports $::env(TOP_REPORTS)
set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set in [open $reports/eco_wire_boxes.txt]
set boxes [split [string trim [read $in]] \n]
close $in

set index 0
set found 0
foreach box $boxes {
  if {$box eq ""} continue
  lassign $box x1 y1 x2 y2
  set report $reports/eco_wire_check_$index.rpt
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $report
  set markers [regexp -all {violation type:} [read [set file [open $report]]]]
  close $file
  puts "eco_wire_check: box $index ($box): $markers markers"
  incr found $markers
  incr index
}
if {$found} {
  error "eco_wire_check: $found router markers around the moved wires"
}
puts "eco_wire_check: $index boxes clean"
