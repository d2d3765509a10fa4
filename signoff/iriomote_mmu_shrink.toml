# ============================================================================
# iriomote_mmu_shrink.toml : sign-off configuration of the narrowed outline
# ============================================================================

include = "signoff/iriomote_mmu.limits.toml"
design  = "design.json"

# Layout results of the ECO, against the frozen synthesized netlist
[files]
synth = "build/flow/1_synth/iriomote_mmu.v"
def   = "build/shrink/6_final/iriomote_mmu.def"
gds   = "build/shrink/6_final/iriomote_mmu.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/iriomote_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iriomote_mmu_shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Page offset of every translation port, bits 11:0 of each 48-bit slice
[[allow]]
what   = "unread_input"
names  = [
  "xl_req_vaddr[0]", "xl_req_vaddr[1]", "xl_req_vaddr[2]", "xl_req_vaddr[3]", "xl_req_vaddr[4]", "xl_req_vaddr[5]",
  "xl_req_vaddr[6]", "xl_req_vaddr[7]", "xl_req_vaddr[8]", "xl_req_vaddr[9]", "xl_req_vaddr[10]", "xl_req_vaddr[11]",
  "xl_req_vaddr[48]", "xl_req_vaddr[49]", "xl_req_vaddr[50]", "xl_req_vaddr[51]", "xl_req_vaddr[52]", "xl_req_vaddr[53]",
  "xl_req_vaddr[54]", "xl_req_vaddr[55]", "xl_req_vaddr[56]", "xl_req_vaddr[57]", "xl_req_vaddr[58]", "xl_req_vaddr[59]",
  "xl_req_vaddr[96]", "xl_req_vaddr[97]", "xl_req_vaddr[98]", "xl_req_vaddr[99]", "xl_req_vaddr[100]", "xl_req_vaddr[101]",
  "xl_req_vaddr[102]", "xl_req_vaddr[103]", "xl_req_vaddr[104]", "xl_req_vaddr[105]", "xl_req_vaddr[106]", "xl_req_vaddr[107]",
  "xl_req_vaddr[144]", "xl_req_vaddr[145]", "xl_req_vaddr[146]", "xl_req_vaddr[147]", "xl_req_vaddr[148]", "xl_req_vaddr[149]",
  "xl_req_vaddr[150]", "xl_req_vaddr[151]", "xl_req_vaddr[152]", "xl_req_vaddr[153]", "xl_req_vaddr[154]", "xl_req_vaddr[155]",
  "xl_req_vaddr[192]", "xl_req_vaddr[193]", "xl_req_vaddr[194]", "xl_req_vaddr[195]", "xl_req_vaddr[196]", "xl_req_vaddr[197]",
  "xl_req_vaddr[198]", "xl_req_vaddr[199]", "xl_req_vaddr[200]", "xl_req_vaddr[201]", "xl_req_vaddr[202]", "xl_req_vaddr[203]",
  "xl_req_vaddr[240]", "xl_req_vaddr[241]", "xl_req_vaddr[242]", "xl_req_vaddr[243]", "xl_req_vaddr[244]", "xl_req_vaddr[245]",
  "xl_req_vaddr[246]", "xl_req_vaddr[247]", "xl_req_vaddr[248]", "xl_req_vaddr[249]", "xl_req_vaddr[250]", "xl_req_vaddr[251]",
  "xl_req_vaddr[288]", "xl_req_vaddr[289]", "xl_req_vaddr[290]", "xl_req_vaddr[291]", "xl_req_vaddr[292]", "xl_req_vaddr[293]",
  "xl_req_vaddr[294]", "xl_req_vaddr[295]", "xl_req_vaddr[296]", "xl_req_vaddr[297]", "xl_req_vaddr[298]", "xl_req_vaddr[299]",
  "xl_req_vaddr[336]", "xl_req_vaddr[337]", "xl_req_vaddr[338]", "xl_req_vaddr[339]", "xl_req_vaddr[340]", "xl_req_vaddr[341]",
  "xl_req_vaddr[342]", "xl_req_vaddr[343]", "xl_req_vaddr[344]", "xl_req_vaddr[345]", "xl_req_vaddr[346]", "xl_req_vaddr[347]",
]
reason = "a translation returns only the physical page, so the page offset VA[11:0] of each port is never read"

# Page-table entry bits that no walk reads
[[allow]]
what   = "unread_input"
names  = [
  "axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]",
  "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]",
  "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]",
  "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]",
  "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]",
  "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]",
  "axi_rdata[11]",
]
reason = "a walk reads only the valid, table, readable, writable and contiguous bits 4:0 and the address bits 39:12 of an entry, and the specification ignores the others"

# Byte offset of every AXI read
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "every read fetches one aligned 8-byte page-table entry, so the address bits 2:0 are always zero"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Reset pins in shift mode
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_noc_n"]
modes  = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so in shift the pins drive the synchronous resets directly and are timed as inputs of their own clock"

# Reset pins in functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through reset_sync in clk_core (core reset) and in clk_noc, where the link reset passes two more flip-flops so that the running link logic sees both edges at clk_noc edges"

[[crossing]]
scheme = "reset"
from   = ["rst_noc_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through reset_sync in clk_noc (NoC reset) and in clk_core, where the link reset passes two more flip-flops so that the running link logic sees both edges at clk_core edges"

# Gray pointers of the asynchronous FIFOs
[[crossing]]
scheme   = "synchroniser"
from     = ["u_axi.ar_write_gray", "u_axi.r_read_gray"]
to       = ["u_axi.u_ar_write_sync.stage1", "u_axi.u_r_read_sync.stage1"]
gated_by = ["u_axi.quiet_noc"]
reason   = "core-side Gray pointers of the AR and R FIFOs, one bit changing a write, into the first stages of sync_cell on clk_noc. The stages clear while the NoC side of the link is closed (link reset and the quiet count after it)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_axi.r_write_gray", "u_axi.ar_read_gray"]
to       = ["u_axi.u_r_write_sync.stage1", "u_axi.u_ar_read_sync.stage1"]
gated_by = ["u_axi.quiet_core"]
reason   = "NoC-side Gray pointers of the R and AR FIFOs, one bit changing a write, into the first stages of sync_cell on clk_core. The stages clear while the core side of the link is closed (link reset and the quiet count after it)"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_axi.ar_memory"]
reason = "AR words are written on clk_core and read on clk_noc only at entries that the synchronized write pointer shows as full"

[[crossing]]
scheme = "qualified"
from   = ["u_axi.r_memory"]
reason = "R words are written on clk_noc and read on clk_core only at entries that the synchronized write pointer shows as full"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# No macro_mw is set, so every SRAM counts with its Liberty power at the
# workload's activity, above what the requirements assume, as in the base.

# The chip's M8 straps are assumed every 24 um for each net, VDD at
# y = 6 + 24 k um and VSS at y = 18 + 24 k um, and feed each M7 strap where
# they cross it. The list is written from the shrink's routed DEF, whose
# grid ends at the new east edge.
# Feed points, generated by scripts/power_sources.py
sources.VDD = [
  ["M7",    8.1,    6.0], ["M7",    8.1,   30.0], ["M7",    8.1,   54.0], ["M7",    8.1,   78.0], ["M7",    8.1,  102.0],
  ["M7",   18.9,    6.0], ["M7",   18.9,   30.0], ["M7",   18.9,   54.0], ["M7",   18.9,   78.0], ["M7",   18.9,  102.0],
  ["M7",   29.7,    6.0], ["M7",   29.7,   30.0], ["M7",   29.7,   54.0], ["M7",   29.7,   78.0], ["M7",   29.7,  102.0],
  ["M7",   40.5,    6.0], ["M7",   40.5,   30.0], ["M7",   40.5,   54.0], ["M7",   40.5,   78.0], ["M7",   40.5,  102.0],
  ["M7",   51.3,    6.0], ["M7",   51.3,   30.0], ["M7",   51.3,   54.0], ["M7",   51.3,   78.0], ["M7",   51.3,  102.0],
  ["M7",   62.1,    6.0], ["M7",   62.1,   30.0], ["M7",   62.1,   54.0], ["M7",   62.1,   78.0], ["M7",   62.1,  102.0],
  ["M7",   72.9,    6.0], ["M7",   72.9,   30.0], ["M7",   72.9,   54.0], ["M7",   72.9,   78.0], ["M7",   72.9,  102.0],
  ["M7",   83.7,    6.0], ["M7",   83.7,   30.0], ["M7",   83.7,   54.0], ["M7",   83.7,   78.0], ["M7",   83.7,  102.0],
  ["M7",   94.5,    6.0], ["M7",   94.5,   30.0], ["M7",   94.5,   54.0], ["M7",   94.5,   78.0], ["M7",   94.5,  102.0],
  ["M7",  105.3,    6.0], ["M7",  105.3,   30.0], ["M7",  105.3,   54.0], ["M7",  105.3,   78.0], ["M7",  105.3,  102.0],
  ["M7",  116.1,    6.0], ["M7",  116.1,   30.0], ["M7",  116.1,   54.0], ["M7",  116.1,   78.0], ["M7",  116.1,  102.0],
  ["M7",  126.9,    6.0], ["M7",  126.9,   30.0], ["M7",  126.9,   54.0], ["M7",  126.9,   78.0], ["M7",  126.9,  102.0],
  ["M7",  137.7,    6.0], ["M7",  137.7,   30.0], ["M7",  137.7,   54.0], ["M7",  137.7,   78.0], ["M7",  137.7,  102.0],
  ["M7",  148.5,    6.0], ["M7",  148.5,   30.0], ["M7",  148.5,   54.0], ["M7",  148.5,   78.0], ["M7",  148.5,  102.0],
  ["M7",  159.3,    6.0], ["M7",  159.3,   30.0], ["M7",  159.3,   54.0], ["M7",  159.3,   78.0], ["M7",  159.3,  102.0],
  ["M7",  170.1,    6.0], ["M7",  170.1,   30.0], ["M7",  170.1,   54.0], ["M7",  170.1,   78.0], ["M7",  170.1,  102.0],
  ["M7",  180.9,    6.0], ["M7",  180.9,   30.0], ["M7",  180.9,   54.0], ["M7",  180.9,   78.0], ["M7",  180.9,  102.0],
  ["M7",  191.7,    6.0], ["M7",  191.7,   30.0], ["M7",  191.7,   54.0], ["M7",  191.7,   78.0], ["M7",  191.7,  102.0],
  ["M7",  202.5,    6.0], ["M7",  202.5,   30.0], ["M7",  202.5,   54.0], ["M7",  202.5,   78.0], ["M7",  202.5,  102.0],
  ["M7",  213.3,    6.0], ["M7",  213.3,   30.0], ["M7",  213.3,   54.0], ["M7",  213.3,   78.0], ["M7",  213.3,  102.0],
  ["M7",  224.1,    6.0], ["M7",  224.1,   30.0], ["M7",  224.1,   54.0], ["M7",  224.1,   78.0], ["M7",  224.1,  102.0],
  ["M7",  234.9,    6.0], ["M7",  234.9,   30.0], ["M7",  234.9,   54.0], ["M7",  234.9,   78.0], ["M7",  234.9,  102.0],
  ["M7",  245.7,    6.0], ["M7",  245.7,   30.0], ["M7",  245.7,   54.0], ["M7",  245.7,   78.0], ["M7",  245.7,  102.0],
  ["M7",  256.5,    6.0], ["M7",  256.5,   30.0], ["M7",  256.5,   54.0], ["M7",  256.5,   78.0], ["M7",  256.5,  102.0],
  ["M7",  267.3,    6.0], ["M7",  267.3,   30.0], ["M7",  267.3,   54.0], ["M7",  267.3,   78.0], ["M7",  267.3,  102.0],
  ["M7",  278.1,    6.0], ["M7",  278.1,   30.0], ["M7",  278.1,   54.0], ["M7",  278.1,   78.0], ["M7",  278.1,  102.0],
]
sources.VSS = [
  ["M7",    2.7,   18.0], ["M7",    2.7,   42.0], ["M7",    2.7,   66.0], ["M7",    2.7,   90.0], ["M7",    2.7,  114.0],
  ["M7",   13.5,   18.0], ["M7",   13.5,   42.0], ["M7",   13.5,   66.0], ["M7",   13.5,   90.0], ["M7",   13.5,  114.0],
  ["M7",   24.3,   18.0], ["M7",   24.3,   42.0], ["M7",   24.3,   66.0], ["M7",   24.3,   90.0], ["M7",   24.3,  114.0],
  ["M7",   35.1,   18.0], ["M7",   35.1,   42.0], ["M7",   35.1,   66.0], ["M7",   35.1,   90.0], ["M7",   35.1,  114.0],
  ["M7",   45.9,   18.0], ["M7",   45.9,   42.0], ["M7",   45.9,   66.0], ["M7",   45.9,   90.0], ["M7",   45.9,  114.0],
  ["M7",   56.7,   18.0], ["M7",   56.7,   42.0], ["M7",   56.7,   66.0], ["M7",   56.7,   90.0], ["M7",   56.7,  114.0],
  ["M7",   67.5,   18.0], ["M7",   67.5,   42.0], ["M7",   67.5,   66.0], ["M7",   67.5,   90.0], ["M7",   67.5,  114.0],
  ["M7",   78.3,   18.0], ["M7",   78.3,   42.0], ["M7",   78.3,   66.0], ["M7",   78.3,   90.0], ["M7",   78.3,  114.0],
  ["M7",   89.1,   18.0], ["M7",   89.1,   42.0], ["M7",   89.1,   66.0], ["M7",   89.1,   90.0], ["M7",   89.1,  114.0],
  ["M7",   99.9,   18.0], ["M7",   99.9,   42.0], ["M7",   99.9,   66.0], ["M7",   99.9,   90.0], ["M7",   99.9,  114.0],
  ["M7",  110.7,   18.0], ["M7",  110.7,   42.0], ["M7",  110.7,   66.0], ["M7",  110.7,   90.0], ["M7",  110.7,  114.0],
  ["M7",  121.5,   18.0], ["M7",  121.5,   42.0], ["M7",  121.5,   66.0], ["M7",  121.5,   90.0], ["M7",  121.5,  114.0],
  ["M7",  132.3,   18.0], ["M7",  132.3,   42.0], ["M7",  132.3,   66.0], ["M7",  132.3,   90.0], ["M7",  132.3,  114.0],
  ["M7",  143.1,   18.0], ["M7",  143.1,   42.0], ["M7",  143.1,   66.0], ["M7",  143.1,   90.0], ["M7",  143.1,  114.0],
  ["M7",  153.9,   18.0], ["M7",  153.9,   42.0], ["M7",  153.9,   66.0], ["M7",  153.9,   90.0], ["M7",  153.9,  114.0],
  ["M7",  164.7,   18.0], ["M7",  164.7,   42.0], ["M7",  164.7,   66.0], ["M7",  164.7,   90.0], ["M7",  164.7,  114.0],
  ["M7",  175.5,   18.0], ["M7",  175.5,   42.0], ["M7",  175.5,   66.0], ["M7",  175.5,   90.0], ["M7",  175.5,  114.0],
  ["M7",  186.3,   18.0], ["M7",  186.3,   42.0], ["M7",  186.3,   66.0], ["M7",  186.3,   90.0], ["M7",  186.3,  114.0],
  ["M7",  197.1,   18.0], ["M7",  197.1,   42.0], ["M7",  197.1,   66.0], ["M7",  197.1,   90.0], ["M7",  197.1,  114.0],
  ["M7",  207.9,   18.0], ["M7",  207.9,   42.0], ["M7",  207.9,   66.0], ["M7",  207.9,   90.0], ["M7",  207.9,  114.0],
  ["M7",  218.7,   18.0], ["M7",  218.7,   42.0], ["M7",  218.7,   66.0], ["M7",  218.7,   90.0], ["M7",  218.7,  114.0],
  ["M7",  229.5,   18.0], ["M7",  229.5,   42.0], ["M7",  229.5,   66.0], ["M7",  229.5,   90.0], ["M7",  229.5,  114.0],
  ["M7",  240.3,   18.0], ["M7",  240.3,   42.0], ["M7",  240.3,   66.0], ["M7",  240.3,   90.0], ["M7",  240.3,  114.0],
  ["M7",  251.1,   18.0], ["M7",  251.1,   42.0], ["M7",  251.1,   66.0], ["M7",  251.1,   90.0], ["M7",  251.1,  114.0],
  ["M7",  261.9,   18.0], ["M7",  261.9,   42.0], ["M7",  261.9,   66.0], ["M7",  261.9,   90.0], ["M7",  261.9,  114.0],
  ["M7",  272.7,   18.0], ["M7",  272.7,   42.0], ["M7",  272.7,   66.0], ["M7",  272.7,   90.0], ["M7",  272.7,  114.0],
  ["M7",  283.5,   18.0], ["M7",  283.5,   42.0], ["M7",  283.5,   66.0], ["M7",  283.5,   90.0], ["M7",  283.5,  114.0],
]
# End of feed points

# ----------------------------------------------------------------------------
# ECO on the routed base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final/iriomote_mmu.def"
keep   = ["logic", "pins", "pin_order"]
except = ["cfg_*", "scan_*", "test_mode"]
reason = "the configuration, fault interrupt and scan pins are the east pins, which move 20.574 um west with the east edge at their own heights, so their shapes change and their order stays; the floorplan check holds them to the base's order on the new edge"

# Outline of the shrink: 287.928 x 123.390 um, the fewest whole sites that
# hold the frozen netlist at 56% utilization

[[goal]]
figure = "die_area_um2"
max    = 35528

# At most a fifth of the standard cells moved or resized

[[goal]]
figure = "cells_changed_share"
value  = "(cells_moved + cells_resized) / placed_cells"
max    = 0.2
