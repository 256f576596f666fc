source [file dirname [info script]]/read_kit.tcl

set out $::env(OUT)
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 at half the kit pitch and M7 at twice its density over the whole core, with
# wide M8 and M9 straps that the bumps land on. At the kit pitch with denser straps over the QR band only, the
# clock-tree buffers dropped 2.7% at 1.25 times the power virus, deepest in the east, away from that band
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the core's M5 straps cross each macro's M4 supply pins. The core grid draws no via inside a macro's
# halo, and the rows stop 0.54 um short of a macro's top and bottom edges (the tap halo of the floorplan),
# so the halo must be narrower than that: with 1 um, the row under a macro kept its M1 and M2 rails but
# lost every M2 to M5 via along the macro's width, and its cells dropped twice as far as any others
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256} -orient {R0 MY} \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/pdn.odb
