# Bank partition power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay M1 and M2 rails, M5 and M6 straps
# The M6 straps are the partition's supply pins, where the top's via stacks land. M5 runs
# at 2.16 um rather than the usual 5.4, since the via stacks from the rails up to M5 set
# most of the drop in the logic band, and a 6 um channel mouth needs three of them a rail.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross each macro with dense M5 straps down to its M4 supply pins
# A tag macro is only 6 um wide, so the pitch is 1.35 um to give it four pairs. The
# offsets keep every strap either wholly on the pins' span or clear of it, so that each
# crossing gets its full via. The small halo keeps the core straps that run beside a
# macro in its channel.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -halo {0.5 0.5 0.5 0.5} \
    -cells fakeram_256x64
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.4
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}

define_pdn_grid -name tag_macros -voltage_domains CORE -macro -halo {0.5 0.5 0.5 0.5} \
    -cells fakeram_32x46
add_pdn_stripe -grid tag_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}
