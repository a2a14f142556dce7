# COLLAR DISTANCES
source $::env(FLOW_DIR)/srams.tcl
find_collars
set collar_limit 15.0
set worst 0.0
set far_cells 0
foreach key [lsort [array names sram]] {
    set farthest 0.0
    foreach cell $collar($key) {
        set distance [expr {double([pin_distance $cell $sram($key)]) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $collar_limit} {
            incr far_cells
        }
    }
    puts [format "collar of bank %s: %d cells, farthest %.1f um from the pins" \
              [string map {, " "} $key] [llength $collar($key)] $farthest]
    set worst [expr {max($worst, $farthest)}]
}
puts [format "collars: farthest cell %.1f um from its SRAM's pins, %d cells beyond %.0f um" $worst $far_cells $collar_limit]
