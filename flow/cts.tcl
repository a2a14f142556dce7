set ::clock_tree_built 0
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/collars.tcl
source $::env(FLOW_DIR)/clocks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Placement leaves some ports wired straight to logic, and sign-off wants a
# buffer at each.
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis (test_mode), which
# switch in shift mode, so these get a buffer here.
set port_buffer BUFx2_ASAP7_75t_L
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] > 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
            -buffer_name port_buffer -net_name port_buffer
        puts "[get_full_name $port]: buffered"
    }
}

# Later repairs took the buffers off some input ports and hung hold buffers
# on the port net. Every port net that a buffer serves is kept as it is, so
# the buffer stays and can still be resized.
set kept 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        set_dont_touch [get_nets -of_objects $port]
        incr kept
    }
}
puts "$kept port nets kept with their buffers"

# CLOCK GATE AT THE ROOT
# The gate that makes cfg_clk stands beside the switch output, so that its
# branch starts where the core branches do.
set gate [get_cells -of_objects [get_property [get_clocks cfg_clk] sources]]
set root_net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == CLK"]]
set root_driver [[[$block findNet [get_full_name $root_net]] getFirstOutput] getInst]
set gate_inst [$block findInst [get_full_name $gate]]
lassign [$root_driver getLocation] x y
$gate_inst setLocation $x [expr {$y - [[$gate_inst getMaster] getHeight]}]
$gate_inst setPlacementStatus PLACED
puts "clock gate [$gate_inst getName] moved beside [$root_driver getName]"

# SPREAD REGISTER GROUPS
# A group's registers go where their logic pulls them, and some spread over a
# bank or more. Its gate is copied for each part of the group within reach, so
# that each part gets a short tree of its own.
set copies 0
set split 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $gate_inst} {
        continue
    }
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
    if {[llength $loads] < 3 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    set made [split_clock_gate $inst $::env(GATE_SPAN)]
    if {$made > 0} {
        incr split
        incr copies $made
    }
}
detailed_placement
puts "$split register clock gates split, $copies copies added"

# SRAM CLOCK GATES
# Each SRAM's clock gate comes off the tree while it is built and joins it
# again, bank by bank, at a level early enough for the SRAM's hold. The gate
# drives the macro's clock pin alone, so it takes the drive of the buffer that
# stood there and is held beside the pin.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate_inst [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate_inst getMaster] getName]]} {
            error "the clock pin of [$inst getName] is not driven by a clock gate"
        }
        $gate_inst swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
        set pin [$gate_inst findITerm CLK]
        lappend sram_pins $pin
        $pin disconnect
    }
}
detailed_placement
puts "[llength $sram_pins] SRAM clock gates taken off the root"

# TREE
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS)

# The gate is a clock cell, LVT like the tree. The tree builder sizes it, so
# it is swapped back to the LVT cell of that size, and repair leaves it alone.
set gate_master [[$gate_inst getMaster] getName]
regsub {_ASAP7_75t_(SL|R)$} $gate_master {_ASAP7_75t_L} lvt_master
if {$lvt_master ne $gate_master} {
    $gate_inst swapMaster [[ord::get_db] findMaster $lvt_master]
    puts "clock gate [$gate_inst getName] swapped from $gate_master to $lvt_master"
}
set_dont_touch $gate

# SWITCH STAGES
foreach {port stages} [list core_clk $switch_core_stages scan_clk $switch_scan_stages] {
    set removed [shorten_switch_clock $port $stages]
    puts "$port: switch stages clocked from the port buffer, $removed chain buffers removed"
}

# The scan side's enable latch takes scan_clk from the net of its own gate's
# clock input. A latch edge that came earlier or later than the gate's would
# let a reset that clears the latch's input end a scan pulse early.
set latch_clock {}
foreach stage $switch_scan_stages {
    set inst [$block findInst [get_full_name $stage]]
    set output [$inst findITerm Q]
    if {$output eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        foreach input [[$load getInst] getITerms] {
            set net [$input getNet]
            if {![$input isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
                continue
            }
            if {[string match clkbuf_*scan_clk* [[[$net getFirstOutput] getInst] getName]]} {
                lappend latch_clock [$inst findITerm CLK] $net
            }
        }
    }
}
if {[llength $latch_clock] != 2} {
    error "the scan side's enable latch and its gate's scan_clk input were not found"
}
lassign $latch_clock latch_pin gate_net
$latch_pin disconnect
$latch_pin connect $gate_net
puts "switch latch [[$latch_pin getInst] getName] clocked from [$gate_net getName]"
estimate_parasitics -placement

# SRAM CLOCK BRANCHES
insert_root_delay [$block findNet [get_full_name $root_net]] $::env(ROOT_DELAY_BUFFER) $::env(ROOT_DELAY_COUNT)
estimate_parasitics -placement
connect_sram_clocks $sram_pins $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_STEP) $::env(SRAM_CLOCK_LEAD) \
    $::env(SRAM_CLOCK_TRIM)
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC)
estimate_parasitics -placement
report_sram_leads

# REPAIR
# Setup is repaired in functional mode, with scan_en held, and briefly: the
# slow paths need the RTL change. Hold is repaired at both corners with the
# shift paths timed.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -max_passes $::env(CTS_SETUP_PASSES) -skip_last_gasp
read_sdc $::env(ROUTE_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# Collar cells that repair moved or resized go back beside their SRAM.
collar_pull [collar_find $block] $::env(COLLAR_REACH) $::env(MACRO_HALO)
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_sram_leads
clock_figures
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1
set ::figures_timing 1
set ::figures_legal 1
source $::env(FLOW_DIR)/figures.tcl
puts [format "figures: %s hold_ff_ps %.1f %s" $line $::hold_ff $::clock_line]

write_stage
