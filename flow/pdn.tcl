# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 runs along the rails, so a stack from a rail straight to M9 would short
# to every M8 strap of the other net above it. The rails are fed through M5
# straps instead. Their stacks to M8 pass V6, whose cuts need 0.34 um in x,
# and keep to four rows of cuts, because an M6 pad as tall as the 1.6 um M8
# strap breaks the deck's 0.64 um limit on M6 width.
set top_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $top_pitch -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $top_pitch -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}

# The SRAM routing views define a V4 pin via whose M4 patch is 0.17 um tall,
# and the grid generator took it for every rail stack, which cost M4 half of
# its tracks under each M5 strap. Built here instead, the stack's M4 patch is
# one track tall and sits on a track.
add_pdn_connect -grid core -layers {M2 M5} -dont_use_vias {VIA45_SRAM_PIN.*} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LINE-BUFFER MACROS
# They lie on their side, so their M4 supply pins run north-south under the
# M8 straps, and at a 5.4 um pitch each net has a strap over every macro.
# The grid's halo stays inside the rows' halo, so that the rails next to a
# macro keep their M5 straps.
define_pdn_grid -name line_buffers -voltage_domains CORE -macro \
  -cells fakeram7_2048x39 -halo 0.54
add_pdn_connect -grid line_buffers -layers {M4 M8} -cut_pitch {0.34 0.114} -max_rows 4

# RESPONSE BANKS
# Upright, their M4 supply pins run along the M8 straps, so M5 straps across
# them carry the supply up. The straps keep 1.3 um from the pin edge, where
# their stacks would block the signal pins.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells fakeram7_256x32 -halo 0.54
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 2.82 -offset 1.3 \
  -number_of_straps 2
add_pdn_connect -grid banks -layers {M4 M5}

# Over the banks M6 is the only free horizontal layer, so their stacks keep to
# two rows of cuts.
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.114} -max_rows 2
