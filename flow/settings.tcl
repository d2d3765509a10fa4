# ============================================================================
# settings.tcl : floorplan, power grid and scan targets
# ============================================================================

# Outline
# Utilization counts the synthesized cells and the SRAMs over the core.
set target_utilization   0.52
set target_aspect        2.5
set shrink_utilization   0.56

# Die and core frozen at RTL freeze, in um
set frozen_width         308.502
set frozen_height        123.390

# SRAMs
set tlb_ram_master       fakeram_256x128
set cache_ram_master     fakeram_256x64
set tlb_back_gap         1.0
set macro_halo           2.0
set axi_pin_margin       4.0

# Shrink strip
# The strip's density is capped so that the shrink moves few cells.
set strip_max_density    25

# Taps
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25

# Pins
set pin_layer_hor        M4
set pin_layer_ver        M5

# Routing
# A quarter of the tracks is held back for the detailed router in the
# placer's own routes. Global routing holds back a quarter of M2 and M3 and
# a tenth of M4 to M7.
set signal_layers        M2-M7
set clock_layers         M4-M7
set top_routing_layer    M7
set routing_adjustment   0.25
set upper_routing_adjustment 0.10

# Power grid
set rail_width           0.018
set m5_width             0.12
set m5_pitch             5.4
set m6_width             0.288
set m6_pitch             5.4
set m7_width             0.544
set m7_pitch             10.8
set v6_cut_pitch         0.078

# Placement
# The cells fill a third of the room beside the SRAMs. At a target of 0.60
# the walkers packed below the walk-cache SRAMs and global routing overflowed
# there, so the target is held near the cells' own share.
# The placer swells cells where its routes use more than the given share of
# the tracks. Scan chains, the scan_en tree and the clock trees come after
# it and raise the horizontal demand by about a third, most in the walker
# band, so the share is held at 0.70.
set place_density        0.50
set place_route_share    0.70

# Scan
set core_chain_count     15
set noc_chain_count      1
set scan_twin            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Spare cells
# Groups stand on a lattice of 34 x 17 um whose rows are offset by half a
# pitch. Holes are then filled until every row's sites lie within the reach
# of each kind, a little under the 20 um that the plan allows.
set spare_pitch_x        34.0
set spare_pitch_y        17.0
set spare_reach          19.8
set spare_search         12.0
set spare_rows {
  {dff_0 SDFHx1_ASAP7_75t_R dff_1 SDFHx1_ASAP7_75t_R tie_0 TIELOx1_ASAP7_75t_R icg ICGx1_ASAP7_75t_L
   xor2 XOR2x2_ASAP7_75t_L xnor2 XNOR2x2_ASAP7_75t_L}
  {inv_0 INVx2_ASAP7_75t_L inv_1 INVx2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L
   nor2 NOR2x1_ASAP7_75t_L tie_1 TIELOx1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
   aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L tie_2 TIELOx1_ASAP7_75t_R
   aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L}
}
