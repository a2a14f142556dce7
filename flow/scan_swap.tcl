source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]

# SCAN ENABLE
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "the top has no scan_en port"
}
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_en connect $enable_net
}

# SWAP
# Each flop is replaced by its scan twin under the same name, with the same D,
# CLK and QN nets. SE goes to scan_en; SI stays open until the chains are stitched.
set swapped 0
foreach inst [scan_candidates $block] {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}

# the scan flops came after the power grid
global_connect

set plain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan: $swapped flops swapped, [llength $plain] left plain: [lsort $plain]"
puts "figures: scan_flops $swapped plain_flops [llength $plain]"

write_stage
