# tge flow settings after placement, by stage (um and ps unless named otherwise)

# clock tree
# Clock wires are estimated on M5, whose resistance is well under the platform's clock default.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Leaf nets are routed on the signal layers (M2 and M3 mostly), where a detour of a few times the
# net's length gave 100 ps at TT on 40 um clusters, so the clusters stay small.
set clock_cluster_size 10
set clock_cluster_diameter 20
# The tree builder clusters only nets of about 150 sinks or more, and splits a smaller gated net
# down to this many sinks a buffer. It takes the number from a fanout limit on the design, which the
# tree stage sets for its own session.
set clock_leaf_fanout 10
# It leaves the clock port nets and its last branches unbuffered over up to 120 um, so wires longer
# than this are buffered after it.
set clock_wire_length 60.0
# Registers further than this from their leaf buffer get a buffer of their own.
set clock_leaf_reach 20.0
set clock_leaf_buffer BUFx4_ASAP7_75t_L
# Sign-off's limit on the clock pins at TT. The flow holds every pin of the tree to it.
set clock_slew_limit 60.0

# macro clocks
# The banks are clocked 150 ps before the registers' mean arrival (the plan's early offset).
set bank_clock_offset 150.0
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_buffer_delay 25.0
set macro_clock_gate ICGx8DC_ASAP7_75t_R
set macro_clock_gate_delay 40.0
set macro_clock_wire_delay 0.3
# a tap further than clock_wire_length drives the macro's buffer through this repeater
set macro_clock_repeater BUFx12_ASAP7_75t_L
set macro_clock_repeater_delay 15.0
# free tree nets are looked for within each reach in turn, until one comes within the tolerance
set macro_clock_reach {60.0 90.0 120.0}
set macro_clock_tolerance 40.0

# registers on port paths within this much of the mean clock arrival (5% of the 909 ps period)
set port_register_limit 45.0

# repair after the tree, slow and fast corners
set setup_margin 10.0
set hold_margin 15.0

# global route; detailed routing starts only within 5% of the period
set routing_adjustment 0.25
set route_setup_limit 45.0
# slew and capacitance margin (%) of the design repair after timing repair
set route_slew_margin 10
# Global-route parasitics read some clock pins up to 10 ps below their extracted slew, so the check
# before detailed routing keeps a margin (ps).
set clock_slew_route_margin 5.0

# ECO on the routed database; the hold margin covers the gap between the flow's extraction and
# sign-off's
set eco_hold_margin 10.0

# finishing
# Each Vt flavour has its own implant, so every flavour needs its own filler.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
