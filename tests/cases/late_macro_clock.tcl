# Bad clock tree: bank 3's clock pins behind two extra delay cells (openroad -exit -no_init)
# The clock check must fail on it with macro_offset at the slow corner.

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
        set macro $inst
    }
}
if {$macro eq ""} {
    error "no macro of bank 3"
}

# Clock pins of the macro, found on the net that drives its A_CLK
set source [[$macro findITerm A_CLK] getNet]
set pins {}
foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq $source} { lappend pins $iterm }
}

lassign [[$macro findITerm A_CLK] getAvgXY] found x y
foreach step {1 2} {
    set delay [odb::dbInst_create $block $delay_master late_macro_clock_$step]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block late_macro_clock_net_$step]
    $net setSigType CLOCK
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    set source $net
}
foreach iterm $pins {
    $iterm disconnect
    $iterm connect $source
}

write_db $::env(BAD_ODB)
