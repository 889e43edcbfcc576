# Checks at the end of placement

set block [ord::get_db_block]

# Stop at an unconstrained endpoint or an unclocked register
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    utl::error FLW 9121 "check_setup found unconstrained endpoints or unclocked registers"
}

# Stop at an illegal cell or macro
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 9122 "$violations placement violations"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        utl::error FLW 9123 "macro [$inst getName] is not fixed"
    }
}

# Stop at a supply pin without a net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 9124 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open
        }
    }
}
if {$open > 0} {
    utl::error FLW 9125 "$open supply pins are not connected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
utl::info FLW 9126 "placement checks passed"
