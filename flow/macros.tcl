source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# FIND THE MACROS
source $::env(FLOW_DIR)/srams.tcl

# COLUMN ORDER
# One macro row, west to east, for its banks 0 to 3. SRAM pins are on the west
# edge, so even columns are mirrored (MY, pins east) and odd ones are not (R0):
# each pair of columns faces one logic channel, and neighbouring pairs stand back
# to back. A bank's tag and first sharer face one channel, its second sharer backs
# onto one of them, and each waiter column holds two banks' waiter SRAMs, the
# first named on top.
set row_pattern {
    {tag 0} {sh0 0}
    {sh1 0} {wtr 0 1}
    {tag 1} {sh0 1}
    {sh1 1} {sh1 2}
    {tag 2} {sh0 2}
    {wtr 2 3} {sh1 3}
    {tag 3} {sh0 3}
}
set columns [llength $row_pattern]
set pairs [expr {$columns / 2}]
set rows {{0 1 2 3} {4 5 6 7}}   ;# upper row, lower row

# Sites in x, and in y a common multiple of the row height and the M4 pitch,
# so that every SRAM pin lies on an M4 track.
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set grid_y [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
proc snap_up {value grid} {
    return [expr {int(ceil(double($value) / $grid)) * $grid}]
}
proc snap_down {value grid} {
    return [expr {int(floor(double($value) / $grid)) * $grid}]
}

# Column widths with the gap to the next column, rounded up to whole sites.
# Columns that stand back to back are apart by at least the gap.
set macro_gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set column_width {}
foreach column $row_pattern {
    lappend column_width [snap_up [expr {[[$sram(0,[lindex $column 0]) getMaster] getWidth] + $macro_gap}] $site_width]
}

# KEEP-OUT CHANNEL
# The channel that holds the keep-out splits a row in two groups: the west group
# is packed from the core's west edge and the east group from its east edge, each
# with even channels. The split with the widest narrow channel is taken.
set blockage [lindex [$block getBlockages] 0]
set ko [$blockage getBBox]
set strip [expr {round($::env(KEEPOUT_STRIP) * $dbu)}]
set west_room [expr {[$ko xMin] - $strip - [$core xMin]}]
set east_room [expr {[$core xMax] - [$ko xMax] - $strip}]
set best_split -1
set best_channel -1
for {set split 0} {$split < $pairs} {incr split} {
    set west_width 0
    set east_width 0
    for {set i 0} {$i < $columns} {incr i} {
        if {$i <= 2 * $split} {
            incr west_width [lindex $column_width $i]
        } else {
            incr east_width [lindex $column_width $i]
        }
    }
    set west_channels $split
    set east_channels [expr {$pairs - 1 - $split}]
    if {$west_width > $west_room || $east_width > $east_room} {
        continue
    }
    set west_channel [expr {$west_channels ? ($west_room - $west_width) / $west_channels : 1e9}]
    set east_channel [expr {$east_channels ? ($east_room - $east_width) / $east_channels : 1e9}]
    set narrow [expr {min($west_channel, $east_channel)}]
    if {$narrow > $best_channel} {
        lassign [list $split $narrow $west_channel $east_channel] best_split best_channel channel_west channel_east
    }
}
if {$best_split < 0 || $best_channel < $::env(CHANNEL_MIN) * $dbu} {
    error [format "macro rows do not fit: narrowest channel %.2f um, least %.2f um" \
               [um $best_channel] $::env(CHANNEL_MIN)]
}
set channel_west [snap_down $channel_west $site_width]
set channel_east [snap_down $channel_east $site_width]

# COLUMN POSITIONS
set column_x {}
set x [$core xMin]
for {set i 0} {$i <= 2 * $best_split} {incr i} {
    lappend column_x $x
    incr x [lindex $column_width $i]
    if {$i % 2 == 0} {
        incr x $channel_west
    }
}
set west_end [expr {[lindex $column_x end] + [lindex $column_width [expr {2 * $best_split}]]}]
set east_x {}
set x [snap_down [$core xMax] $site_width]
for {set i [expr {$columns - 1}]} {$i > 2 * $best_split} {incr i -1} {
    incr x -[lindex $column_width $i]
    set east_x [linsert $east_x 0 $x]
    if {$i % 2 == 1} {
        incr x -$channel_east
    }
}
set column_x [concat $column_x $east_x]
set east_start [lindex $column_x [expr {2 * $best_split + 1}]]
if {$west_end > [$ko xMin] - $strip || $east_start < [$ko xMax] + $strip} {
    error "the keep-out channel does not hold the keep-out and its strips"
}

# PLACE
set macro_height [[$sram(0,tag) getMaster] getHeight]
set waiter_height [[$sram(0,wtr) getMaster] getHeight]
set waiter_step [snap_up $waiter_height $grid_y]
set row_pitch [snap_up [expr {max($macro_height, $waiter_step + $waiter_height)}] $grid_y]
set row_y [list [expr {[$core yMin] + $row_pitch}] [$core yMin]]
proc place {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
foreach banks $rows y $row_y {
    for {set i 0} {$i < $columns} {incr i} {
        set orient [expr {$i % 2 ? "R0" : "MY"}]
        set column [lindex $row_pattern $i]
        set role [lindex $column 0]
        set x [lindex $column_x $i]
        if {$role eq "wtr"} {
            set upper [lindex $banks [lindex $column 1]]
            set lower [lindex $banks [lindex $column 2]]
            place $sram($lower,wtr) $x $y $orient
            place $sram($upper,wtr) $x [expr {$y + $waiter_step}] $orient
        } else {
            place $sram([lindex $banks [lindex $column 1]],$role) $x $y $orient
        }
    }
}

# CHECKS
set array_top [expr {[lindex $row_y 0] + $row_pitch}]
set north_band [um [expr {[$core yMax] - $array_top}]]
if {$north_band < $::env(NORTH_BAND_MIN)} {
    error [format "north band of %.1f um is under %.1f um" $north_band $::env(NORTH_BAND_MIN)]
}
if {[$ko yMin] < [lindex $row_y 0] || [$ko yMax] > $array_top} {
    error "the keep-out is not within the upper macro row"
}
set boxes {}
foreach key [array names sram] {
    set box [$sram($key) getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro [$sram($key) getName] lies outside the core"
    }
    if {[$box xMax] > [$ko xMin] && [$box xMin] < [$ko xMax] && [$box yMax] > [$ko yMin] && [$box yMin] < [$ko yMax]} {
        error "macro [$sram($key) getName] overlaps the keep-out"
    }
    foreach other $boxes {
        lassign $other x1 y1 x2 y2 other_name
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            error "macro [$sram($key) getName] overlaps $other_name"
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$sram($key) getName]]
}

# HALOS AND TAPS
# Rows are cut around the macros with a halo, and each row piece gets taps.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# REPORT
puts [format "channels: west %.2f um, keep-out channel %.2f to %.2f um, east %.2f um, north band %.1f um" \
          [um $channel_west] [um $west_end] [um $east_start] [um $channel_east] $north_band]
for {set bank 0} {$bank < $::env(NUM_BANKS)} {incr bank} {
    set line "bank $bank:"
    foreach role {tag sh0 sh1 wtr} {
        set inst $sram($bank,$role)
        append line [format " %s %s (%.2f, %.2f)" $role [$inst getOrient] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
    }
    set distance 0
    foreach role {sh0 sh1} {
        set distance [expr {max($distance, abs([pin_x $sram($bank,wtr)] - [pin_x $sram($bank,$role)]))}]
    }
    puts [format "%s, waiter to sharer pins %.1f um" $line [um $distance]]
}
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
        incr tap_count
    }
}
puts "taps: $tap_count"

write_stage
