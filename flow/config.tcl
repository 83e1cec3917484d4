# ============================================================================
# config.tcl : layout settings by stage
# ============================================================================

set design_top   danburite_rxb
set thread_count 4

# ============================================================================
# Setup
# ============================================================================

set pdk_ref      $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

set tech_lef  $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef  $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib  $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib  $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules     $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_nom $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rc_rules_min $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Input transition bound of the SRAM address, mask, select, write-enable
# and data pins. The macro's Liberty is characterized up to 0.04 ns, which
# no cell of the kit meets, and declares 0.5 ns as its default maximum
# transition, the bound that the flow holds at every corner.
set sram_input_slew 0.5

# Gate area given to each SRAM input for antenna repair, in um2
set sram_gate_area 0.06

set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set psdu_master sky130_sram_1kbyte_1rw1r_8x1024_8
set sram_masters [list $bank_master $psdu_master]

set dont_use_cells {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__probec_*
    sky130_fd_sc_hd__lpflow_*
}

set site_name  unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# Cells that need a free site on each side against npc.2
set npc_padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# ============================================================================
# Floorplan
# ============================================================================

# Macros on the die's edges and the logic in one region between them (plan
# 13.4). The outline of plan 19 holds the placed netlist at the utilization
# goal: 1.43:1 and within the die area goal.
set die_width   2610.3
set die_height  1823.5
set core_margin 10.0

# Loop filter and guard ring of the synthesizer: no cells, no met1 to met4
set keepout_width  [expr {$die_width / 5.0}]
set keepout_height [expr {$die_height / 4.0}]
set keepout_layers {met1 met2 met3 met4}

set macro_halo 10.0

# Macros by instance: orientation and nominal lower-left corner in um,
# snapped onto the site and row grid. Port 1 (dout1, clk1) faces the logic,
# because every bank read returns after the falling edge. Port 0 (din0,
# clk0) faces the boundary and reaches the logic through the strip of
# margin and halo and the gaps beside the bank. The two turned banks stand
# 215 rows (eleven met5 pitches) apart, so that both lower ground bars lie
# under a met5 strap. Bank b adds to the sum that bank b + 4 (mod 10)
# reads, so each row is folded (4 6 8 2 and 5 7 9 3 west to east) and no
# link of the rings 0 4 8 2 6 and 1 5 9 3 7 spans more than two places.
set macro_places {
    u_bank1.u_sram          R270 20.0    265.68
    u_bank0.u_sram          R270 20.0    850.48
    u_bank5.u_sram          R0   574.88  20.0
    u_bank7.u_sram          R0   1086.66 20.0
    u_bank9.u_sram          R0   1598.44 20.0
    u_bank3.u_sram          R0   2110.22 20.0
    u_bank4.u_sram          MX   574.88  1405.36
    u_bank6.u_sram          MX   1086.66 1405.36
    u_bank8.u_sram          MX   1598.44 1405.36
    u_bank2.u_sram          MX   2110.22 1405.36
    u_psdu_buffer.u_sram    MY   2134.7  665.52
}

# Gaps between two banks of a row are closed by the boundary and carry only
# those banks' pins, so they take no cells, nor does the gap between the
# keep-out and the north row or the rows left between the upper turned bank
# and the keep-out. The gap between the turned banks is filled only up to a
# set density, because the pins of both banks leave through its mouth.
set gap_blockages      1

# Die edge of a bank: the edge within a halo and margin of it, the north
# and south rows before the west edge
proc bank_edge {box dbu} {
    set reach [expr {round(($::core_margin + $::macro_halo + 5.0) * $dbu)}]
    if {[$box yMax] >= round($::die_height * $dbu) - $reach} {
        return north
    }
    if {[$box yMin] <= $reach} {
        return south
    }
    if {[$box xMin] <= $reach} {
        return west
    }
    return none
}
set turned_gap_density 40

# Pins by interface and edge: {ports edge from to} in fractions of the edge.
# The ADC bus enters between the west banks and the south row, the host
# link above the PSDU buffer, and the scan pins below the west banks.
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_groups {
    adc    {clk_adc rst_adc_n adc_i[*] adc_q[*]}  bottom {0.008 0.195}
    agc    {agc_gain[*]}                           bottom {0.198 0.214}
    host   {clk_mac rst_mac_n host_*}              right  {0.625 0.755}
    clock  {clk_core}                              left   {0.7335 0.7475}
    test   {rst_core_n test_mode scan_en clk_scan scan_in[*] scan_out[*]} left {0.020 0.135}
}

# The kit asks for a tap within 15 um of every cell, so taps stand 14 um
# apart
set tap_distance 14.0

# Scan flop for each plain flop of the netlist
set scan_swap {
    sky130_fd_sc_hd__dfxtp_1  sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2  sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4  sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfxbp_1  sky130_fd_sc_hd__sdfxbp_1
    sky130_fd_sc_hd__dfxbp_2  sky130_fd_sc_hd__sdfxbp_2
    sky130_fd_sc_hd__dfrtp_1  sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2  sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4  sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfrbp_1  sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_2  sky130_fd_sc_hd__sdfrbp_2
    sky130_fd_sc_hd__dfrtn_1  sky130_fd_sc_hd__sdfrtn_1
    sky130_fd_sc_hd__dfstp_1  sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2  sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4  sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfsbp_1  sky130_fd_sc_hd__sdfsbp_1
    sky130_fd_sc_hd__dfsbp_2  sky130_fd_sc_hd__sdfsbp_2
    sky130_fd_sc_hd__dfbbp_1  sky130_fd_sc_hd__sdfbbp_1
    sky130_fd_sc_hd__dfbbn_1  sky130_fd_sc_hd__sdfbbn_1
    sky130_fd_sc_hd__dfbbn_2  sky130_fd_sc_hd__sdfbbn_2
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
    sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedfxbp_1
}

# Scan chains by clock domain, stitched by location after global placement
set scan_chains {
    clk_core 14
    clk_adc  1
    clk_mac  1
}
set scan_band_height 100.0
set scan_out_gate    sky130_fd_sc_hd__and2_1
set scan_out_buffer  sky130_fd_sc_hd__buf_4

# ============================================================================
# Spare groups
# ============================================================================

# Two abutting rows a group, with the tie cell kept a site clear of its
# neighbours (plan 14). Every input is tied low but the register's reset,
# which is tied high.
set spare_prefix spare_
set spare_rows {
    {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_4}
    {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
     sky130_fd_sc_hd__conb_1
     sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
     sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2}
}
set spare_high_pins  {RESET_B}
set spare_pitch      175.0
set spare_reach      104.0
set spare_search     40.0
set spare_sample     10.0
set spare_sample_rows 2
set spare_grid_offsets {{75 75} {40 40} {110 110} {40 110} {110 40} {75 40} {40 75} {110 75} {75 110}}
set spare_clearance  10.0
set spare_pin_strip  20.0
set spare_span_slack 6.0

# Groups stand denser in the ingress corner, round the ADC capture
# registers, where the full groups' lattice leaves places at the die's edge
# short of the floorplan check's eight free inverting gates within 150 um
# (plan 19.4). The reserve takes groups of inverting gates alone (16 of them
# and the tie), named spare_rNN, which hold twice a group's inverting gates
# in two thirds of its area, until every place of the box has the check's
# eight within a radius a little short of 150 um.
set spare_reserve_box    {0.0 0.0 740.0 430.0}
set spare_reserve_rows {
    {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
     sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2}
    {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2
     sky130_fd_sc_hd__conb_1
     sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2}
}
set spare_reserve_count  8
set spare_reserve_radius 144.0
set spare_reserve_step   60.0
set spare_inverting      {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2}

# ============================================================================
# Power grid
# ============================================================================

set power_net  vccd1
set ground_net vssd1

set rail_width 0.48

# Straps of met4 run up and down, met5 across. Each pair of met5 straps is
# 3.4 um apart, as are the ground and power bars of met4 along the bottom
# edge of a turned bank, and the met5 pitch divides the row pitch, so every
# bank gets a via row along the full length of both bars.
set met4_width   1.6
set met4_pitch   54.4
set met5_width   1.6
set met5_spacing 1.8
set met5_pitch   53.165

# Ground bar of a turned bank, measured from its lower edge
set bank_ground_bar 2.23

# ============================================================================
# Placement
# ============================================================================

set utilization_goal 0.56

# Target density of global placement. On the outline of plan 19 the spread
# of 0.60 left the placement repair about 5,000 um2 over release 1.5's, from
# longer wires; 0.66 keeps the units closer (plan 19.3, records 2.29)
set place_density    0.66
set recover_power_share 100
set place_keep_resize   0
set sram_output_buffer sky130_fd_sc_hd__buf_4

# Regions of the floorplan with the cells planned there, by instance name.
# The first region whose pattern matches takes a cell.
set regions {
    ingress_corner {u_ingress.*}
    east_strip     {u_host_link.* u_psdu_buffer*}
    south_band     {u_accumulator.* u_bank* {u_correlator.g_half\[1\].*} u_correlator.u_writeback_south.* u_decoder.u_south.*}
    north_band     {u_correlator.* u_correlator_config.* u_sts_generator.* u_leading_edge.* u_decoder.* u_sequencer.* u_config.* u_reset_* u_clock_mux_*}
}

# Region boxes {x0 y0 x1 y1} in um. Macros with their halos and the keep-out
# are taken off each region's area.
set region_box_table {
    ingress_corner {{0.0 0.0 565.0 427.5}}
    south_band     {{565.0 0.0 2610.0 427.5} {0.0 427.5 1900.0 911.75}}
    north_band     {{0.0 911.75 1900.0 1823.5} {1900.0 1395.36 2610.0 1823.5}}
    east_strip     {{1900.0 427.5 2610.0 1395.36}}
}

# Units fenced during placement, each in a strip along its own bank row
# sized from the units' cell area at the utilization goal. Each correlator
# half reads and writes only its own row. The placer closes a fence to all
# other cells, so the bank slices of the row's banks and the buffers at
# their read data pins join it, or they would sit beyond it, 140 um and
# more from their pins.
set region_guides {
    correlator_north  north {{u_correlator.g_half\[0\].*} u_correlator.u_writeback_north.*
                             {u_accumulator.g_bank\[[2468]\].*} {u_bank[2468].*}}
    correlator_south  south {{u_correlator.g_half\[1\].*} u_correlator.u_writeback_south.*
                             {u_accumulator.g_bank\[[3579]\].*} {u_bank[3579].*}}
}

# ============================================================================
# Clock trees
# ============================================================================

set gate_master sky130_fd_sc_hd__sdlclkp_4

# Regional gates stand at the hub. The SRAM wrappers' port gates and their
# two registers hang on the SRAM root instead.
set regional_gate_pattern {u_gate_*}
set sram_side_patterns    {u_bank* u_psdu_buffer.*}
set mux_master  sky130_fd_sc_hd__mux2_4

# At the slow corner a clkinv_16 stage takes about half the time of a
# clkbuf_16 stage, so the trees are built mostly of inverters
set clock_root_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_buffers          {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size     64
set clock_cluster_diameter 500
set clock_max_skew         0.40

# Slew aimed at on register clock pins at the slow corner, so that they
# stay under 150 ps at the typical one. An aim of 0.20 ns left the routed
# insertion at 4.520 ns and 120 to 128 ps at the typical corner.
set clock_max_slew         0.22

# Levels of each leaf tree whose nets take the wide-spacing rule. The upper
# half holds the long wires across the channels and bands.
set clock_ndr_levels       half

# Trunk from the clk_core mux to the gate hub. Stages stand up to 2,000 um
# apart, because the wire adds far less delay than another stage would, so
# that the mux at the port and the hub take two stages (clock plan 5).
set trunk_clock          clk_core
set clock_trunk_cell     sky130_fd_sc_hd__clkinv_16
set clock_trunk_distance 2000.0

# Width from the die's west edge of the window at the clock port that the
# blockage between the upper turned bank and the keep-out leaves open for
# the clock mux and the trunk's first stage
set clock_mux_window 80.0
set clock_hub_clearance  20.0
set scan_clock           clk_scan

# Delay cells ahead of the scan input of the clk_adc and clk_mac muxes, by
# clock, which act in shift mode only (clock plan 7)
set scan_delay_cells {
    clk_adc {
        sky130_fd_sc_hd__clkdlybuf4s50_2
        sky130_fd_sc_hd__clkdlybuf4s50_2
        sky130_fd_sc_hd__clkdlybuf4s50_2
    }
    clk_mac {
        sky130_fd_sc_hd__clkdlybuf4s50_2
    }
}

# Delay cells behind the faster leaf trees, longest first
set clock_pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_16
}
set clock_balance_tolerance 0.03
set clock_latency_samples   150

# Hold slack kept in hand at the fast corner
set hold_margin 0.05

# Shares of the slew and capacitance limits, in percent, that repair keeps
# in hand for the extraction of the routed wires
set slew_margin 20
set cap_margin  30

# ============================================================================
# Global route
# ============================================================================

set signal_layers    met1-met4
set clock_layers     met3-met4
set layer_adjustment 0.20

# ============================================================================
# Clock check
# ============================================================================

set clock_insertion_limit 4.5
set clock_skew_limit      0.6
set gate_spread_limit     0.25
set gated_share_goal      0.90

# ============================================================================
# Antennas and detailed route
# ============================================================================

# Ratio margin in percent kept below the technology's antenna limits
set antenna_margin 30

set route_thread_count 8
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
