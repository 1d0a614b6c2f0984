# ----------------------------------------------------------------------------
# route_fix.tcl
# Routes again the nets that the detailed route left in violation
# ----------------------------------------------------------------------------

# The detailed route of the top can end at its iteration limit with a few
# violations left (run T23: 18 after 24 iterations, on M2 to M4). This
# stage reads the routed database, releases the wire of every signal net
# that the router's last report names, and routes those nets again along
# their kept guides; the other nets keep their wires. It writes its own
# database, and the stage fails when violations remain.

source [file dirname [info script]]/setup.tcl

set source $::env(FIX_SOURCE)
set report $::env(FIX_REPORT)
set target $::env(FIX_TARGET)
set name   [file rootname [file tail $target]]

read_db $source
set block [ord::get_db_block]

# ============================================================================
# Nets named in the report
# ============================================================================

# Each marker lists its sources as 'net:NAME', 'inst:NAME', 'obs' or
# 'PIN/...'; only the nets are taken. A report with no marker at all means
# that there is nothing to fix, which the stage also reports.
set names  [dict create]
set marker 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr marker
  }
  if {[regexp {srcs:(.*)$} $line -> sources]} {
    foreach token [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $token -> net_name]} {
        dict set names $net_name 1
      }
    }
  }
}
close $stream
puts "route fix: $marker markers in $report, [dict size $names] nets named"

set released 0
set kept     {}
dict for {net_name _} $names {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "route fix: the report names net $net_name, which the database does not hold"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    lappend kept $net_name
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    error "route fix: net $net_name has no guide to route along"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
  }
}
puts "route fix: $released signal wires released; supply nets kept: [llength $kept]"

# ============================================================================
# Detailed routing
# ============================================================================

# With no marker in the report the routed database is written unchanged.
# On a routed database read from disk the router can stop with DRT-1231 on
# a pin of a net that was not released, whose access points the kept
# wires around it all block (run T24: u_mb_rdreg0/q[58]'s scan enable,
# seven minutes into the first iteration). That net then loses its wire
# too and the route starts again, up to eight times. The pin is read from
# the router's message in the stage's own log (FIX_LOG).
if {$marker > 0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set attempts 0
  while {[catch {detailed_route -output_drc $build/reports/${name}_drc.rpt -verbose 1 -droute_end_iter 24} message]} {
    if {![string match *DRT-1231* $message] || [incr attempts] > 8} {
      error $message
    }
    set pin {}
    set stream [open $::env(FIX_LOG)]
    while {[gets $stream line] >= 0} {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $stream
    set iterm [expr {$pin eq {} ? "NULL" : [$block findITerm $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route fix: DRT-1231 on a pin that the log does not name or the database does not hold: '$pin'"
    }
    set net  [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route fix: attempt $attempts, released [$net getName] for pin $pin"
  }
}

check_antennas -report_file $build/reports/${name}_antennas.rpt
source $project_root/flow/rlc_channel/supply_check.tcl

# The router ends without an error when violations remain at its limit, so
# the stage counts its final report's markers. With any left, the database
# is written under another name for reading, and the stage fails.
set left 0
if {$marker > 0} {
  set stream [open $build/reports/${name}_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr left
    }
  }
  close $stream
}
puts "route fix: $left violations left"
if {$left > 0} {
  write_db $build/${name}_unfinished.odb
  error "route fix: $left violations left after routing the named nets again"
}
write_db $target
