# Clock tree cells by clock, level and cell type in a routed database, CLOCK_BUFFERS_ODB (openroad -exit -no_init)

source [file join [file dirname [info script]] clock_walk.tcl]
set odb_file [input_path CLOCK_BUFFERS_ODB exists database]
set block [read_design $odb_file $views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
walk_clock_ports $block

# Counts per clock
# Trunk cells are those that flow/clock_tree.tcl places ahead of the tree
# builder, and balance cells the delay cells and buffers that
# flow/post_cts.tcl inserts ahead of tap groups. Both are known by name.
foreach clock $clock_ports {
    set clock_total($clock) 0
    set dummy_total($clock) 0
}
foreach key [array names level] {
    lassign [split $key ,] clock name
    set depth $level($key)
    set cell $master($name)
    incr by_level($clock,$depth,$cell)
    incr level_total($clock,$depth)
    incr cell_total($clock,$cell)
    incr clock_total($clock)
    if {[info exists dummy_load($name)]} { incr dummy_total($clock) }
    if {[regexp {^clk_core_(root|centre_|tap_)} $name]} { incr trunk($clock,$depth) }
    if {[regexp {(^|/)clk_core_delay\d+$} $name]} { incr balance($clock,$depth) }
    set all_cells($name) $cell
}

# Report
foreach clock $clock_ports {
    set deepest 0
    foreach key [array names level_total $clock,*] {
        set deepest [expr {max($deepest, [lindex [split $key ,] 1])}]
    }
    for {set depth 1} {$depth <= $deepest} {incr depth} {
        foreach key [lsort [array names by_level $clock,$depth,*]] {
            puts [format "clock_buffers %-8s level %2d %-22s %5d" $clock $depth [lindex [split $key ,] 2] $by_level($key)]
        }
        set note ""
        foreach kind {trunk balance} {
            if {[info exists ${kind}($clock,$depth)]} { append note "  $kind [set ${kind}($clock,$depth)]" }
        }
        puts [format "clock_buffers %-8s level %2d %-22s %5d%s" $clock $depth total $level_total($clock,$depth) $note]
    }
    foreach key [lsort [array names cell_total $clock,*]] {
        puts [format "clock_buffers %-8s cell     %-22s %5d" $clock [lindex [split $key ,] 1] $cell_total($key)]
    }
    puts [format "clock_buffers %-8s total %d cells (%d dummy loads), deepest level %d, ends on %d registers, %d macros, %d diodes" \
        $clock $clock_total($clock) $dummy_total($clock) $deepest \
        [llength [array names register_sink $clock,*]] [llength [array names macro_sink $clock,*]] \
        [llength [array names diode_sink $clock,*]]]
}

foreach name [array names all_cells] {
    incr design_cell($all_cells($name))
}
foreach cell [lsort [array names design_cell]] {
    puts [format "clock_buffers %-8s cell     %-22s %5d" all $cell $design_cell($cell)]
}
puts [format "clock_buffers %-8s total %d cells" all [array size all_cells]]
