# Outline, fixed at RTL freeze: a 1.6:1 die sized for 54% starting utilization of the frozen
# RTL's cells and macros over its core (the specification, section on the outline). The
# flow stops when the cells and macros fill more than 60% of this core, the most that the
# placement density of 0.62 leaves room for.
set die_width 243.648
set die_height 152.28
set core_margin 1.08
set max_start_utilization 0.60

# stripes, one per stream and shift group, west to east
set stripes 4
set lanes_per_stripe 8

# Macros are found by instance name. The stream index picks the stripe, the unit picks the
# tier from the south edge, so each primitive buffer sits above its vertex cache.
set stream_pattern {^g_stream\\?\[([0-9])\\?\]}
set macro_tiers {u_splitter 0 u_primitive_buffer 1}
set descriptor_pattern {^u_patch_tracker}
set stripe_macro_master fakeram7_64x256
set descriptor_macro_master fakeram_32x46

# The macro pins lie on one side edge (M4), so only N and FN are used. Stripes west of the
# centre line put their macros on the stripe's west side facing east (FN), the others the
# mirror image, so the two middle channels meet around the commit unit.
set macro_orientations {N FN}
set macro_halo 2.16
set macro_pin_keepout 8.64
set macro_tier_gap 4.32

# descriptor SRAMs back to back at the centre line, below the control group's registers
set descriptor_depth 21.6
set descriptor_gap 4.32

# pins
set north_pin_layer M5
set west_pin_layer M4
set pin_pitch_tracks 8
set pin_length 0.24
set pin_width 0.024
set west_pin_top_offset 4.32

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_only_layers {M8 M9}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_layers {M1 M2}
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.16 21.6 2.0}
set strap_m8 {1.6 1.0 12.8 2.0}
set strap_m9 {1.6 1.0 12.8 4.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 {0.114 0.114}
# second M8 pairs, offset of the first VDD strap and count: over the vertex caches, over the band
set second_pairs_m8 {8.42 4 110.82 3}
