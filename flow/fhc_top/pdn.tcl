source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
read_db $build_dir/2_floorplan.odb

# supplies, on cells, srams and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the band, M5 straps, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M8 at the M9 pitch, 1.6 um wide with 0.4 um between the rails, placed so that both the VSS and
# the VDD strap lie over the 5 um gap between the partition row and the SRAMs (y = 136.7 to 138.3
# and 138.7 to 140.3 um) and no strap over the core clock's spine in the band's lowest rows. At
# offset 3.0 the VSS strap nearest the band's south edge lay over the partitions, and the band's
# first rows reached the next one through 9 um of M5 (runs record 35: the worst VSS drop, 1.51%,
# along the whole row at y = 139.3 um). Halving the pitch instead put two lines of M5-to-M8 via
# stacks into that gap: the global route took the spine round them over the partitions (the net
# from clk_trunk_1_1 ran to y = 4 um and back, 173 ps of wire at SS), the core clock's taps came
# 313 to 693 ps late at the slow corner, and the route needed all 30 rounds against overflow, 41
# minutes (runs record 36). At 1.6 um spacing with only the VSS strap over the gap, the VDD strap
# lay over the band's first rows and sign-off read a VDD drop of 2.05% at (629.2, 139.1) um, in the
# gap at the section-table SRAMs (runs record 37).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 12.0 -offset 4.42
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The M6 and M7 pads of a stack span the M8 strap's width, and M6 may be at most 640 nm high
# (M6.W.2): seven rows of cuts make a pad 0.53 um high.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# srams: M5 straps over their M4 supply pins, joined up to the mesh
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

# partitions: their M5 supply pins straight up to the M8 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fhc_lane
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb
