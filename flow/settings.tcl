# Flow settings

# Kit
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M4-M7

# Resistance of one via cut in ohm, as sign-off takes it, since the technology LEF gives none
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Floorplan
set utilization 0.54
set utilization_tolerance 0.02
set aspect_ratio 1.5

# Outline fixed at RTL freeze from the scan netlist: (5,260.9 + 2,498.0) um2 / 0.54 + 1,200 um2 of keep-out
# gives 101.88 um of height at 1.5 to 1, rounded to eight-row steps (2.16 um) so that the scratchpad's M4 pins
# stay on track.
set core_width 152.28
set core_height 101.52
set keepout_width 40.0
set keepout_height 30.0
set channel_width 18.4
set macro_halo 2.0

# Macro sites: lower-left corner in um and orientation. The scratchpad banks run along the north edge, each pair
# facing its 18.4 um channel, and the program memory pair faces its channel in the south-west corner.
set macro_sites {
    u_scratchpad.u_bank0_low.u_macro  {0.0 79.92 MY}
    u_scratchpad.u_bank0_high.u_macro {35.12 79.92 R0}
    u_scratchpad.u_bank1_low.u_macro  {51.84 79.92 MY}
    u_scratchpad.u_bank1_high.u_macro {86.96 79.92 R0}
    u_fetch.u_program_low.u_macro     {0.0 0.0 MY}
    u_fetch.u_program_high.u_macro    {35.12 0.0 R0}
}
set macro_counts {fakeram7_128x64 4 fakeram_256x64 1 fakeram7_256x32 1}
set macro_orients {R0 MY}
# Scratchpad as four half-bank macros, with the sliver between the east bank and the keep-out blocked for cells
set scratch_plan halves
set block_sliver 1
# Channel width between two facing macros that the floorplan check holds, in um
set channel_band {16.0 20.0}
set row_min_width 14.0
set tap_distance 25.0

# Pins
set pin_layers {west M4 east M4 south M5}
set pin_pitch 0.48
set west_pin_pitch 0.48
set east_pin_pitch 0.48
set south_pin_pitch 2.0

# Power grid: layer width spacing pitch offset
set straps {
    M5 0.120 0.072 5.4 0.300
    M6 0.288 0.096 5.4 0.513
    M7 0.544 4.856 10.8 1.000
    M8 1.600 2.400 8.0 1.000
    M9 1.600 2.400 8.0 2.000
}
set via_cut_pitch {M6 0.08 M8 0.114}

# Scan
set scan_chains 8
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_column_width 4.0

# Spare cells: one cluster on each point of a 19.008 x 17.28 um grid (352 sites, 64 rows), and one more in the
# middle of each grid square that holds at least 24 registers of the operand network and the multiplier
set spare_pitch {19.008 17.28}
set spare_origin {9.504 8.64}
set spare_dense_units {u_operand_net.* u_complex_mul.*}
set spare_dense_registers 24
set spare_cluster {
    NAND2x1 2
    NOR2x1 2
    INVx2 2
    BUFx4 1
    AO21x1 1
    AO22x1 1
    XOR2x1 1
    SDFHx1 1
    ICGx1 1
}
set spare_vt R
set spare_tie TIELOx1
set spare_ties 2
set spare_rows 3
set spare_search 4.0

# Placement
set place_density 0.62
set padded_masters {}
set padding_sites 1
set routability_driven 1
set routability_target {}
set buffer_cell BUFx4_ASAP7_75t_R
set max_fanout 32

# Global route: the share of each layer held back for the detailed router, most on the pin-access layers. Only M5
# to M7 cross the scratchpad macros, and M6 alone runs east-west over them, so the upper layers keep most of their
# tracks.
set route_adjustments {M2 0.40 M3 0.30 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
