# POWER GRID
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH PITCH
# The block's share of the static drop is 2% of the supply (14 mV at 0.7 V),
# measured from its M9 pins. The macros draw 16 x 3 mW, about 2 W/mm2 over the
# block; with the logic we take 3 W/mm2, 4.3 uA/um2. An M8 strap of width w
# between M9 straps at pitch p9, collecting a band of pitch p8, drops
# J p8 p9^2 / 8 x Rsq / w, with Rsq 0.4 ohm. At w = 1.6 um, p8 = 17.28 um and
# p9 = 21.6 um that is 1.1 mV. The M7 straps (0.544 um at 10.8 um) between
# M8 straps add 1.6 mV, so the rails, the M5 straps and the via stacks keep
# more than 10 mV. The flow's own analysis (slow corner, 0.63 V, default
# activity, 82 mW) found the drop in the macro row, where M5 has no M6 strap
# to climb to: 58 mV with M5 at 10.8 um, 25 mV once M5 climbs straight to M8,
# and 12 mV with M5 at 5.4 um as well and the stacks held to six cuts a side.
# The sign-off workload draws 7.2 mW per macro from the macro's view, not 3,
# and that grid then dropped 16.3 mV at the macros (2.3%) against 7.7 mV at
# the cells. The macros' current runs along the M8 strap to their M5 straps,
# so M9 is halved to 10.8 um and the macro M5 straps are widened.
set mesh_pitch_m8 17.28
set mesh_pitch_m9 10.8

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $mesh_pitch_m8 -offset [expr {$mesh_pitch_m8 / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $mesh_pitch_m9 -offset [expr {$mesh_pitch_m9 / 2}]

# M6 straps stand only in the north and south bands. Over the macro row M6 is
# the only horizontal signal layer, and the write nets and the crossing
# operand wires need all of it.
lassign [floorplan::core_box] core_x0 core_y0 core_x1 core_y1
lassign [floorplan::macro_row] row_bottom row_top
set band_pitch 5.4
set south_straps [expr {int(($row_bottom - $core_y0 - $floorplan::macro_halo - 1.0) / $band_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset [expr {$band_pitch / 2}] \
  -number_of_straps $south_straps
set north_offset [expr {$row_top - $core_y0 + $floorplan::macro_halo + 1.0}]
set north_straps [expr {int(($core_y1 - $core_y0 - $north_offset) / $band_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $band_pitch -offset $north_offset \
  -number_of_straps $north_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays within the deck's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# In the macro row M5 meets no M6 strap, so it climbs to M8 through stacked
# vias. Unlimited, their M6 and M7 pads take the full 1.6 um of M8, over M6's
# 640 nm width limit (M6.W.2), so the arrays are held to six rows and columns,
# with the cut pitch that keeps V6 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 6 -max_columns 6 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The register files have M4 supply rails across their width. M5 straps over
# each macro join them and climb to the M8 mesh through stacked vias. The
# macro's current runs up to 10 um along them from the nearest M8 strap, so
# they are 0.408 um wide, the widest M5 below the deck's 480 nm limit that
# pdngen takes. The kit has no via rule for that width, so the V4 arrays get
# a cut pitch that keeps the deck's 33 nm spacing.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $floorplan::macro_master \
  -halo [lrepeat 4 $floorplan::macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.408 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid regfile -layers {M4 M5} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M5 M8} -max_rows 6 -max_columns 6 -cut_pitch 0.078
