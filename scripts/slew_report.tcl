# Slew over the flow's aim at the slow corner on sign-off's parasitics (openroad -exit -no_init)

set ::check_name slew_report
source [file join [file dirname [info script]] check_common.tcl]

# The constraints hold every net to 0.75 ns ahead of routing, and the
# post-route repair holds only the kit's limits, so the count above the aim
# is held to a bound instead (SLEW_BOUND).
set aim 0.75
set listed 20

proc setting {variable} {
    return [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}

# Inputs
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set missing {}
if {![file isfile $stdcell]} {
    lappend missing "no cell Liberty at $stdcell"
}
foreach {variable what} {SLEW_ODB database SLEW_SPEF SPEF SLEW_SDC SDC SLEW_SRAM "SRAM Liberty"} {
    set path [setting $variable]
    if {$path eq "" || ![file isfile $path]} {
        lappend missing "no $what at '$path' ($variable)"
    }
}
set bound [setting SLEW_BOUND]
if {![string is digit -strict $bound]} {
    lappend missing "SLEW_BOUND is '$bound', not a count"
}
if {[llength $missing]} {
    judge inputs 0 [join $missing {, }]
    finish
}

# Slow views, database, parasitics and the flow's final constraints
foreach {what command} [list \
    "cell Liberty" [list read_liberty $stdcell] \
    "SRAM Liberty" [list read_liberty $::env(SLEW_SRAM)] \
    database [list read_db $::env(SLEW_ODB)] \
    SPEF [list read_spef $::env(SLEW_SPEF)] \
    SDC [list read_sdc $::env(SLEW_SDC)]] {
    if {[catch $command message]} {
        judge read 0 "$what [lindex $command end]: $message"
        finish
    }
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "slew_report database $::env(SLEW_ODB)"
puts "slew_report parasitics $::env(SLEW_SPEF)"
puts "slew_report constraints $::env(SLEW_SDC)"

# A driver that the SPEF leaves out would be timed without its wire and
# read fast, so every driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers\.\s+Found (\d+) partially unannotated drivers\.} \
          $annotation -> unannotated partial]} {
    judge parasitics 0 "unparsed annotation report: [string trim $annotation]"
    finish
}
judge parasitics [expr {$unannotated == 0 && $partial == 0}] \
    "$unannotated unannotated and $partial partially annotated drivers"

# Slew of every pin and port
set entries {}
set unread 0
foreach kind {pin port} objects [list [get_pins -hierarchical *] [get_ports *]] {
    foreach object $objects {
        set slew [get_property $object slew_max]
        if {$slew eq ""} {
            incr unread
            continue
        }
        lappend entries [list $slew $kind $object]
    }
}
judge slew_read [expr {[llength $entries] > 0}] "[llength $entries] pins and ports read, $unread without a slew"
if {![llength $entries]} {
    finish
}
set entries [lsort -real -decreasing -index 0 $entries]

# Net of a pin or port, in the database
proc database_net {kind object} {
    if {$kind eq "port"} {
        return [[sta::sta_to_db_port $object] getNet]
    }
    set term [sta::sta_to_db_pin $object]
    return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}

# Routed length, the centre line of every wire segment
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set length 0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            incr length [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return [expr {$length / $::dbu}]
}

# Pins over the aim
set over 0
set over_nets [dict create]
foreach entry $entries {
    lassign $entry slew kind object
    if {$slew <= $aim} break
    incr over
    set net [database_net $kind $object]
    if {$net ne "NULL"} { dict set over_nets [$net getName] 1 }
}

# Worst pins with their nets
puts [format "slew_report %-7s %-52s %-46s %-18s %-36s %8s %4s %8s" \
          "slew ns" pin driver cell net "wire um" pins "load fF"]
foreach entry [lrange $entries 0 [expr {$listed - 1}]] {
    lassign $entry slew kind object
    set net [database_net $kind $object]
    set driver -
    set cell -
    set net_name -
    set length -
    set pins -
    set load -
    if {$net ne "NULL"} {
        set net_name [string map {\\ {}} [$net getName]]
        set output [$net getFirstOutput]
        if {$output ne "NULL"} {
            set driver [string map {\\ {}} [[$output getInst] getName]]
            set cell [[[$output getInst] getMaster] getName]
        } else {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driver [$bterm getName]
                    set cell port
                }
            }
        }
        set measured [wire_length $net]
        set length [expr {$measured eq "" ? "unrouted" : [format %.1f $measured]}]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set timing_net [get_nets -quiet [$net getName]]
        if {[llength $timing_net] == 1} {
            set load [format %.1f [expr {[$timing_net capacitance [sta::cmd_scene] max] * 1e15}]]
        }
    }
    puts [format "slew_report %-7.3f %-52s %-46s %-18s %-36s %8s %4s %8s" \
              $slew [get_full_name $object] $driver $cell $net_name $length $pins $load]
}

lassign [lindex $entries 0] worst kind object
puts [format "slew_report worst %.3f ns at %s" $worst [get_full_name $object]]
judge slew_count [expr {$over <= $bound}] \
    [format "%d pins on %d nets over %.2f ns at the slow corner, bound %d" $over [dict size $over_nets] $aim $bound]
finish
