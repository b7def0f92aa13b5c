# Barograph-ETG flow settings, by stage

set design_top barograph_chip

# Kit views
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_cell RM_IHPSG13_1P_1024x32_c2_bm_bist

set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_ref/sg13g2_io/lef/sg13g2_io.lef \
  $kit_platform/lef/bondpad_70x70.lef \
  $kit_ref/sg13g2_sram/lef/$sram_cell.lef]

set cell_gds [list \
  $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit_ref/sg13g2_io/gds/sg13g2_io.gds \
  $kit_platform/gds/bondpad_70x70.gds \
  $kit_ref/sg13g2_sram/gds/$sram_cell.gds]
set layer_map $kit_platform/sg13g2.map

set corner_libs(slow) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]


# Cells that neither synthesis nor repair may pick. The clock gates are
# instantiated by name, so they stay usable where the RTL and clockgate put them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Synthesis
set clock_period_ps 10000
set icg_cell sg13g2_slgcp_1
set icg_min_flops 4
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set keep_modules {pin_slice}

# Die and core. Pads sit 140 um inside the die edge (seal ring and bond pad),
# are 180 um deep, and the core starts 35 um inside them, so the core is the
# die less 355 um on every side. With 0.728 mm2 of cells after the scan swap and
# 1.122 mm2 of SRAMs, 52% of the core less the keep-out asks for 3.56 mm2: a
# 2590 x 1402 um core (3300 x 2114 um die) with its 280 um keep-out gives 3.55.
set die_width 3300.0
set die_height 2114.0
set pad_offset 140.0
set pad_depth 180.0
set core_gap 35.0
set site_width 0.48
set row_height 3.78

# Pad order, west to east on south and north, south to north on west and east.
# A name in capitals is the signal pad on that port; others are supply pads.
set pads_south {u_pad_vdd_s u_pad_iovdd_s0 P0_CODE[1] P0_CODE[0] P0_FINE[6] P0_FINE[5] P0_FINE[4] P0_FINE[3]
  P0_FINE[2] P0_FINE[1] P0_FINE[0] u_pad_iovss_s FCLK_S u_pad_iovdd_s1 P1_CODE[1] P1_CODE[0] P1_FINE[6]
  P1_FINE[5] P1_FINE[4] P1_FINE[3] P1_FINE[2] P1_FINE[1] P1_FINE[0] u_pad_vss_s}
set pads_north {u_pad_iovss_n0 P2_CODE[1] P2_CODE[0] P2_FINE[6] P2_FINE[5] P2_FINE[4] P2_FINE[3] P2_FINE[2]
  P2_FINE[1] P2_FINE[0] u_pad_iovdd_n FCLK_N P3_CODE[1] P3_CODE[0] P3_FINE[6] P3_FINE[5] P3_FINE[4]
  P3_FINE[3] P3_FINE[2] P3_FINE[1] P3_FINE[0] u_pad_vdd_n u_pad_iovss_n1 u_pad_vss_n}
set pads_west {u_pad_vss_w u_pad_iovdd_w ERROR SCAN_EN TEST_MODE RST_N CLK START SCLK CS_N MOSI MISO
  u_pad_iovss_w u_pad_vdd_w}
set pads_east {u_pad_vdd_e0 u_pad_vss_e0 u_pad_iovdd_e u_pad_iovss_e u_pad_vdd_e1 u_pad_vss_e1}
set east_sites 10

set pad_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70

# Core bands, south to north, in um from the core's edges. Each pin's logic
# (0.176 mm2 after the scan swap) fills its band to 60%: the south pins share the
# core width (1295 um each, 226 um high), the north pins the width west of the
# keep-out (1155 um each, 254 um high).
set south_band 230.0
set north_band 255.0
set macro_halo 10.0
set macro_channel 60.0

# Keep-out for the process and temperature monitor, a fifth of the core height
set keepout_fraction 0.2
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Floorplan utilization target and tolerance, in percent of the core less the keep-out
set target_utilization 52.0
set utilization_tolerance 3.0

# Threads for every OpenROAD stage
set threads 8

# Scan
set scan_flop_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains 4
set scan_in_ports {MOSI CS_N SCLK START}
set scan_out_ports {MISO ERROR P0_CODE[0] P2_CODE[0]}

# Spare cells. Groups stand on a square grid no coarser than spare_pitch, so
# that no standard cell lies more than spare_distance from a group's centre. A
# grid point with no free rows within spare_max_shift lies on a macro and is
# dropped. Groups keep spare_gate_clearance from the spots where the clock tree
# stage puts each pin's gates. Every input is held by a tie cell, at most
# spare_tie_fanout pins a tie.
set spare_distance 200.0
set spare_pitch 260.0
set spare_max_shift 65.0
set spare_gate_clearance 30.0
set spare_cells {inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  a21oi sg13g2_a21oi_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_1 flop sg13g2_sdfrbpq_1}
set spare_tie {sg13g2_tielo L_LO}
set spare_tie_fanout 8

# Stitching. Chain i enters on scan-in port i and ends in the pin region listed
# for it. The SPI clock domain is split between the chains that enter on the SPI
# pads, and the other shared flops go to the chains nearest to them.
set scan_chain_regions {pin1 pin3 pin0 pin2}
set scan_spi_chains {0 1}
set scan_lockup_cell sg13g2_dllrq_1
set scan_strip_width 16.0
set sync_first_stages {*_sync.meta*}

# Power grid. The two rings are wider than 5 um and run far longer than
# 50 um side by side, so the kit's recommended TopMetal2 space for such lines
# (TM2.bR, 5.0 um) sets their spacing; the outer ring keeps its place 30 um
# outside the core.
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 4.0
set top_strap_width 10.0
set top_strap_pitch 150.0
set sram_strap_width 2.8
set sram_strap_pitch 20.0

# Placement
set place_density 0.62
set setup_margin 0.05
set hold_margin 0.05

# Clock tree, as planned in the specification (Clocks). A leaf or branch
# buffer drives at most tree_fanout pins, the kit's fanout limit, and a leaf's
# registers lie within tree_leaf_span (um) in x and in y. Roots go by
# their fanout, so that small gated nets are not faster than large ones. The
# SRAM clock pins lead the registers of their pin, for the macro's input hold of
# up to 0.94 ns at slow, and a lead beyond sram_clock_lead (ns at the slow
# corner) is trimmed.
set tree_fanout 8
set tree_leaf_span 300
set tree_leaf_buffer sg13g2_buf_4
set tree_branch_buffer sg13g2_buf_8
set tree_root_sizes {2 sg13g2_buf_2 4 sg13g2_buf_4 8 sg13g2_buf_8}
set tree_root_buffer sg13g2_buf_16
set tree_repeater_buffer sg13g2_buf_8
set tree_repeater_distance 500
set sram_clock_buffer sg13g2_buf_4
set sram_clock_lead 0.9

# Forwarded-clock branches, one for each edge with the pins whose event
# outputs it clocks, and the port registers' own branches
set fclk_edges {s {0 1} n {2 3}}
set fclk_branch_buffer sg13g2_buf_16
set fclk_gate_stand_in sg13g2_buf_2
set fclk_leaf_buffer sg13g2_buf_8
set port_branch_buffer sg13g2_buf_2
set port_balance_tolerance 0.15

# Latency balancing after the tree: delay cells with their delay (ns at the
# slow corner), and the spread between branches that is left alone
set clock_delay_cells {sg13g2_dlygate4sd1_1 0.40 sg13g2_buf_2 0.15}
set sram_trim_cells {sg13g2_buf_2 0.15}
set clock_balance_tolerance 0.12

# Event output window. Data less FCLK at the pads must stay within 0.55 to
# 5.2 ns. Falling data at the fast corner binds hold and gets this much to spare.
set window_hold_target 0.15
set window_delay_cells {sg13g2_dlygate4sd1_1 0.12 sg13g2_buf_2 0.05}

# Routing. Fill cells carry no decap, which can break M1.b beside signal wires.
set signal_layers {Metal1 Metal5}
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_electrical_margin 20
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_end_iter 64

# Extraction. The kit's rules are nominal, and the slow and fast corners
# scale their capacitance by 1.12 and 0.88, as the sign-off extraction does.
set rcx_rules $kit_platform/rcx_patterns.rules
set corner_rc_scale {slow {1.0 1.12} typ {1.0 1.0} fast {1.0 0.88}}

# Wire capacitance (fF/um) that ECO sessions give nets the routed SPEF does
# not annotate: the kit's signal wire estimate
set eco_wire_cap_per_um 0.17
