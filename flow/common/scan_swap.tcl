# Scan flip-flops in place of plain ones, macros aside

# The kit's scan flip-flop SDFH has the pins of DFFHQN and adds SE and SI, so
# each register is rebuilt under its own name with the same connections. The
# chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 9101 "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Swap every plain rising-edge flip-flop
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        utl::error FLW 9102 "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# Refuse flip-flops left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # SRAMs and hardened partitions have clocked pins too, but are macros.
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        utl::warn FLW 9103 "[$inst getName] ([$master getName]) stays off the scan chains"
        incr plain
    }
}
utl::info FLW 9104 "scan swap: $swapped flip-flops replaced"
if {$plain > 0} {
    utl::error FLW 9105 "$plain flip-flops have no scan twin, so scan would not be full"
}
