# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The 24-channel part's grid and widths, so M6 and M7 keep its track share.
# The SoC is taken to land its bumps on the M7 straps on a 50 um grid at
# x = 31 + 50i and y = 13 + 50j (five rows, y 13 to 213), which leaves no
# core edge more than 12 um beyond a row or 30 um beyond a column. The M6
# offset puts one strap pair across every bump row, 0.248 um below it as in
# the 24-channel part, so each bump's current goes straight down into M6.
# M5 carries more of the middle band's current than in the 24-channel part,
# so its straps are wider (X16_M5_WIDTH).
set m5_width [expr { [info exists ::env(X16_M5_WIDTH)] ? $::env(X16_M5_WIDTH) : 0.408 }]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.08 -pitch 4.1667 -offset 3.3387
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# As in the 24-channel part: 1.2 um M5 straps over each macro to double the
# cuts onto its M4 supply bars, and no M6-M7 connect of its own.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 1.2 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ENGINE GRID
# Each engine's supply pins are its M6 straps, and it routes nothing on M7,
# so the top's M7 straps run on across the engine and drop onto those pins.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells {dbf_vedge dbf_hedge} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
