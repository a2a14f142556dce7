if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "check_port_buffers: FAIL, no DEF (usage: CHECK_DEF=DEF openroad -exit -no_init scripts/check_port_buffers.tcl)"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# PORTS
# An input must drive exactly one buffer and an output must be driven by
# exactly one, with nothing else on the port net. Inputs that drive nothing
# are unused flit bits and pass.
set buffered 0
set unused 0
set failures {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set pins [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $pins] == 0 && $direction eq "INPUT"} {
        incr unused
        continue
    }
    if {[llength $pins] != 1} {
        lappend failures "$name ([llength $pins] cell pins on its net)"
        continue
    }
    set pin [lindex $pins 0]
    set master [[$pin getInst] getMaster]
    set wanted [expr {$direction eq "INPUT" ? "INPUT" : "OUTPUT"}]
    if {![string match BUF* [$master getName]] || [[$pin getMTerm] getIoType] ne $wanted} {
        lappend failures "$name ([[$pin getInst] getName]/[[$pin getMTerm] getName] of [$master getName])"
        continue
    }
    incr buffered
}

if {[llength $failures]} {
    puts "check_port_buffers: FAIL, [llength $failures] ports without a buffer of their own in $::env(CHECK_DEF):"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "check_port_buffers: PASS, $buffered ports buffered, $unused unused inputs"
