# outline
# The 56% holds for the routed engine. Placement adds 5% to the synthesized
# area, and the clock tree and hold repair 11% more (first routed run), so
# the outline is sized for both and the placed engine reads about 50%.
set utilization 0.56
set max_aspect 1.5
set halo 1.0
set placement_growth 1.05
set routing_growth 1.11

# macro pairs and their shared channels
set received_pattern {*received*}
set decision_pattern {*decision*}
set syndrome_pattern {*syndrome*}
set escape_share 0.75
set channel_density 0.6
set hold_buffers_per_input 5

# ports
set pin_layer M5
set min_pin_pitch 0.192

# layers
set signal_layers M2-M6
set clock_layers M4-M6
set max_signal_layer M6

# power grid
set supply_pin_layer M6
# the static drop is estimated at the typical corner's supply, each feed
# point a square about as wide as a supply pin
set ir_supply_volts 0.7
set ir_source_size 0.3
set ir_limit_pct 2.0

# cells
set max_slvt_share 0.32
# as in synthesis: only flops with a scan twin, no latches, and none of
# the weak xp cells, whose pins are hard to reach
set dont_use {*xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDFL*}

# placement
set tap_distance 25
set place_density 0.62
set place_overflow 0.05

# scan
set scan_chains 4
set max_chain_length 1000
set synchronizer_first_stage {*stage1*}

# clock tree
# Clock wires are estimated as M5 wires, on which the tree is routed, and
# not by the platform's mean clock wire, which has over twice the
# resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set memory_clock_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# timing repair, in ps
set setup_margin 10
set hold_margin 20

# fill
# Fill follows the flavour of its neighbours, so each flavour has its own.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# decap
# The column datapath with its rotators and the histogram switch most, and
# the memories draw their current through supply pins that end at their
# sides, so the gaps near both are filled first.
set decap_first {u_column.* u_histogram.*}
set decap_macros fakeram*
set decap_reach 4.0
