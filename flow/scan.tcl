# Render engine scan flop swap

source flow/setup.tcl
load_stage power
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [$block findBTerm scan_en]
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_en connect $enable_net
}

# Swap every plain flop for the scan flop of the same size and threshold
# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN. Each scan input is tied to the flop's
# own output until the chains are stitched by location, so a shift only holds the flop.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(S?L)$} $master -> edge size vt]} {
        if {[regexp {^DFF} $master]} { lappend kept $master }
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "swapped $swapped flops for scan flops"
foreach master [lsort -unique $kept] {
    puts "kept [llength [lsearch -all $kept $master]] $master without a scan twin"
}
global_connect

save_stage scan
