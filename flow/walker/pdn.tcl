# Walker power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and straps
define_pdn_grid -name walker -voltage_domains CORE -pins M6
add_pdn_stripe -grid walker -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid walker -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, so that at least three pairs cross even the
# narrow context register file and feed its M4 bars from both sides.
add_pdn_stripe -grid walker -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid walker -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid walker -layers {M1 M2}
add_pdn_connect -grid walker -layers {M2 M5}
add_pdn_connect -grid walker -layers {M5 M6}

# macros
# The SRAMs bring their supply on M4 bars, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
