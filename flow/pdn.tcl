source $::env(FLOW_DIR)/load.tcl

set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
foreach master $::env(MACRO_MASTERS) {
    set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
    if {$strap_pitch + $strap_width > $width} {
        error "M9 straps at $strap_pitch um may miss a net over $master ($width um wide)"
    }
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M9 STRAPS
# Signals route on M1 to M7, so the platform rails on M1 and M2 reach the vertical
# M9 straps through stacked vias. The default via arrays above M6 break the cut
# spacing rules (V6 and V8), so the cuts are spread to 0.114 um, which passes both.
# A stack is two cuts wide, so that it blocks few vertical tracks below M9. The
# strap pitch is under the narrowest SRAM's width less a strap, so every SRAM has
# a strap of each net across it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAM SUPPLY PINS
# Their supply pins are M4 stripes across the whole macro; the M9 straps above
# drop to them through stacked vias.
define_pdn_grid -name srams -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
    -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch 0.114

pdngen -failed_via_report $::env(FLOW_BUILD)/logs/pdn_failed_vias.rpt

# M8 STRAPS
# Horizontal M8 straps run parallel to the rails, so they are narrow and centred
# on rails of their own net, between the stacked vias of the other net. Rails
# alternate VDD (odd row boundaries) and VSS (even ones): 21 rows between straps
# alternate the nets, and the pattern repeats every 42 rows. They are a second
# grid, built after the first, because the grid builder would otherwise look for
# the rails' vias on M8.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set m8_width 0.24
set m8_step [expr {21 * $row_height}]
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid upper -layer M8 -width $m8_width -pitch [expr {2 * $m8_step}] -offset [expr {19 * $row_height}] \
    -spacing [expr {$m8_step - $m8_width}] -starts_with POWER
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114
pdngen

# RC of the strap layers, which the platform leaves without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_stage
