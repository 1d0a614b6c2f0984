# ----------------------------------------------------------------------------
# supply_check.tcl
# Stop when any supply pin is on no net
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "supply check: $unconnected supply pins unconnected"
if {$unconnected > 0} {
  error "supply check: every supply pin must be on VDD or VSS"
}
