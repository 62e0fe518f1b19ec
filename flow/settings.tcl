# tge flow settings, by stage (um unless named otherwise)

# constraints
# Every stage closes the layout against the 1.1 GHz grade's func constraints. A layout that meets
# 0.909 ns with the grade's port budgets also meets tge_func.sdc at 1.0 GHz, which stays tge's own
# sign-off constraints.
set flow_sdc tge_1g1_func.sdc

# floorplan
set floorplan_utilization 0.48
set floorplan_aspect_ratio 1.4
# The outline, fixed at RTL freeze (doc/plan.rst, Outline): 48% of the 18,596.7 um2 of cells and
# macros measured after the scan swap at that freeze, at 1.4:1. Later growth may take the
# utilization of the frozen core up to the limit below.
set frozen_die_width 235.494
set frozen_die_height 168.210
set floorplan_utilization_limit 0.50
set core_margin 1.08
set west_strip_width 24.0
set center_gap_width 20.0
set east_margin_width 6.0
# Global placement keeps the gap between the macro rows free (a soft blockage), because every
# south-row read data bit and every north-row address crosses it.
set macro_row_gap 6.0
set back_to_back_gap 0.54
set staging_gap 6.0
set south_band_height 14.0
set staging_channel_width 10.0
set pending_channel_width 6.0
set macro_halo_x 1.5
set macro_halo_y 1.0
set north_band_min_height 5.0
# the ring fence spans the west strip from this fraction of the core height to its top, above
# core_clk and below the ring pins
set ring_fence_bottom 0.70


# pins
set pin_file flow/pins/tge.pins
set pin_length 0.192

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M1 M2 M5 M6 M8 M9}

# M7 tracks kept for the cluster's L1 fill bus: 4 of every 12 tracks, over the whole die
set reserved_layer M7
set reserved_tracks 4
set reserved_period_tracks 12

# power grid
set followpin_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.376
set m5_stack_rows 8
# Macro grid: a VDD and VSS pair of M5 straps in every free M7 column over a macro, one M7 stripe
# period (12 x 0.064 = 0.768 um) apart, so a fakeregfile_32x46 (rails 5.888 um long) gets 7 pairs,
# a fakeregfile_64x64 (8.168 um) 10 and a fakeram_256x64 (16.624 um) 20 or 21. The straps take the
# next width of the M5 width table, and their stacks two columns of cuts (0.132 um pads), which
# puts the two pads at 0.274-0.406 and 0.562-0.694 um from a reserved stripe's left edge, inside
# the free column from 0.256 to 0.736 um.
set macro_strap_periods 1
set macro_strap_width 0.216
set macro_stack_columns 2
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 10.752

# placement
set place_density 0.55
set tap_distance 25

# scan: seven chains on core_clk in bands from south to north, one on ring_clk
set scan_core_chains 7
set scan_strip_width 6.0
