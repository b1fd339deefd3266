# Top level: libraries, outline and settings by stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/flow.tcl
source $flow_dir/common/supply.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl

set design kvf_top
set bank_dir $::env(BANK_DIR)
set block_lefs [list $bank_dir/kvf_bank.lef]
foreach corner {slow fast} {
  set block_libs($corner) [list $bank_dir/kvf_bank_$corner.lib]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Wire estimates from the kit's extraction rules rather than the stock wire
# values alone, so that placement and the tree see the wires that extraction
# will (run top-plan-1)
set estimate_from_rules 1

# Floorplan
# Bank columns repeat every 756 x 0.192 um (bank and an 11.904 um channel), so
# the bank pins and the top's M7 straps line up in every column. The die is
# twice as wide as tall, and the row and south channels take what the two bank
# rows leave of its height.
set bank_columns 4
set bank_rows 2
set column_channel 11.904
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set bank_halo_x 0.54
set bank_halo_y 0.27
set signal_layers M2-M7
set clock_layers M4-M7

# Pins: the wide buses on the south edge in the pin order, west to east; the
# registers, clocks, resets and test on M7 at the north edge, core_clk over
# the channel between the middle two north banks
set south_pin_layer M5
set south_pin_pitch 0.48
set south_pin_size {0.024 0.384}
set south_pin_groups {
  {gth_*}
  {plc_*}
  {atm_*}
  {miss_*}
  {fill_*}
}
set north_pin_layer M7
set north_pin_pitch 0.192
set north_pin_size {0.032 0.512}
set north_pin_groups {
  {ahb_*}
  {fabric_clk fabric_rst_n}
  {core_clk}
  {core_rst_n scan_en test_mode}
  {scan_in* scan_out*}
}
set pin_group_gap 8

# Power grid
set rail_width 0.018
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set m6_m7_cut_pitch {0.34 0.08}
set rail_cut_pitch {0.08 0.08}

# Scan: one chain a scan port; chain k runs through a segment of the top's
# core-domain flops and then through bank k/4's chain k%4, chain 32 through
# the fabric-domain flops alone
set scan_chains 33
set bank_chains 4
set scan_band 2.16
set scan_exclude {}
# A list of patterns: the list keeps the brackets escaped for string match
set scan_no_chain_end [list {*u_sync.stage\[0\]*}]

# Placement
set place_density 0.75
# The global placer's draw. The top's overflow moves by a factor of two or
# more between draws of one netlist, and any change to the RTL redraws it,
# since synthesis optimises across the units, so the top is placed from one
# netlist (eco/placed.patch) and later RTL comes in by ECO. Its draw 3 routed
# to 417 router violations (run top-full-11); draws 2, 3 and 5 of the RTL's
# own netlist gave 10,380 to 16,528 tracks of overflow at the first global
# route, and draw 2 routed to 8,106 (run top-full-13).
set place_seed 3
set place_setup_margin 10
set port_buffer_cell BUFx2_ASAP7_75t_R

# Clock tree
# Clock wires are estimated on M5, and the tree's cells are LVT, as in the
# bank, so that the top's insertion stays near the banks' own.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set cts_setup_margin 5
set cts_hold_margin 5
# Trunk and H-tree: a buffer every third of the way from the north pin to the
# row channel, and delay buffers of about 15 ps to balance the leaves
set clock_trunk_stages 3
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 15.0
# Clocks, resets and test controls, which are no data ports
set clock_port_exclude {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$}

# Repair on the global route: electrical first with a slew margin for the
# detailed route, then setup by sizing alone and hold only where it misses.
# Buffers that setup repair added there took tracks in the crowded south
# channel and tripled the overflow, and hold repair that padded every narrow
# end added 1,343 buffers for 26 ends that missed (run top-plan-1).
set grt_slew_margin 10
set grt_setup_margin 0
set grt_hold_margin 5

# Routing
set route_layer_adjustment 0.25
# M6 and M7 carry long straight buses over the banks with few pins, which
# detailed routing fills with little reserve: at 0.1 the first global route's
# overflow fell from 338,722 to 217,967, nearly all of it in M6 and M7
set route_upper_layers M6-M7
set route_upper_adjustment 0.1
set detail_route_iterations 24

# ECO on the routed database
# The detailed route leaves violations, so the ECO routes again even with no
# net changed, for as many more iterations as the detailed route had
set eco_setup_margin 0
set eco_hold_margin 5
set eco_slew_margin 20
set eco_route_always 1
set eco_route_args [list -droute_end_iter $detail_route_iterations]
# The base top's ECO (eco.tcl) pads hold only at the ends under this margin:
# the detailed route moved the worst hold from +6.8 ps at the global route to
# +3.2 ps (record top-full-14), so the margin leaves room for the new wires.
# Its router is called route_on_calls times, each going on from the wires of
# the last, with new starts while they gain; the count where a call stops
# moves by some hundreds from one call to the next (record top-full-14).
set route_on_hold_margin 8
set route_on_args [list -droute_time_limit 1200]
set route_on_calls 2
# Seeds of the further calls that are kept only where they leave neither more
# violations nor more shorts (kvf_route_trials). At four threads, trials on
# the database of record top-full-14 after its two calls went from 290
# violations and 136 shorts to 101 and 77 in three such calls (record
# top-full-15).
set route_on_seeds {7 11 13 17 19 23}

# Rail stage of the base top (rails.tcl): the cell moves that take current
# off the most loaded M1 rails, written by scripts/rail_moves.py
set rail_moves_file [file join $flow_dir kvf_top rail_moves.tsv]

# Functional patch of the base top (patch.tcl). Setup repair reaches only the
# paths that the patch made, and only those that miss by more than the margin,
# so that they stay clear of the standing worst path (-239.7 ps after the
# detailed route, run top-full-11) while the buffers of a full repair stay
# out of the crowded south channel.
set mend_setup_margin -150

# ECO of the p2m top on the base's final database
# The specification holds the p2m bank's clock insertion within 5 ps of the
# base's at SS and FF (section Revisions), which the top's balance takes as
# it is: the tree is rebalanced only beyond that
set eco_tree_tolerance 5.0
# Bank pins that only the p2m bank reads, which the base layout never timed
set p2m_untimed_pins {fill_page_2m}
