if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "check_collars: FAIL, no DEF (usage: CHECK_DEF=DEF openroad -exit -no_init scripts/check_collars.tcl)"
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
set dbu [$block getDbUnitsPerMicron]
set limit 15.0

# COLLARS
# The placement holds the collars by the same definition of their cells and distance.
source [file join [file dirname [info script]] .. flow collars.tcl]
set collars [collar_find $block]
if {[dict size $collars] != 32} {
    puts "check_collars: FAIL, [dict size $collars] collars (BIST select registers) found in $::env(CHECK_DEF), 32 wanted"
    exit 1
}

# DISTANCE
# Every cell of a collar, outline to the nearest connected signal pin of its own macro
set failures [collar_report $collars $limit]
if {$failures} {
    puts [format "check_collars: FAIL, %d of %d collars reach beyond %.0f um" $failures [dict size $collars] $limit]
    exit 1
}
puts [format "check_collars: PASS, %d collars within %.0f um of their macro's pins" [dict size $collars] $limit]
