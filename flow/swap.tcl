# Scan flops in place of the plain flops that go on the chains

set from_db 2_spares.odb
source [file dirname [info script]]/open.tcl

proc off_chain {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern [plain_name $name]]} {
            return 1
        }
    }
    return 0
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set db [ord::get_db]
set swapped 0
set report [open $flow_dir/reports/scan_swap.txt w]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master_name -> family drive] || ![dict exists $scan_pairs $family]} {
        continue
    }
    set name [$inst getName]
    if {[off_chain $name]} {
        puts $report "off chain: $name"
        continue
    }
    set scan_family [dict get $scan_pairs $family]
    set scan_master [$db findMaster ${scan_family}_$drive]
    if {$scan_master eq "NULL"} {
        set scan_master [$db findMaster ${scan_family}_1]
    }

    # Keep the name and every connection, then add the enable
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts $report "swapped: $swapped"
close $report
puts "scan: $swapped flops swapped"

write_db $flow_dir/3_swap.odb
