# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Only the rails, the M5 ties and the via stacks to the mesh lie below M8, so M6 and M7 stay free for signals. M8 and
# M9 carry no signal, so their straps are 2 um wide at the closest spacing that the kit allows them (1 um beside a
# strap). The M9 straps of both rails alternate every 3.125 um, so that every 16 um bump pad covers three straps of
# its own rail in each column. M8 has a strap of each rail every 5.4 um, which puts a via stack on every M5 crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.5275

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches wider than pdngen's default arrays keep V6 and V8 apart by the deck's spacing. A 1.6 um strap over a
# 0.12 um one gave a stack of 20 rows whose M6 pad stood 1.536 um tall, over M6's maximum vertical width of 640 nm
# (M6.W.2, run 11). Seven rows stand 0.522 um, so the grid gets more stacks rather than taller ones.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps cross every macro's M4 supply pins and rise to the core grid's M8 by the same via stacks.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

pdngen
