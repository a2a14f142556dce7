source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELL AREA
# Standard cells as synthesized, plus the growth of the flops that become scan flops.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cell_count
    }
}
set scan_growth 0.0
foreach inst [scan_candidates $block] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
}
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [master_area $tap_master]

# OUTLINE
# The outline is frozen, so a netlist that needs more room is a new floorplan
# inside it. The taps are estimated for the report, two per row end and one
# every TAP_DISTANCE in every row.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 ||
    abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "outline $width x $height um is not a whole number of sites and rows"
}
set keepout_size $::env(KEEPOUT_SIZE)
set keepout_area [expr {$keepout_size * $keepout_size}]
set rows [expr {int(round($height / $row_height)) - 2}]
set taps [expr {$rows * (int($width / $::env(TAP_DISTANCE)) + 2)}]

initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform/openRoad/make_tracks.tcl

# EDGE ROWS
# The rails, their via stacks and the cells' own rails are centred on a row's
# edge, so the rows on the south and north die edges would put them past the
# outline. These two rows are removed, and the grid follows the remaining rows.
set die [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
        odb::dbRow_destroy $row
    }
}

# KEEP-OUT
# The tile's monitor sits here: no cells and no M1 to M4 wires.
set keepout_x [expr {$::env(KEEPOUT_X) * $width}]
set keepout_y [expr {$::env(KEEPOUT_Y) * $height}]
set half [expr {$keepout_size / 2.0}]
set ko_box [list [expr {round(($keepout_x - $half) * $dbu)}] [expr {round(($keepout_y - $half) * $dbu)}] \
                 [expr {round(($keepout_x + $half) * $dbu)}] [expr {round(($keepout_y + $half) * $dbu)}]]
lassign $ko_box ko_x1 ko_y1 ko_x2 ko_y2
set blockage [odb::dbBlockage_create $block $ko_x1 $ko_y1 $ko_x2 $ko_y2]
foreach name $::env(KEEPOUT_LAYERS) {
    odb::dbObstruction_create $block [[$db getTech] findLayer $name] $ko_x1 $ko_y1 $ko_x2 $ko_y2
}

# Rows through the keep-out are split around it, so that no rail or tap lands
# inside. The cut is one row height wider on every side: a rail just outside the
# keep-out would break the spacing to its M1 blockage and be trimmed away.
set margin [$site getHeight]
lassign [list [expr {$ko_x1 - $margin}] [expr {$ko_y1 - $margin}] [expr {$ko_x2 + $margin}] [expr {$ko_y2 + $margin}]] \
    cut_x1 cut_y1 cut_x2 cut_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} {
        continue
    }
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set x_start [$box xMin]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x1 - $x_start) / $step}]
    set east_start [expr {$x_start + int(ceil(double($cut_x2 - $x_start) / $step)) * $step}]
    set east_sites [expr {($x_end - $east_start) / $step}]
    odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
}

# REPORT
set placed_util [expr {100.0 * ($cell_area + $scan_growth + $taps * $tap_area + $macro_area) / ($width * $height - $keepout_area)}]
puts [format "outline: %.3f x %.3f um, core %.0f um2, keep-out centre (%.1f, %.1f) um" \
          $width $height [expr {$width * $height}] $keepout_x $keepout_y]
puts [format "area: cells %.1f um2 (%d), scan growth %.1f, taps %.1f (%d), macros %.1f (%d)" \
          $cell_area $cell_count $scan_growth [expr {$taps * $tap_area}] $taps $macro_area $macro_count]
puts [format "figures: util_pct %.2f cells %d" $placed_util $cell_count]

write_stage
