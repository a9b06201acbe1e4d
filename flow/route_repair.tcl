# Post-route repair: rounds of extraction and repair on the routed database
#
# Each round extracts the database in a session of its own, as sign-off
# extracts it (flow/corner_spefs.tcl), and repairs it on those SPEFs in
# another (flow/route_repair_round.tcl), which routes again only the nets
# that it changed. The rounds end when one finds nothing to repair, or after
# ROUTE_REPAIR_ROUNDS, when one more round only reports the figures. The
# stage runs after the trunk widening, so it sees the final wires of every
# net that it does not change.

set started [clock seconds]
set work $::env(REPAIR_WORK)
file mkdir $work
set script_dir [file dirname [info script]]
set threads $::env(NUM_CORES)
set rounds $::env(ROUTE_REPAIR_ROUNDS)
set attempts $::env(ROUTE_REPAIR_ATTEMPTS)
set ::env(REPAIR_BLOCKED) $work/blocked.txt

proc session {script log} {
  set status [catch {exec openroad -exit -no_init -threads $::threads [file join $::script_dir $script] >& $log} message]
  foreach line [split [exec sh -c "grep -E '^(route_repair|SPEF)' $log || true"] \n] {
    if {$line ne ""} { puts $line }
  }
  if {$status} {
    error "route_repair: $script stopped ($message), see $log"
  }
}

set current $::env(REPAIR_IN)
set converged 0
set neighbour_files {}
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set ::env(SPEF_ODB) $current
  set ::env(SPEF_PREFIX) $work/round${round}
  session corner_spefs.tcl $work/round${round}_extract.log

  set ::env(REPAIR_IN) $current
  set ::env(REPAIR_ROUND) $round
  set ::env(REPAIR_SPEF_PREFIX) $work/round${round}
  set ::env(REPAIR_OUT) $work/round${round}.odb
  set ::env(REPAIR_REPORT_ONLY) [expr {$round > $rounds}]
  set ::env(REPAIR_NEIGHBOURS) $work/round${round}_neighbours.txt
  set ::env(REPAIR_ATTEMPTS) $attempts
  file delete -force $::env(REPAIR_NEIGHBOURS)

  # A net kept as routed is kept so only for the round that could not route
  # it. In a trial of release 1.4 one kept from round 1 on held a scan input
  # at +0.050 ns of hold, since no later round could buffer it.
  file delete -force $work/blocked.txt
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set ::env(REPAIR_ATTEMPT) $attempt
    file delete -force $work/round${round}.odb $work/round${round}.odb.unchanged $work/round${round}.odb.retry
    session route_repair_round.tcl $work/round${round}_attempt${attempt}.log
    if {![file exists $work/round${round}.odb.retry]} break
  }
  if {[file exists $work/round${round}.odb.retry]} {
    error "route_repair: round $round left router violations after $attempts attempts"
  }
  puts "route_repair: round $round ended at [expr {[clock seconds] - $started}] s"

  # The SPEFs of a round are no longer needed once it has ended
  file delete {*}[glob -nocomplain $work/round${round}*.spef]
  if {$::env(REPAIR_REPORT_ONLY)} break
  if {[file exists $work/round${round}.odb.unchanged]} {
    set converged 1
    break
  }
  if {![file exists $work/round${round}.odb]} {
    error "route_repair: round $round wrote no database"
  }
  set current $work/round${round}.odb
  if {[file exists $::env(REPAIR_NEIGHBOURS)]} {
    lappend neighbour_files $::env(REPAIR_NEIGHBOURS)
  }
}

if {$converged} {
  puts "route_repair: round $round found nothing to repair"
} else {
  puts "route_repair: stopped after $rounds rounds of repair, the last round's figures are as repaired"
}
file copy -force $current $::env(REPAIR_RESULT)

# Held nets that the rounds routed again, for the untouched-net check
set neighbours [dict create]
foreach path $neighbour_files {
  set channel [open $path]
  foreach name [split [string trim [read $channel]] \n] { dict set neighbours $name 1 }
  close $channel
}
set channel [open $::env(REPAIR_RESULT).neighbours w]
foreach name [lsort [dict keys $neighbours]] { puts $channel $name }
close $channel
puts "route_repair: [dict size $neighbours] held nets routed again with the changed nets"
puts "route_repair: done in [expr {[clock seconds] - $started}] s"
