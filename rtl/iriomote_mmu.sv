// ============================================================================
// iriomote_mmu.sv : shared address-translation unit, top level
// ============================================================================

module iriomote_mmu
  import mmu_pkg::*;
#(
  parameter int NUM_WALKERS = 9
) (
  // Clocks and resets
  input  logic                          clk_core,
  input  logic                          clk_noc,
  input  logic                          rst_core_n,
  input  logic                          rst_noc_n,

  // Translation ports
  input  logic [NUM_PORTS-1:0]          xl_req_valid,
  output logic [NUM_PORTS-1:0]          xl_req_ready,
  input  logic [NUM_PORTS*VA_W-1:0]     xl_req_vaddr,
  input  logic [NUM_PORTS*CTX_W-1:0]    xl_req_context,
  input  logic [NUM_PORTS*TAG_W-1:0]    xl_req_tag,
  output logic [NUM_PORTS-1:0]          xl_rsp_valid,
  input  logic [NUM_PORTS-1:0]          xl_rsp_ready,
  output logic [NUM_PORTS*PPN_W-1:0]    xl_rsp_ppn,
  output logic [NUM_PORTS*ATTR_W-1:0]   xl_rsp_attr,
  output logic [NUM_PORTS-1:0]          xl_rsp_fault,
  output logic [NUM_PORTS*TAG_W-1:0]    xl_rsp_tag,

  // AXI4 read port
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [PA_W-1:0]               axi_araddr,
  output logic [AXI_ID_W-1:0]           axi_arid,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [63:0]                   axi_rdata,
  input  logic [AXI_ID_W-1:0]           axi_rid,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,

  // Configuration link
  input  logic                          cfg_valid,
  output logic                          cfg_ready,
  input  logic [31:0]                   cfg_data,
  output logic                          cfg_fault_irq,

  // Scan
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);


  // Scan outputs until the chains are stitched
  assign scan_out = '0;

  // Handshake outputs from the units, before the reset gate
  logic [NUM_PORTS-1:0] port_req_ready;
  logic [NUM_PORTS-1:0] port_rsp_valid;
  logic                 cfg_ready_reg;
  logic                 arvalid_reg;
  logic                 rready_reg;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic noc_rst_n;
  logic core_side_noc_rst_n;
  logic noc_side_core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_noc_reset_sync (
    .clk       (clk_noc),
    .rst_in_n  (rst_noc_n),
    .test_mode (test_mode),
    .rst_out_n (noc_rst_n)
  );

  // Link reset
  // Each pin drives a synchronizer in the other clock directly, since a gate
  // of both pins ahead of one synchronizer could miss a 0.2 ns pulse that
  // the domain's own synchronizer caught, and leave the link open after a
  // NoC reset.
  reset_sync u_core_side_noc_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_noc_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_noc_rst_n)
  );

  reset_sync u_noc_side_core_reset_sync (
    .clk       (clk_noc),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (noc_side_core_rst_n)
  );

  // The synchronized resets fall as soon as a pin falls, while the link
  // logic keeps running. Two more flip-flops in each clock take both pins,
  // so the link reset rises and falls at an edge of its own clock. The
  // domain's own reset takes the same path, or its side would clear its
  // pointers while the far side still reads them.
  logic [1:0] core_link_rst_n;
  logic [1:0] noc_link_rst_n;

  sync_cell #(
    .WIDTH (2)
  ) u_core_link_reset_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     ({core_side_noc_rst_n, core_rst_n}),
    .q     (core_link_rst_n)
  );

  sync_cell #(
    .WIDTH (2)
  ) u_noc_link_reset_sync (
    .clk   (clk_noc),
    .reset (1'b0),
    .d     ({noc_side_core_rst_n, noc_rst_n}),
    .q     (noc_link_rst_n)
  );

  logic core_reset;
  logic noc_reset;
  logic link_reset_core;
  logic link_reset_noc;

  assign core_reset      = ~core_rst_n;
  assign noc_reset       = ~noc_rst_n;
  assign link_reset_core = ~(&core_link_rst_n);
  assign link_reset_noc  = ~(&noc_link_rst_n);

  // Every valid and ready output is gated by its domain's synchronized
  // reset, which is asserted asynchronously, so that no transfer can happen
  // at the first edge after a reset pin falls.
  assign xl_req_ready = port_req_ready & {NUM_PORTS{core_rst_n}};
  assign xl_rsp_valid = port_rsp_valid & {NUM_PORTS{core_rst_n}};
  assign cfg_ready    = cfg_ready_reg & core_rst_n;
  assign axi_arvalid  = arvalid_reg & noc_rst_n;
  assign axi_rready   = rready_reg & noc_rst_n;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [NUM_CONTEXTS*PPN_W-1:0] context_base;
  logic [NUM_CONTEXTS-1:0]       context_enable;
  logic                          grant_hold;
  logic                          walks_idle;
  logic                          sweep_start;
  logic [CTX_W-1:0]              sweep_context;
  logic [NUM_PORTS-1:0]          port_sweep_busy;
  logic                          cache_sweep_busy;
  logic [NUM_PORTS-1:0]          fault_event;

  cfg_unit u_cfg (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready_reg),
    .cfg_data         (cfg_data),
    .cfg_fault_irq    (cfg_fault_irq),
    .context_base     (context_base),
    .context_enable   (context_enable),
    .grant_hold       (grant_hold),
    .walks_idle       (walks_idle),
    .sweep_start      (sweep_start),
    .sweep_context    (sweep_context),
    .port_sweep_busy  (port_sweep_busy),
    .cache_sweep_busy (cache_sweep_busy),
    .fault_event      (fault_event)
  );

  // ==========================================================================
  // Translation ports
  // ==========================================================================

  logic [NUM_PORTS-1:0]         walk_req_valid;
  logic [NUM_PORTS*VPN_W-1:0]   walk_req_vpn;
  logic [NUM_PORTS*CTX_W-1:0]   walk_req_context;
  logic [NUM_PORTS*ENTRY_W-1:0] walk_req_entry;
  logic [NUM_PORTS-1:0]         walk_req_credit;
  logic [NUM_PORTS-1:0]         walk_rsp_valid;
  logic [NUM_PORTS*ENTRY_W-1:0] walk_rsp_entry;
  logic [NUM_PORTS*PPN_W-1:0]   walk_rsp_ppn;
  logic [NUM_PORTS*ATTR_W-1:0]  walk_rsp_attr;
  logic [NUM_PORTS-1:0]         walk_rsp_fault;
  logic [NUM_PORTS-1:0]         fill_done;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    xl_port u_port (
      .clk              (clk_core),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .req_valid        (xl_req_valid[port]),
      .req_ready        (port_req_ready[port]),
      .req_vaddr        (xl_req_vaddr[port*VA_W +: VA_W]),
      .req_context      (xl_req_context[port*CTX_W +: CTX_W]),
      .req_tag          (xl_req_tag[port*TAG_W +: TAG_W]),
      .rsp_valid        (port_rsp_valid[port]),
      .rsp_ready        (xl_rsp_ready[port]),
      .rsp_ppn          (xl_rsp_ppn[port*PPN_W +: PPN_W]),
      .rsp_attr         (xl_rsp_attr[port*ATTR_W +: ATTR_W]),
      .rsp_fault        (xl_rsp_fault[port]),
      .rsp_tag          (xl_rsp_tag[port*TAG_W +: TAG_W]),
      .context_enable   (context_enable),
      .walk_req_valid   (walk_req_valid[port]),
      .walk_req_vpn     (walk_req_vpn[port*VPN_W +: VPN_W]),
      .walk_req_context (walk_req_context[port*CTX_W +: CTX_W]),
      .walk_req_entry   (walk_req_entry[port*ENTRY_W +: ENTRY_W]),
      .walk_req_credit  (walk_req_credit[port]),
      .walk_rsp_valid   (walk_rsp_valid[port]),
      .walk_rsp_entry   (walk_rsp_entry[port*ENTRY_W +: ENTRY_W]),
      .walk_rsp_ppn     (walk_rsp_ppn[port*PPN_W +: PPN_W]),
      .walk_rsp_attr    (walk_rsp_attr[port*ATTR_W +: ATTR_W]),
      .walk_rsp_fault   (walk_rsp_fault[port]),
      .fill_done        (fill_done[port]),
      .sweep_start      (sweep_start),
      .sweep_context    (sweep_context),
      .sweep_busy       (port_sweep_busy[port]),
      .fault_event      (fault_event[port])
    );
  end

  // ==========================================================================
  // Allocator and crossbars
  // ==========================================================================

  logic [NUM_WALKERS-1:0]          grant_valid;
  logic [NUM_WALKERS*VPN_W-1:0]    grant_vpn;
  logic [NUM_WALKERS*CTX_W-1:0]    grant_context;
  logic [NUM_WALKERS*PORT_W-1:0]   grant_port;
  logic [NUM_WALKERS*ENTRY_W-1:0]  grant_entry;
  logic [NUM_WALKERS-1:0]          result_valid;
  logic [NUM_WALKERS*PORT_W-1:0]   result_port;
  logic [NUM_WALKERS*ENTRY_W-1:0]  result_entry;
  logic [NUM_WALKERS*PPN_W-1:0]    result_ppn;
  logic [NUM_WALKERS*ATTR_W-1:0]   result_attr;
  logic [NUM_WALKERS-1:0]          result_fault;
  logic [NUM_WALKERS-1:0]          result_taken;
  logic                            cache_fill_pending;

  walk_alloc #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_alloc (
    .clk                (clk_core),
    .reset              (core_reset),
    .req_valid          (walk_req_valid),
    .req_vpn            (walk_req_vpn),
    .req_context        (walk_req_context),
    .req_entry          (walk_req_entry),
    .req_credit         (walk_req_credit),
    .rsp_valid          (walk_rsp_valid),
    .rsp_entry          (walk_rsp_entry),
    .rsp_ppn            (walk_rsp_ppn),
    .rsp_attr           (walk_rsp_attr),
    .rsp_fault          (walk_rsp_fault),
    .fill_done          (fill_done),
    .grant_hold         (grant_hold),
    .walks_idle         (walks_idle),
    .cache_fill_pending (cache_fill_pending),
    .grant_valid        (grant_valid),
    .grant_vpn          (grant_vpn),
    .grant_context      (grant_context),
    .grant_port         (grant_port),
    .grant_entry        (grant_entry),
    .result_valid       (result_valid),
    .result_port        (result_port),
    .result_entry       (result_entry),
    .result_ppn         (result_ppn),
    .result_attr        (result_attr),
    .result_fault       (result_fault),
    .result_taken       (result_taken)
  );

  // ==========================================================================
  // Walkers
  // ==========================================================================

  logic [NUM_WALKERS-1:0]         probe_valid;
  logic [NUM_WALKERS-1:0]         probe_ready;
  logic [NUM_WALKERS*2-1:0]       probe_level;
  logic [NUM_WALKERS*CTX_W-1:0]   probe_context;
  logic [NUM_WALKERS*VPN_W-1:0]   probe_vpn;
  logic [NUM_WALKERS-1:0]         probe_rsp_valid;
  logic [NUM_WALKERS-1:0]         probe_rsp_hit;
  logic [NUM_WALKERS*PPN_W-1:0]   probe_rsp_ppn;
  logic [NUM_WALKERS-1:0]         cache_fill_valid;
  logic [NUM_WALKERS-1:0]         cache_fill_ready;
  logic [NUM_WALKERS*2-1:0]       cache_fill_level;
  logic [NUM_WALKERS*CTX_W-1:0]   cache_fill_context;
  logic [NUM_WALKERS*VPN_W-1:0]   cache_fill_vpn;
  logic [NUM_WALKERS*PPN_W-1:0]   cache_fill_ppn;
  logic [NUM_WALKERS-1:0]         mem_req_valid;
  logic [NUM_WALKERS-1:0]         mem_req_ready;
  logic [NUM_WALKERS*PA_W-1:0]    mem_req_addr;
  logic [NUM_WALKERS-1:0]         mem_rsp_valid;
  logic [NUM_WALKERS*64-1:0]      mem_rsp_data;
  logic [NUM_WALKERS-1:0]         mem_rsp_error;

  for (genvar walker = 0; walker < NUM_WALKERS; walker++) begin : g_walker
    walker u_walker (
      .clk                (clk_core),
      .reset              (core_reset),
      .grant_valid        (grant_valid[walker]),
      .grant_vpn          (grant_vpn[walker*VPN_W +: VPN_W]),
      .grant_context      (grant_context[walker*CTX_W +: CTX_W]),
      .grant_port         (grant_port[walker*PORT_W +: PORT_W]),
      .grant_entry        (grant_entry[walker*ENTRY_W +: ENTRY_W]),
      .context_base       (context_base),
      .context_enable     (context_enable),
      .probe_valid        (probe_valid[walker]),
      .probe_ready        (probe_ready[walker]),
      .probe_level        (probe_level[walker*2 +: 2]),
      .probe_context      (probe_context[walker*CTX_W +: CTX_W]),
      .probe_vpn          (probe_vpn[walker*VPN_W +: VPN_W]),
      .probe_rsp_valid    (probe_rsp_valid[walker]),
      .probe_rsp_hit      (probe_rsp_hit[walker]),
      .probe_rsp_ppn      (probe_rsp_ppn[walker*PPN_W +: PPN_W]),
      .cache_fill_valid   (cache_fill_valid[walker]),
      .cache_fill_ready   (cache_fill_ready[walker]),
      .cache_fill_level   (cache_fill_level[walker*2 +: 2]),
      .cache_fill_context (cache_fill_context[walker*CTX_W +: CTX_W]),
      .cache_fill_vpn     (cache_fill_vpn[walker*VPN_W +: VPN_W]),
      .cache_fill_ppn     (cache_fill_ppn[walker*PPN_W +: PPN_W]),
      .mem_req_valid      (mem_req_valid[walker]),
      .mem_req_ready      (mem_req_ready[walker]),
      .mem_req_addr       (mem_req_addr[walker*PA_W +: PA_W]),
      .mem_rsp_valid      (mem_rsp_valid[walker]),
      .mem_rsp_data       (mem_rsp_data[walker*64 +: 64]),
      .mem_rsp_error      (mem_rsp_error[walker]),
      .result_valid       (result_valid[walker]),
      .result_port        (result_port[walker*PORT_W +: PORT_W]),
      .result_entry       (result_entry[walker*ENTRY_W +: ENTRY_W]),
      .result_ppn         (result_ppn[walker*PPN_W +: PPN_W]),
      .result_attr        (result_attr[walker*ATTR_W +: ATTR_W]),
      .result_fault       (result_fault[walker]),
      .result_taken       (result_taken[walker])
    );
  end

  // ==========================================================================
  // Walk cache
  // ==========================================================================

  walk_cache #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_walk_cache (
    .clk                (clk_core),
    .reset              (core_reset),
    .probe_valid        (probe_valid),
    .probe_ready        (probe_ready),
    .probe_level        (probe_level),
    .probe_context      (probe_context),
    .probe_vpn          (probe_vpn),
    .probe_rsp_valid    (probe_rsp_valid),
    .probe_rsp_hit      (probe_rsp_hit),
    .probe_rsp_ppn      (probe_rsp_ppn),
    .fill_valid         (cache_fill_valid),
    .fill_ready         (cache_fill_ready),
    .fill_level         (cache_fill_level),
    .fill_context       (cache_fill_context),
    .fill_vpn           (cache_fill_vpn),
    .fill_ppn           (cache_fill_ppn),
    .fill_pending       (cache_fill_pending),
    .sweep_start        (sweep_start),
    .sweep_context      (sweep_context),
    .sweep_busy         (cache_sweep_busy)
  );

  // ==========================================================================
  // AXI read port
  // ==========================================================================

  axi_read_port #(
    .NUM_WALKERS (NUM_WALKERS)
  ) u_axi (
    .clk_core        (clk_core),
    .clk_noc         (clk_noc),
    .core_reset      (core_reset),
    .noc_reset       (noc_reset),
    .link_reset_core (link_reset_core),
    .link_reset_noc  (link_reset_noc),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_addr    (mem_req_addr),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_data    (mem_rsp_data),
    .mem_rsp_error   (mem_rsp_error),
    .axi_arvalid     (arvalid_reg),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (rready_reg),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast)
  );

endmodule
