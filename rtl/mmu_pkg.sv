// ============================================================================
// mmu_pkg.sv : shared sizes and codes
// ============================================================================

package mmu_pkg;

  // Sizes
  localparam int NUM_PORTS    = 8;
  localparam int VA_W         = 48;
  localparam int VPN_W        = 36;
  localparam int PPN_W        = 28;
  localparam int PA_W         = 40;
  localparam int CTX_W        = 4;
  localparam int NUM_CONTEXTS = 16;
  localparam int TAG_W        = 8;
  localparam int ATTR_W       = 3;
  localparam int ENTRY_W      = 2;
  localparam int PORT_W       = 3;
  localparam int SET_W        = 8;
  localparam int NUM_SETS     = 256;
  localparam int AXI_ID_W     = 4;
  localparam int SCAN_CHAINS  = 16;

  // Attribute bits
  localparam int ATTR_READ    = 0;
  localparam int ATTR_WRITE   = 1;
  localparam int ATTR_64K     = 2;

  // Page-table entry bits
  localparam int PTE_VALID    = 0;
  localparam int PTE_TABLE    = 1;
  localparam int PTE_READ     = 2;
  localparam int PTE_WRITE    = 3;
  localparam int PTE_CONTIG   = 4;

  // Configuration opcodes
  localparam logic [3:0] OP_SET_BASE    = 4'h1;
  localparam logic [3:0] OP_SET_ENABLE  = 4'h2;
  localparam logic [3:0] OP_INVALIDATE  = 4'h3;
  localparam logic [3:0] OP_CLEAR_FAULT = 4'h4;

endpackage
