# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M7 is the top of the stack and carries the block pins, where the SoC lands
# its bumps on a 50 um grid, in rows at y = 25 + 50k. M7 straps are at the
# widest width the layer allows. M6 and M7 each stay under 30% of their
# tracks.
# Every bump row has one M6 strap of each net within 0.25 um of it, so that
# the bump's current goes down at once into M6 rather than along a single
# M7 strap first. The offset puts the VSS strap at 24.752 um and the pitch is
# 50/12 um, so the pair straddles each row. Wider M6 straps cannot both sit
# that close, and a strap 0.3 um off the row added 3 mV of drop.
# M6 alone carries current across the SRAM band, and its share is capped,
# so wide M5 straps every 2.7 um take more of the vertical spread, each with
# its own via stack down to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.08 -pitch 4.1667 -offset 2.8385
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays put cuts 34 nm apart where the rules want 45 nm, so
# the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# The SRAM supply pins are horizontal M4 bars across the whole macro, 0.096 um
# high, so each crossing with an M5 strap holds one row of cuts. The M5
# straps over each macro are 1.2 um wide to double those cuts, which took the
# worst SRAM from 21.1 to 17.1 mV of drop on VSS; with 0.6 um straps the
# SRAMs were the worst points of both rails.
# The core grid already places the M6-M7 arrays over the macros. An M6-M7
# connect here only adds single-row arrays along the strap edges, 2 nm from
# those cuts, which breaks V6 cut spacing, so the SRAM grid has none.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 1.2 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
