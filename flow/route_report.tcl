# Worst setup and hold endpoints of one mode and corner on a routed database (openroad -exit -no_init)

# One session a mode and corner with only that corner's Liberty, as sign-off
# times it, so that the flow's figures can be laid beside sign-off's.
foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

set count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 20}]
set channel [open $::env(REPORT_FILE) w]
puts $channel "check\tendpoint\tslack_ns"
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts $channel [format "%s\t%s\t%.4f" $check \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $channel
puts [format "route_report %s %s: setup %.4f ns, hold %.4f ns" $::env(REPORT_MODE) $::env(REPORT_CORNER) \
  [sta::worst_slack -max] [sta::worst_slack -min]]
