module muskie_ote #(
  parameter int TRACKER_ENTRIES = 24
) (
  // clock, reset, scan
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         csr_aresetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // host command
  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [1:0]   host_cmd_op,
  input  logic [27:0]  host_cmd_addr,
  input  logic [3:0]   host_cmd_beats,
  input  logic [7:0]   host_cmd_tag,

  // host write data
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata_data,
  input  logic         host_wdata_last,

  // host read data
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata_data,
  output logic [7:0]   host_rdata_tag,
  output logic         host_rdata_last,
  output logic         host_rdata_err,

  // host write response
  output logic         host_wresp_valid,
  input  logic         host_wresp_ready,
  output logic [7:0]   host_wresp_tag,
  output logic         host_wresp_err,

  // dram write address
  output logic         dram_awvalid,
  input  logic         dram_awready,
  output logic [5:0]   dram_awid,
  output logic [33:0]  dram_awaddr,
  output logic [7:0]   dram_awlen,
  output logic [2:0]   dram_awsize,
  output logic [1:0]   dram_awburst,
  output logic         dram_awlock,
  output logic [3:0]   dram_awcache,
  output logic [2:0]   dram_awprot,
  output logic [3:0]   dram_awqos,

  // dram write data
  output logic         dram_wvalid,
  input  logic         dram_wready,
  output logic [255:0] dram_wdata,
  output logic [31:0]  dram_wstrb,
  output logic         dram_wlast,

  // dram write response
  input  logic         dram_bvalid,
  output logic         dram_bready,
  input  logic [5:0]   dram_bid,
  input  logic [1:0]   dram_bresp,

  // dram read address
  output logic         dram_arvalid,
  input  logic         dram_arready,
  output logic [5:0]   dram_arid,
  output logic [33:0]  dram_araddr,
  output logic [7:0]   dram_arlen,
  output logic [2:0]   dram_arsize,
  output logic [1:0]   dram_arburst,
  output logic         dram_arlock,
  output logic [3:0]   dram_arcache,
  output logic [2:0]   dram_arprot,
  output logic [3:0]   dram_arqos,

  // dram read data
  input  logic         dram_rvalid,
  output logic         dram_rready,
  input  logic [5:0]   dram_rid,
  input  logic [255:0] dram_rdata,
  input  logic [1:0]   dram_rresp,
  input  logic         dram_rlast,

  // link transmit
  output logic         link_tx_valid,
  output logic [255:0] link_tx_flit,
  output logic         link_tx_vc,
  input  logic [1:0]   link_tx_credit,

  // link receive
  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_flit,
  input  logic         link_rx_vc,
  output logic [1:0]   link_rx_credit,

  // axi4-lite registers
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic [2:0]   csr_awprot,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  input  logic [2:0]   csr_arprot,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_phase,
  output logic         csr_irq
);

  import ote_pkg::*;

  localparam int FENCE_LISTS = 2 * TRACKER_ENTRIES;

  // clocks and resets
  logic                         cfg_clk;
  logic [RESET_COPIES-1:0]      unit_reset;
  logic                         csr_reset;

  // registers
  logic                         ctrl_enable;
  logic                         ctrl_controller_id;
  logic                         ctrl_migrate_enable;
  logic [5:0]                   migrate_threshold;
  logic [15:0]                  pull_timeout;
  logic [15:0]                  grant_timeout;
  logic [15:0]                  request_timeout;
  logic [1:0]                   init_pattern;
  logic                         init_start;
  logic                         init_busy;
  logic                         xfer_resolve_valid;
  logic [12:0]                  xfer_resolve_extent;
  logic                         dir_request_valid;
  logic                         dir_request_ready;
  op_kind_t                     dir_request_kind;
  logic [12:0]                  dir_request_extent;
  dir_entry_t                   dir_request_data;
  logic [31:0]                  dir_request_raw;
  logic [31:0]                  dir_request_mask;
  logic                         dir_reply_valid;
  dir_entry_t                   dir_reply_data;
  logic [31:0]                  dir_reply_raw;
  logic                         count_host_cmd;
  logic                         count_writes_local;
  logic                         count_writes_forwarded;
  logic                         count_reads_local;
  logic                         count_reads_remote;
  logic [1:0]                   count_error_responses;
  logic [3:0]                   count_ecc_corrected;
  logic [1:0]                   count_pulls;
  logic [1:0]                   count_grants;
  logic [1:0]                   count_timeouts;
  logic [1:0]                   count_protocol_errors;
  logic                         ecc_uncorrectable;
  logic [12:0]                  ecc_uncorrectable_extent;
  logic                         pull_failed;
  logic                         grant_failed;
  logic                         failed_valid;
  logic [12:0]                  failed_extent;
  logic                         failed_next_valid;
  logic [12:0]                  failed_next_extent;
  logic                         request_timed_out;
  logic                         partner_reset;

  // host port
  logic                         cmd_valid;
  logic                         cmd_ready;
  logic [1:0]                   cmd_op;
  logic [27:0]                  cmd_addr;
  logic [3:0]                   cmd_beats;
  logic [7:0]                   cmd_tag;
  logic                         write_valid;
  logic                         write_ready;
  logic [255:0]                 write_data;
  logic                         read_valid;
  logic                         read_ready;
  logic [255:0]                 read_data;
  logic [7:0]                   read_tag;
  logic                         read_last;
  logic                         read_err;
  logic                         response_valid;
  logic                         response_ready;
  logic [7:0]                   response_tag;
  logic                         response_err;

  // staging allocation
  logic                         alloc_valid;
  logic [7:0]                   alloc_granule;
  logic [1:0]                   alloc_bank;
  logic                         alloc_take;
  logic [3:0]                   alloc_beats;

  // bank queues and settings
  logic [BANKS-1:0]             bank_op_valid;
  logic [BANKS-1:0]             bank_op_ready;
  bank_op_t [BANKS-1:0]         bank_op;
  logic                         bank_phase;
  logic                         bank_controller_id;
  logic                         bank_pull_enable;
  logic [5:0]                   bank_pull_threshold;
  logic [1:0]                   bank_init_pattern;
  logic [31:0]                  bank_dir_value;

  // bank decisions
  logic [BANKS-1:0]             decision_valid;
  logic [BANKS-1:0]             decision_ready;
  bank_decision_t [BANKS-1:0]   decision;
  logic [BANKS-1:0]             ecc_valid;
  logic [BANKS-1:0][3:0]        ecc_corrected;
  logic [BANKS-1:0][3:0]        ecc_uncorrectable_entries;
  logic [BANKS-1:0][7:0]        ecc_word;
  logic [FENCE_LISTS-1:0]       fence_nonempty;
  logic [BANKS-1:0]             fence_taken;
  logic [BANKS-1:0]             fence_hold;

  // router and dispatcher
  logic                         done_valid;
  logic                         done_ready;
  logic [12:0]                  done_extent;
  logic                         write_response_sent;
  logic [1:0]                   write_credit_return;

  // dram master requests and completions
  logic                         dram_write_valid;
  logic                         dram_write_ready;
  write_kind_t                  dram_write_kind;
  logic                         dram_write_invalidate;
  logic [27:0]                  dram_write_addr;
  logic [3:0]                   dram_write_beats;
  logic [7:0]                   dram_write_tag;
  logic                         dram_read_valid;
  logic                         dram_read_ready;
  logic                         dram_read_kind;
  logic [27:0]                  dram_read_addr;
  logic [3:0]                   dram_read_beats;
  logic [7:0]                   dram_read_tag;
  logic                         dram_read_reserved;
  logic                         completion_valid;
  logic                         completion_ready;
  logic [1:0]                   completion_kind;
  logic [12:0]                  completion_extent;
  logic [7:0]                   completion_tag;
  logic                         completion_err;
  logic                         host_read_valid;
  logic [15:0]                  host_read_space;
  logic                         host_read_retry;
  logic                         host_read_first;
  logic [255:0]                 host_read_data;
  logic [7:0]                   host_read_tag;
  logic                         host_read_last;
  logic                         host_read_err;
  logic [3:0]                   host_read_beats;
  logic                         host_read_reserved;
  logic                         bounce_valid;
  logic                         bounce_ready;
  logic [27:0]                  bounce_addr;
  logic [3:0]                   bounce_beats;
  logic [7:0]                   bounce_tag;
  logic                         bounce_listed;
  logic                         bounce_listed_large;

  // transfer engine
  logic                         engine_decision_valid;
  logic                         engine_decision_ready;
  bank_decision_t               engine_decision;
  logic                         engine_op_valid;
  logic                         engine_op_ready;
  bank_op_t                     engine_op;
  logic                         engine_credit;
  logic                         engine_credit_take;
  logic                         engine_credit_return;
  logic                         engine_forward_open;
  logic                         engine_forward_valid;
  logic                         engine_forward_room;
  logic [7:0]                   engine_forward_granule;
  logic [1:0]                   engine_forward_bank;
  logic [3:0]                   engine_forward_beats;
  logic                         engine_invalidate_valid;
  logic                         engine_invalidate_ready;
  logic [12:0]                  engine_invalidate_extent;
  logic [7:0]                   engine_invalidate_tag;
  logic                         engine_completion_valid;
  logic                         engine_completion_ready;
  write_kind_t                  engine_completion_kind;
  logic [7:0]                   engine_completion_tag;
  logic                         engine_completion_err;
  logic                         engine_wresp_valid;
  logic                         engine_wresp_ready;
  logic [7:0]                   engine_wresp_tag;
  logic                         engine_wresp_err;
  logic                         wresp_park_valid;
  logic                         wresp_park_ready;
  logic [7:0]                   wresp_park_tag;
  logic                         wresp_park_err;
  logic                         engine_rerror_valid;
  logic                         engine_rerror_ready;
  logic [7:0]                   engine_rerror_tag;
  logic [12:0]                  busy_extent;
  logic                         read_busy;
  logic                         dram_read_busy;
  logic                         dispatch_read_busy;
  logic                         write_busy;
  logic                         dram_write_busy;
  logic                         dispatch_write_busy;
  logic                         held_read_valid;
  logic                         held_read_ready;
  logic                         held_read_partner;
  logic                         held_read_error;
  logic [27:0]                  held_read_addr;
  logic [3:0]                   held_read_beats;
  logic [7:0]                   held_read_tag;
  logic                         held_read_bounced;
  logic [17:0]                  host_read_room;
  logic                         held_read_dropped;
  logic                         held_read_dropped_large;

  // transfer buffer
  logic                         read_alloc_valid;
  logic [4:0]                   read_alloc_slot;
  logic                         read_alloc_take;
  logic                         slot_free_valid;
  logic [4:0]                   slot_free_slot;
  logic                         readout_valid;
  logic                         readout_ready;
  logic [4:0]                   readout_slot;
  logic [3:0]                   readout_beats;
  logic [7:0]                   readout_tag;
  logic                         transfer_host_valid;
  logic                         transfer_host_ready;
  logic [255:0]                 transfer_host_data;
  logic [7:0]                   transfer_host_tag;
  logic                         transfer_host_last;
  logic                         forward_alloc_valid;
  logic [4:0]                   forward_alloc_slot;
  logic                         forward_alloc_take;
  logic                         transfer_write_valid;
  logic [4:0]                   transfer_write_slot;
  logic [3:0]                   transfer_write_beat;
  logic [255:0]                 transfer_write_data;
  logic                         transfer_request_valid;
  logic                         transfer_request_ready;
  logic [4:0]                   transfer_request_slot;
  logic [3:0]                   transfer_request_beats;
  logic                         transfer_data_valid;
  logic                         transfer_data_ready;
  logic [255:0]                 transfer_data_data;
  logic                         transfer_data_last;

  // staging buffer read ports
  logic                         staging_dram_request_valid;
  logic                         staging_dram_request_ready;
  logic [7:0]                   staging_dram_request_granule;
  logic [1:0]                   staging_dram_request_bank;
  logic [3:0]                   staging_dram_request_beats;
  logic                         staging_dram_request_discard;
  logic                         staging_dram_data_valid;
  logic                         staging_dram_data_ready;
  logic [255:0]                 staging_dram_data_data;
  logic                         staging_dram_data_last;
  logic                         staging_link_request_valid;
  logic                         staging_link_request_ready;
  logic [7:0]                   staging_link_request_granule;
  logic [1:0]                   staging_link_request_bank;
  logic [3:0]                   staging_link_request_beats;
  logic                         staging_link_data_valid;
  logic                         staging_link_data_ready;
  logic [255:0]                 staging_link_data_data;
  logic                         staging_link_data_last;

  // link port
  logic                         partner_read_valid;
  logic                         partner_read_ready;
  logic [255:0]                 partner_read_data;
  logic                         partner_read_last;
  logic                         partner_read_err;
  logic [7:0]                   partner_read_tag;
  logic [3:0]                   partner_read_beats;
  logic [12:0]                  partner_read_extent;
  logic                         reserve_valid;
  logic                         reserve_ready;
  logic [4:0]                   reserve_flits;
  logic                         tx_request_valid;
  logic                         tx_request_ready;
  logic                         tx_requests_held;
  link_header_t                 tx_request_header;
  logic                         tx_request_from_staging;
  logic                         tx_request_sent;
  logic                         tx_request_sent_read;
  logic [4:0]                   tx_request_sent_tag;
  logic                         tx_response_valid;
  logic                         tx_response_ready;
  link_header_t                 tx_response_header;
  logic                         rx_request_valid;
  logic                         rx_request_ready;
  link_header_t                 rx_request_header;
  logic [4:0]                   rx_request_slot;
  logic                         rx_request_slot_valid;
  logic                         rx_response_valid;
  logic                         rx_response_ready;
  link_header_t                 rx_response_header;

  // scan is stitched by the flow, and no unit reads the last flag of a write beat because the
  // staging buffer counts the beats of each write from its command
  logic                         unused_write_last;
  logic [7:0]                   unused_tx_request_granule;
  logic [1:0]                   unused_tx_request_bank;
  logic                         unused_pins;

  assign unused_pins = ^{scan_in, csr_awaddr[1:0], csr_araddr[1:0], csr_awprot, csr_arprot, csr_wstrb,
                         unused_write_last, unused_tx_request_granule, unused_tx_request_bank};
  assign scan_out    = '0;

  // a read is busy while it waits in the dispatcher or in the dram master
  assign read_busy  = dram_read_busy | dispatch_read_busy;
  assign write_busy = dram_write_busy | dispatch_write_busy;

  // bounced host reads listed by the engine, counted by the dispatcher
  assign bounce_listed       = bounce_valid & bounce_ready;
  assign bounce_listed_large = bounce_listed & (bounce_beats != 4'd0);

  // clocks and resets
  ote_clock_reset u_clock_reset (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .csr_aresetn (csr_aresetn),
    .scan_en     (scan_en),
    .cfg_clk     (cfg_clk),
    .csr_phase   (csr_phase),
    .unit_reset  (unit_reset),
    .csr_reset   (csr_reset)
  );

  // registers
  ote_csr u_csr (
    .clock                    (core_clk),
    .reset                    (unit_reset[RESET_CSR]),
    .cfg_clk                  (cfg_clk),
    .csr_reset                (csr_reset),
    .phase                    (csr_phase),
    .csr_awvalid              (csr_awvalid),
    .csr_awready              (csr_awready),
    .csr_awaddr               (csr_awaddr[11:2]),
    .csr_wvalid               (csr_wvalid),
    .csr_wready               (csr_wready),
    .csr_wdata                (csr_wdata),
    .csr_bvalid               (csr_bvalid),
    .csr_bready               (csr_bready),
    .csr_bresp                (csr_bresp),
    .csr_arvalid              (csr_arvalid),
    .csr_arready              (csr_arready),
    .csr_araddr               (csr_araddr[11:2]),
    .csr_rvalid               (csr_rvalid),
    .csr_rready               (csr_rready),
    .csr_rdata                (csr_rdata),
    .csr_rresp                (csr_rresp),
    .csr_irq                  (csr_irq),
    .ctrl_enable              (ctrl_enable),
    .ctrl_controller_id       (ctrl_controller_id),
    .ctrl_migrate_enable      (ctrl_migrate_enable),
    .migrate_threshold        (migrate_threshold),
    .pull_timeout             (pull_timeout),
    .grant_timeout            (grant_timeout),
    .request_timeout          (request_timeout),
    .init_pattern             (init_pattern),
    .init_start               (init_start),
    .init_busy                (init_busy),
    .xfer_resolve_valid       (xfer_resolve_valid),
    .xfer_resolve_extent      (xfer_resolve_extent),
    .partner_reset            (partner_reset),
    .dir_request_valid        (dir_request_valid),
    .dir_request_ready        (dir_request_ready),
    .dir_request_kind         (dir_request_kind),
    .dir_request_extent       (dir_request_extent),
    .dir_request_data         (dir_request_data),
    .dir_request_raw          (dir_request_raw),
    .dir_request_mask         (dir_request_mask),
    .dir_reply_valid          (dir_reply_valid),
    .dir_reply_data           (dir_reply_data),
    .dir_reply_raw            (dir_reply_raw),
    .count_host_cmds          ({3'd0, count_host_cmd}),
    .count_writes_local       ({3'd0, count_writes_local}),
    .count_writes_forwarded   ({3'd0, count_writes_forwarded}),
    .count_reads_local        ({3'd0, count_reads_local}),
    .count_reads_remote       ({3'd0, count_reads_remote}),
    .count_pulls              ({2'd0, count_pulls}),
    .count_grants             ({2'd0, count_grants}),
    .count_timeouts           ({2'd0, count_timeouts}),
    .count_protocol_errors    ({2'd0, count_protocol_errors}),
    .count_error_responses    ({2'd0, count_error_responses}),
    .count_ecc_corrected      (count_ecc_corrected),
    .ecc_uncorrectable        (ecc_uncorrectable),
    .ecc_uncorrectable_extent (ecc_uncorrectable_extent),
    .pull_failed              (pull_failed),
    .grant_failed             (grant_failed),
    .failed_valid             (failed_valid),
    .failed_extent            (failed_extent),
    .failed_next_valid        (failed_next_valid),
    .failed_next_extent       (failed_next_extent),
    .request_timed_out        (request_timed_out)
  );

  // host port
  ote_host_port u_host_port (
    .clock            (core_clk),
    .reset            (unit_reset[RESET_HOST]),
    .enable           (ctrl_enable),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd_ready   (host_cmd_ready),
    .host_cmd_op      (host_cmd_op),
    .host_cmd_addr    (host_cmd_addr),
    .host_cmd_beats   (host_cmd_beats),
    .host_cmd_tag     (host_cmd_tag),
    .host_wdata_valid (host_wdata_valid),
    .host_wdata_ready (host_wdata_ready),
    .host_wdata_data  (host_wdata_data),
    .host_wdata_last  (host_wdata_last),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_ready (host_rdata_ready),
    .host_rdata_data  (host_rdata_data),
    .host_rdata_tag   (host_rdata_tag),
    .host_rdata_last  (host_rdata_last),
    .host_rdata_err   (host_rdata_err),
    .host_wresp_valid (host_wresp_valid),
    .host_wresp_ready (host_wresp_ready),
    .host_wresp_tag   (host_wresp_tag),
    .host_wresp_err   (host_wresp_err),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_op           (cmd_op),
    .cmd_addr         (cmd_addr),
    .cmd_beats        (cmd_beats),
    .cmd_tag          (cmd_tag),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_data       (write_data),
    .write_last       (unused_write_last),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_data        (read_data),
    .read_tag         (read_tag),
    .read_last        (read_last),
    .read_err         (read_err),
    .response_valid   (response_valid),
    .response_ready   (response_ready),
    .response_tag     (response_tag),
    .response_err     (response_err)
  );

  // command router and bank queues
  ote_cmd_router u_router (
    .clock               (core_clk),
    .reset               (unit_reset[RESET_ROUTER]),
    .enable              (ctrl_enable),
    .controller_id       (ctrl_controller_id),
    .migrate_enable      (ctrl_migrate_enable),
    .migrate_threshold   (migrate_threshold),
    .init_pattern        (init_pattern),
    .init_start          (init_start),
    .init_busy           (init_busy),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_op              (cmd_op),
    .cmd_addr            (cmd_addr),
    .cmd_beats           (cmd_beats),
    .cmd_tag             (cmd_tag),
    .count_host_cmd      (count_host_cmd),
    .alloc_valid         (alloc_valid),
    .alloc_granule       (alloc_granule),
    .alloc_bank          (alloc_bank),
    .alloc_take          (alloc_take),
    .alloc_beats         (alloc_beats),
    .write_response_sent (write_response_sent),
    .write_credit_return (write_credit_return),
    .engine_credit_return (engine_credit_return),
    .engine_credit       (engine_credit),
    .engine_credit_take  (engine_credit_take),
    .engine_op_valid     (engine_op_valid),
    .engine_op_ready     (engine_op_ready),
    .engine_op           (engine_op),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_extent         (done_extent),
    .dir_request_valid   (dir_request_valid),
    .dir_request_ready   (dir_request_ready),
    .dir_request_kind    (dir_request_kind),
    .dir_request_extent  (dir_request_extent),
    .dir_request_data    (dir_request_data),
    .dir_request_raw     (dir_request_raw),
    .dir_request_mask    (dir_request_mask),
    .bank_op_valid       (bank_op_valid),
    .bank_op_ready       (bank_op_ready),
    .bank_op             (bank_op),
    .bank_phase          (bank_phase),
    .bank_controller_id  (bank_controller_id),
    .bank_pull_enable    (bank_pull_enable),
    .bank_pull_threshold (bank_pull_threshold),
    .bank_init_pattern   (bank_init_pattern),
    .bank_dir_value      (bank_dir_value)
  );

  // directory banks
  for (genvar b = 0; b < BANKS; b++) begin : g_dir_bank
    ote_dir_bank #(
      .FENCE_LISTS (FENCE_LISTS)
    ) u_bank (
      .clock             (core_clk),
      .reset             (unit_reset[RESET_BANK + b]),
      .phase             (bank_phase),
      .controller_id     (bank_controller_id),
      .pull_enable       (bank_pull_enable),
      .pull_threshold    (bank_pull_threshold),
      .init_pattern      (bank_init_pattern),
      .dir_value         (bank_dir_value),
      .op_valid          (bank_op_valid[b]),
      .op_ready          (bank_op_ready[b]),
      .op                (bank_op[b]),
      .fence_nonempty    (fence_nonempty),
      .fence_taken       (fence_taken[b]),
      .fence_hold        (fence_hold[b]),
      .decision_valid    (decision_valid[b]),
      .decision_ready    (decision_ready[b]),
      .decision          (decision[b]),
      .ecc_valid         (ecc_valid[b]),
      .ecc_corrected     (ecc_corrected[b]),
      .ecc_uncorrectable (ecc_uncorrectable_entries[b]),
      .ecc_word          (ecc_word[b])
    );
  end

  // decision dispatch and host response merge
  ote_dispatcher u_dispatcher (
    .clock                    (core_clk),
    .reset                    (unit_reset[RESET_DISPATCHER]),
    .decision_valid           (decision_valid),
    .decision_ready           (decision_ready),
    .decision                 (decision),
    .ecc_valid                (ecc_valid),
    .ecc_corrected            (ecc_corrected),
    .ecc_uncorrectable        (ecc_uncorrectable_entries),
    .ecc_word                 (ecc_word),
    .dram_write_valid         (dram_write_valid),
    .dram_write_ready         (dram_write_ready),
    .dram_write_kind          (dram_write_kind),
    .dram_write_invalidate    (dram_write_invalidate),
    .dram_write_addr          (dram_write_addr),
    .dram_write_beats         (dram_write_beats),
    .dram_write_tag           (dram_write_tag),
    .dram_read_valid          (dram_read_valid),
    .dram_read_ready          (dram_read_ready),
    .dram_read_kind           (dram_read_kind),
    .dram_read_addr           (dram_read_addr),
    .dram_read_beats          (dram_read_beats),
    .dram_read_tag            (dram_read_tag),
    .dram_read_reserved       (dram_read_reserved),
    .completion_valid         (completion_valid),
    .completion_ready         (completion_ready),
    .completion_kind          (write_kind_t'(completion_kind)),
    .completion_extent        (completion_extent),
    .completion_tag           (completion_tag),
    .completion_err           (completion_err),
    .engine_decision_valid    (engine_decision_valid),
    .engine_decision_ready    (engine_decision_ready),
    .engine_decision          (engine_decision),
    .busy_extent         (busy_extent),
    .read_busy                (dispatch_read_busy),
    .write_busy               (dispatch_write_busy),
    .held_read_valid          (held_read_valid),
    .held_read_ready          (held_read_ready),
    .held_read_partner        (held_read_partner),
    .held_read_error          (held_read_error),
    .held_read_addr           (held_read_addr),
    .held_read_beats          (held_read_beats),
    .held_read_tag            (held_read_tag),
    .held_read_bounced        (held_read_bounced),
    .host_read_room           (host_read_room),
    .held_read_dropped        (held_read_dropped),
    .held_read_dropped_large  (held_read_dropped_large),
    .bounce_listed            (bounce_listed),
    .bounce_listed_large      (bounce_listed_large),
    .staging_request_valid    (staging_dram_request_valid),
    .staging_request_ready    (staging_dram_request_ready),
    .staging_request_granule  (staging_dram_request_granule),
    .staging_request_bank     (staging_dram_request_bank),
    .staging_request_beats    (staging_dram_request_beats),
    .staging_request_discard  (staging_dram_request_discard),
    .transfer_request_valid   (transfer_request_valid),
    .transfer_request_ready   (transfer_request_ready),
    .transfer_request_slot    (transfer_request_slot),
    .transfer_request_beats   (transfer_request_beats),
    .forward_request_valid    (staging_link_request_valid),
    .forward_request_ready    (staging_link_request_ready),
    .forward_request_granule  (staging_link_request_granule),
    .forward_request_bank     (staging_link_request_bank),
    .forward_request_beats    (staging_link_request_beats),
    .engine_invalidate_valid  (engine_invalidate_valid),
    .engine_invalidate_ready  (engine_invalidate_ready),
    .engine_invalidate_extent (engine_invalidate_extent),
    .engine_invalidate_tag    (engine_invalidate_tag),
    .engine_completion_valid  (engine_completion_valid),
    .engine_completion_ready  (engine_completion_ready),
    .engine_completion_kind   (engine_completion_kind),
    .engine_completion_tag    (engine_completion_tag),
    .engine_completion_err    (engine_completion_err),
    .engine_wresp_valid       (engine_wresp_valid),
    .engine_wresp_ready       (engine_wresp_ready),
    .engine_wresp_tag         (engine_wresp_tag),
    .engine_wresp_err         (engine_wresp_err),
    .wresp_park_valid         (wresp_park_valid),
    .wresp_park_ready         (wresp_park_ready),
    .wresp_park_tag           (wresp_park_tag),
    .wresp_park_err           (wresp_park_err),
    .engine_rerror_valid      (engine_rerror_valid),
    .engine_rerror_ready      (engine_rerror_ready),
    .engine_rerror_tag        (engine_rerror_tag),
    .engine_forward_open      (engine_forward_open),
    .engine_forward_valid     (engine_forward_valid),
    .engine_forward_room      (engine_forward_room),
    .engine_forward_granule   (engine_forward_granule),
    .engine_forward_bank      (engine_forward_bank),
    .engine_forward_beats     (engine_forward_beats),
    .dram_rdata_valid         (host_read_valid),
    .dram_rdata_first         (host_read_first),
    .dram_rdata_space         (host_read_space),
    .dram_rdata_retry         (host_read_retry),
    .dram_rdata_data          (host_read_data),
    .dram_rdata_tag           (host_read_tag),
    .dram_rdata_last          (host_read_last),
    .dram_rdata_err           (host_read_err),
    .dram_rdata_beats         (host_read_beats),
    .dram_rdata_reserved      (host_read_reserved),
    .xfer_rdata_valid         (transfer_host_valid),
    .xfer_rdata_ready         (transfer_host_ready),
    .xfer_rdata_data          (transfer_host_data),
    .xfer_rdata_tag           (transfer_host_tag),
    .xfer_rdata_last          (transfer_host_last),
    .host_rdata_valid         (read_valid),
    .host_rdata_ready         (read_ready),
    .host_rdata_data          (read_data),
    .host_rdata_tag           (read_tag),
    .host_rdata_last          (read_last),
    .host_rdata_err           (read_err),
    .host_wresp_valid         (response_valid),
    .host_wresp_ready         (response_ready),
    .host_wresp_tag           (response_tag),
    .host_wresp_err           (response_err),
    .write_credit_return      (write_credit_return),
    .done_valid               (done_valid),
    .done_ready               (done_ready),
    .done_extent              (done_extent),
    .write_response_sent      (write_response_sent),
    .dir_reply_valid          (dir_reply_valid),
    .dir_reply_data           (dir_reply_data),
    .dir_reply_raw            (dir_reply_raw),
    .count_writes_local       (count_writes_local),
    .count_writes_forwarded   (count_writes_forwarded),
    .count_reads_local        (count_reads_local),
    .count_error_responses    (count_error_responses),
    .count_ecc_corrected      (count_ecc_corrected),
    .ecc_uncorrectable_valid  (ecc_uncorrectable),
    .ecc_uncorrectable_extent (ecc_uncorrectable_extent)
  );

  // transfer engine
  ote_xfer_engine #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_xfer (
    .clock                   (core_clk),
    .reset                   (unit_reset[RESET_XFER]),
    .scan_en                 (scan_en),
    .pull_timeout            (pull_timeout),
    .grant_timeout           (grant_timeout),
    .request_timeout         (request_timeout),
    .xfer_resolve_valid      (xfer_resolve_valid),
    .xfer_resolve_extent     (xfer_resolve_extent),
    .partner_reset           (partner_reset),
    .decision_valid          (engine_decision_valid),
    .decision_ready          (engine_decision_ready),
    .decision                (engine_decision),
    .completion_valid        (engine_completion_valid),
    .completion_ready        (engine_completion_ready),
    .completion_kind         (engine_completion_kind),
    .completion_tag          (engine_completion_tag),
    .completion_err          (engine_completion_err),
    .invalidate_valid        (engine_invalidate_valid),
    .invalidate_ready        (engine_invalidate_ready),
    .invalidate_extent       (engine_invalidate_extent),
    .invalidate_tag          (engine_invalidate_tag),
    .wresp_valid             (engine_wresp_valid),
    .wresp_ready             (engine_wresp_ready),
    .wresp_tag               (engine_wresp_tag),
    .wresp_err               (engine_wresp_err),
    .wresp_park_valid        (wresp_park_valid),
    .wresp_park_ready        (wresp_park_ready),
    .wresp_park_tag          (wresp_park_tag),
    .wresp_park_err          (wresp_park_err),
    .rerror_valid            (engine_rerror_valid),
    .rerror_ready            (engine_rerror_ready),
    .rerror_tag              (engine_rerror_tag),
    .op_valid                (engine_op_valid),
    .op_ready                (engine_op_ready),
    .op                      (engine_op),
    .write_credit            (engine_credit),
    .write_credit_take       (engine_credit_take),
    .write_credit_return     (engine_credit_return),
    .forward_open            (engine_forward_open),
    .forward_request_room    (engine_forward_room),
    .forward_request_valid   (engine_forward_valid),
    .forward_request_granule (engine_forward_granule),
    .forward_request_bank    (engine_forward_bank),
    .forward_request_beats   (engine_forward_beats),
    .fence_nonempty          (fence_nonempty),
    .fence_taken             (fence_taken),
    .bank_issue              (bank_op_valid & bank_op_ready),
    .bank_issue_op           (bank_op),
    .bank_decided            (decision_valid),
    .bank_decision           (decision),
    .fence_hold              (fence_hold),
    .busy_extent             (busy_extent),
    .read_busy               (read_busy),
    .write_busy              (write_busy),
    .held_read_valid         (held_read_valid),
    .held_read_ready         (held_read_ready),
    .held_read_partner       (held_read_partner),
    .held_read_error         (held_read_error),
    .held_read_addr          (held_read_addr),
    .held_read_beats         (held_read_beats),
    .held_read_tag           (held_read_tag),
    .held_read_bounced       (held_read_bounced),
    .host_read_room          (host_read_room),
    .held_read_dropped       (held_read_dropped),
    .held_read_dropped_large (held_read_dropped_large),
    .bounce_valid            (bounce_valid),
    .bounce_ready            (bounce_ready),
    .bounce_addr             (bounce_addr),
    .bounce_beats            (bounce_beats),
    .bounce_tag              (bounce_tag),
    .read_alloc_valid        (read_alloc_valid),
    .read_alloc_slot         (read_alloc_slot),
    .read_alloc_take         (read_alloc_take),
    .slot_free_valid         (slot_free_valid),
    .slot_free_slot          (slot_free_slot),
    .readout_valid           (readout_valid),
    .readout_ready           (readout_ready),
    .readout_slot            (readout_slot),
    .readout_beats           (readout_beats),
    .readout_tag             (readout_tag),
    .rx_request_valid        (rx_request_valid),
    .rx_request_ready        (rx_request_ready),
    .rx_request_header       (rx_request_header),
    .rx_request_slot         (rx_request_slot),
    .rx_request_slot_valid   (rx_request_slot_valid),
    .rx_response_valid       (rx_response_valid),
    .rx_response_ready       (rx_response_ready),
    .rx_response_header      (rx_response_header),
    .tx_request_valid        (tx_request_valid),
    .tx_request_ready        (tx_request_ready),
    .tx_requests_held        (tx_requests_held),
    .tx_request_header       (tx_request_header),
    .tx_request_from_staging (tx_request_from_staging),
    .tx_request_granule      (unused_tx_request_granule),
    .tx_request_bank         (unused_tx_request_bank),
    .tx_request_sent         (tx_request_sent),
    .tx_request_sent_read    (tx_request_sent_read),
    .tx_request_sent_tag     (tx_request_sent_tag),
    .tx_response_valid       (tx_response_valid),
    .tx_response_ready       (tx_response_ready),
    .tx_response_header      (tx_response_header),
    .count_pulls             (count_pulls),
    .count_grants            (count_grants),
    .count_timeouts          (count_timeouts),
    .count_protocol_errors   (count_protocol_errors),
    .pull_failed             (pull_failed),
    .grant_failed            (grant_failed),
    .failed_valid            (failed_valid),
    .failed_extent           (failed_extent),
    .failed_next_valid       (failed_next_valid),
    .failed_next_extent      (failed_next_extent),
    .request_timed_out       (request_timed_out),
    .count_reads_remote      (count_reads_remote)
  );

  // staging buffer
  ote_staging_buffer u_staging (
    .clock                (core_clk),
    .reset                (unit_reset[RESET_STAGING]),
    .alloc_valid          (alloc_valid),
    .alloc_granule        (alloc_granule),
    .alloc_bank           (alloc_bank),
    .alloc_take           (alloc_take),
    .alloc_beats          (alloc_beats),
    .write_valid          (write_valid),
    .write_ready          (write_ready),
    .write_data           (write_data),
    .dram_request_valid   (staging_dram_request_valid),
    .dram_request_ready   (staging_dram_request_ready),
    .dram_request_granule (staging_dram_request_granule),
    .dram_request_bank    (staging_dram_request_bank),
    .dram_request_beats   (staging_dram_request_beats),
    .dram_request_discard (staging_dram_request_discard),
    .dram_data_valid      (staging_dram_data_valid),
    .dram_data_ready      (staging_dram_data_ready),
    .dram_data_data       (staging_dram_data_data),
    .dram_data_last       (staging_dram_data_last),
    .link_request_valid   (staging_link_request_valid),
    .link_request_ready   (staging_link_request_ready),
    .link_request_granule (staging_link_request_granule),
    .link_request_bank    (staging_link_request_bank),
    .link_request_beats   (staging_link_request_beats),
    .link_request_discard (1'b0),
    .link_data_valid      (staging_link_data_valid),
    .link_data_ready      (staging_link_data_ready),
    .link_data_data       (staging_link_data_data),
    .link_data_last       (staging_link_data_last)
  );

  // transfer buffer; a slot read out to the host or to DRAM is freed after its last beat
  ote_transfer_buffer u_transfer (
    .clock                (core_clk),
    .reset                (unit_reset[RESET_TRANSFER]),
    .write_valid          (transfer_write_valid),
    .write_slot           (transfer_write_slot),
    .write_beat           (transfer_write_beat),
    .write_data           (transfer_write_data),
    .read_alloc_valid     (read_alloc_valid),
    .read_alloc_slot      (read_alloc_slot),
    .read_alloc_take      (read_alloc_take),
    .forward_alloc_valid  (forward_alloc_valid),
    .forward_alloc_slot   (forward_alloc_slot),
    .forward_alloc_take   (forward_alloc_take),
    .free_valid           (slot_free_valid),
    .free_slot            (slot_free_slot),
    .host_request_valid   (readout_valid),
    .host_request_ready   (readout_ready),
    .host_request_slot    (readout_slot),
    .host_request_beats   (readout_beats),
    .host_request_tag     (readout_tag),
    .host_request_release (1'b1),
    .host_data_valid      (transfer_host_valid),
    .host_data_ready      (transfer_host_ready),
    .host_data_data       (transfer_host_data),
    .host_data_tag        (transfer_host_tag),
    .host_data_last       (transfer_host_last),
    .dram_request_valid   (transfer_request_valid),
    .dram_request_ready   (transfer_request_ready),
    .dram_request_slot    (transfer_request_slot),
    .dram_request_beats   (transfer_request_beats),
    .dram_request_release (1'b1),
    .dram_data_valid      (transfer_data_valid),
    .dram_data_ready      (transfer_data_ready),
    .dram_data_data       (transfer_data_data),
    .dram_data_last       (transfer_data_last)
  );

  // dram cache port
  ote_dram_master u_dram (
    .clock                    (core_clk),
    .reset                    (unit_reset[RESET_DRAM]),
    .enable                   (ctrl_enable),
    .write_request_valid      (dram_write_valid),
    .write_request_ready      (dram_write_ready),
    .write_request_kind       (dram_write_kind),
    .write_request_invalidate (dram_write_invalidate),
    .write_request_addr       (dram_write_addr),
    .write_request_beats      (dram_write_beats),
    .write_request_tag        (dram_write_tag),
    .read_request_valid       (dram_read_valid),
    .read_request_ready       (dram_read_ready),
    .read_request_kind        (dram_read_kind),
    .read_request_addr        (dram_read_addr),
    .read_request_beats       (dram_read_beats),
    .read_request_tag         (dram_read_tag),
    .read_request_reserved    (dram_read_reserved),
    .completion_valid         (completion_valid),
    .completion_ready         (completion_ready),
    .completion_kind          (completion_kind),
    .completion_extent        (completion_extent),
    .completion_tag           (completion_tag),
    .completion_err           (completion_err),
    .host_read_valid          (host_read_valid),
    .host_read_space          (host_read_space),
    .host_read_retry          (host_read_retry),
    .host_read_first          (host_read_first),
    .host_read_data           (host_read_data),
    .host_read_tag            (host_read_tag),
    .host_read_last           (host_read_last),
    .host_read_err            (host_read_err),
    .host_read_beats          (host_read_beats),
    .host_read_reserved       (host_read_reserved),
    .bounce_valid             (bounce_valid),
    .bounce_ready             (bounce_ready),
    .bounce_addr              (bounce_addr),
    .bounce_beats             (bounce_beats),
    .bounce_tag               (bounce_tag),
    .partner_read_valid       (partner_read_valid),
    .partner_read_ready       (partner_read_ready),
    .partner_read_data        (partner_read_data),
    .partner_read_last        (partner_read_last),
    .partner_read_err         (partner_read_err),
    .partner_read_tag         (partner_read_tag),
    .partner_read_beats       (partner_read_beats),
    .partner_read_extent      (partner_read_extent),
    .reserve_valid            (reserve_valid),
    .reserve_ready            (reserve_ready),
    .reserve_flits            (reserve_flits),
    .busy_extent         (busy_extent),
    .read_busy                (dram_read_busy),
    .write_busy               (dram_write_busy),
    .staging_data_valid       (staging_dram_data_valid),
    .staging_data_ready       (staging_dram_data_ready),
    .staging_data_data        (staging_dram_data_data),
    .staging_data_last        (staging_dram_data_last),
    .transfer_data_valid      (transfer_data_valid),
    .transfer_data_ready      (transfer_data_ready),
    .transfer_data_data       (transfer_data_data),
    .transfer_data_last       (transfer_data_last),
    .dram_awvalid             (dram_awvalid),
    .dram_awready             (dram_awready),
    .dram_awid                (dram_awid),
    .dram_awaddr              (dram_awaddr),
    .dram_awlen               (dram_awlen),
    .dram_awsize              (dram_awsize),
    .dram_awburst             (dram_awburst),
    .dram_awlock              (dram_awlock),
    .dram_awcache             (dram_awcache),
    .dram_awprot              (dram_awprot),
    .dram_awqos               (dram_awqos),
    .dram_wvalid              (dram_wvalid),
    .dram_wready              (dram_wready),
    .dram_wdata               (dram_wdata),
    .dram_wstrb               (dram_wstrb),
    .dram_wlast               (dram_wlast),
    .dram_bvalid              (dram_bvalid),
    .dram_bready              (dram_bready),
    .dram_bid                 (dram_bid),
    .dram_bresp               (dram_bresp),
    .dram_arvalid             (dram_arvalid),
    .dram_arready             (dram_arready),
    .dram_arid                (dram_arid),
    .dram_araddr              (dram_araddr),
    .dram_arlen               (dram_arlen),
    .dram_arsize              (dram_arsize),
    .dram_arburst             (dram_arburst),
    .dram_arlock              (dram_arlock),
    .dram_arcache             (dram_arcache),
    .dram_arprot              (dram_arprot),
    .dram_arqos               (dram_arqos),
    .dram_rvalid              (dram_rvalid),
    .dram_rready              (dram_rready),
    .dram_rid                 (dram_rid),
    .dram_rdata               (dram_rdata),
    .dram_rresp               (dram_rresp),
    .dram_rlast               (dram_rlast)
  );

  // link port
  ote_link_port u_link (
    .clock                   (core_clk),
    .reset                   (unit_reset[RESET_LINK]),
    .enable                  (ctrl_enable),
    .partner_reset           (partner_reset),
    .link_tx_valid           (link_tx_valid),
    .link_tx_flit            (link_tx_flit),
    .link_tx_vc              (link_tx_vc),
    .link_tx_credit          (link_tx_credit),
    .link_rx_valid           (link_rx_valid),
    .link_rx_flit            (link_rx_flit),
    .link_rx_vc              (link_rx_vc),
    .link_rx_credit          (link_rx_credit),
    .tx_request_valid        (tx_request_valid),
    .tx_request_ready        (tx_request_ready),
    .tx_requests_held        (tx_requests_held),
    .tx_request_header       (tx_request_header),
    .tx_request_from_staging (tx_request_from_staging),
    .tx_request_sent         (tx_request_sent),
    .tx_request_sent_read    (tx_request_sent_read),
    .tx_request_sent_tag     (tx_request_sent_tag),
    .tx_response_valid       (tx_response_valid),
    .tx_response_ready       (tx_response_ready),
    .tx_response_header      (tx_response_header),
    .partner_read_valid      (partner_read_valid),
    .partner_read_ready      (partner_read_ready),
    .partner_read_data       (partner_read_data),
    .partner_read_last       (partner_read_last),
    .partner_read_err        (partner_read_err),
    .partner_read_tag        (partner_read_tag),
    .partner_read_beats      (partner_read_beats),
    .partner_read_extent     (partner_read_extent),
    .reserve_valid           (reserve_valid),
    .reserve_ready           (reserve_ready),
    .reserve_flits           (reserve_flits),
    .staging_data_valid      (staging_link_data_valid),
    .staging_data_ready      (staging_link_data_ready),
    .staging_data_data       (staging_link_data_data),
    .staging_data_last       (staging_link_data_last),
    .transfer_write_valid    (transfer_write_valid),
    .transfer_write_slot     (transfer_write_slot),
    .transfer_write_beat     (transfer_write_beat),
    .transfer_write_data     (transfer_write_data),
    .forward_alloc_valid     (forward_alloc_valid),
    .forward_alloc_slot      (forward_alloc_slot),
    .forward_alloc_take      (forward_alloc_take),
    .rx_request_valid        (rx_request_valid),
    .rx_request_ready        (rx_request_ready),
    .rx_request_header       (rx_request_header),
    .rx_request_slot         (rx_request_slot),
    .rx_request_slot_valid   (rx_request_slot_valid),
    .rx_response_valid       (rx_response_valid),
    .rx_response_ready       (rx_response_ready),
    .rx_response_header      (rx_response_header)
  );

endmodule
