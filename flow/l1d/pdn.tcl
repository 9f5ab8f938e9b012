# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine, M7 to M9 over the whole strip
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
# The offset places each strap's centre, so VSS straps on M9 are centred at x = 2.2 + 8k um and VDD
# straps at x = 6.2 + 8k um, with the bump feed points on their east edges.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.2 -starts_with GROUND

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 and V8 arrays break the kit's cut rules, so their pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from M7 straps of their own
# Sign-off draws each partition's power at the middle of every M6 supply pin. With the strip's
# M7 pitch of 10.8 um that current ran up to 6.4 um along the 0.288 um pin, which took 20.3 of
# the 33.4 mV at the partitions on run 14 (runs/top_16_partition_drop.rst). The straps here
# stand 5.4 um apart, with a pair astride each partition's middle, VSS 0.4 um west of it and
# VDD 0.4 um east.
define_pdn_grid -name partitions -macro -cells l1d_bank -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 0.464
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Cross the fill buffer's M4 supply pins with M5 straps of its own, join them to M6 straps
# every 5.4 um, as the partition does over its memories, and feed those from M7 straps at a
# fine pitch
# Sign-off gave each macro about 7.8 mW while the limits counted its power twice, so the column
# drew some 31 mW. On the strip's M6 and M7 pitch of 10.8 um the current ran up to 8 um along
# each M6 strap and 5 um along each M5 strap, and the drop at the macros was 4.9% on VDD and
# 3.5% on VSS. M7 straps alone took VDD to 2.8% and left VSS at 3.5%
# (runs/top_09_repair_volume.rst, runs/top_11_scan_and_grid.rst).
define_pdn_grid -name fill_buffer -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fill_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.4
# Each M6 pair must cross the M5 straps whole: a strap at the macros' top edge met the M5
# ends there with cut-down vias, which bent it (24 of 'M6 may not bend' on run 14).
add_pdn_stripe -grid fill_buffer -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.9
add_pdn_stripe -grid fill_buffer -layer M7 -width 0.544 -spacing 0.256 -pitch 2.4 -offset 0.4
add_pdn_connect -grid fill_buffer -layers {M4 M5}
add_pdn_connect -grid fill_buffer -layers {M5 M6}
add_pdn_connect -grid fill_buffer -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fill_buffer -layers {M7 M8}
