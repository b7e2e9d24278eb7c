# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps in the arm and channels, and the mesh over the whole die, whose M9 straps are the supply pins
# Vias above M6 need a wider cut pitch than pdngen's own, for the V6 and V8 spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M6 straps. The top routes no signal over them, so their own grid puts M7 straps there
# at half the arm's pitch, in place of the core grid's.
define_pdn_grid -name partition -macro -cells bank_partition -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

# descriptor SRAMs, whose M4 supply pins the M5 straps cross
# Over the SRAMs the M5 straps are wide and close, so that each crossing of the arm's M6 straps takes a via of seven
# cuts. The core grid's 0.12 um straps take two, too few for the SRAMs' current. The halo is half the 1.97 um gap
# between the SRAMs, because where two halos overlapped the north SRAM's lowest VSS rail got no via.
define_pdn_grid -name descriptor -macro -cells fakeram7_64x28 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid descriptor -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 0.3
add_pdn_connect -grid descriptor -layers {M4 M5}
add_pdn_connect -grid descriptor -layers {M5 M6}
