# PASS and FAIL lines shared by the project's checks; set ::check_name first

set ::passed 0
set ::failed 0

proc judge {item ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $item: $detail"
    } else {
        incr ::failed
        puts "FAIL $item: $detail"
    }
}

# A check that judged nothing has failed too.
proc finish {} {
    puts "$::check_name: $::passed items pass, $::failed fail"
    exit [expr {$::failed > 0 || $::passed == 0}]
}
