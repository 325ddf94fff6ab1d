`timescale 1ns/1ps
module reset_x_tb;
  localparam real PERIOD_NS = 1.111;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CSR_RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 200;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_aresetn = 1'b0;

  // control outputs
  logic [15:0] scan_out;
  logic        host_cmd_ready;
  logic        host_wdata_ready;
  logic        host_rdata_valid;
  logic [7:0]  host_rdata_tag;
  logic        host_rdata_last;
  logic        host_rdata_err;
  logic        host_wresp_valid;
  logic [7:0]  host_wresp_tag;
  logic        host_wresp_err;
  logic        dram_awvalid;
  logic [5:0]  dram_awid;
  logic [7:0]  dram_awlen;
  logic [2:0]  dram_awsize;
  logic [1:0]  dram_awburst;
  logic        dram_awlock;
  logic [3:0]  dram_awcache;
  logic [2:0]  dram_awprot;
  logic [3:0]  dram_awqos;
  logic        dram_wvalid;
  logic        dram_wlast;
  logic        dram_bready;
  logic        dram_arvalid;
  logic [5:0]  dram_arid;
  logic [7:0]  dram_arlen;
  logic [2:0]  dram_arsize;
  logic [1:0]  dram_arburst;
  logic        dram_arlock;
  logic [3:0]  dram_arcache;
  logic [2:0]  dram_arprot;
  logic [3:0]  dram_arqos;
  logic        dram_rready;
  logic        link_tx_valid;
  logic        link_tx_vc;
  logic [1:0]  link_rx_credit;
  logic        csr_awready;
  logic        csr_wready;
  logic        csr_bvalid;
  logic [1:0]  csr_bresp;
  logic        csr_arready;
  logic        csr_rvalid;
  logic [1:0]  csr_rresp;
  logic        csr_phase;
  logic        csr_irq;

  // data buses are not checked, and every input rests at zero
  muskie_ote dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .csr_aresetn      (csr_aresetn),
    .scan_en          (1'b0),
    .scan_in          (16'b0),
    .scan_out         (scan_out),
    .host_cmd_valid   (1'b0),
    .host_cmd_ready   (host_cmd_ready),
    .host_cmd_op      (2'b0),
    .host_cmd_addr    (28'b0),
    .host_cmd_beats   (4'b0),
    .host_cmd_tag     (8'b0),
    .host_wdata_valid (1'b0),
    .host_wdata_ready (host_wdata_ready),
    .host_wdata_data  (256'b0),
    .host_wdata_last  (1'b0),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_ready (1'b0),
    .host_rdata_data  (),
    .host_rdata_tag   (host_rdata_tag),
    .host_rdata_last  (host_rdata_last),
    .host_rdata_err   (host_rdata_err),
    .host_wresp_valid (host_wresp_valid),
    .host_wresp_ready (1'b0),
    .host_wresp_tag   (host_wresp_tag),
    .host_wresp_err   (host_wresp_err),
    .dram_awvalid     (dram_awvalid),
    .dram_awready     (1'b0),
    .dram_awid        (dram_awid),
    .dram_awaddr      (),
    .dram_awlen       (dram_awlen),
    .dram_awsize      (dram_awsize),
    .dram_awburst     (dram_awburst),
    .dram_awlock      (dram_awlock),
    .dram_awcache     (dram_awcache),
    .dram_awprot      (dram_awprot),
    .dram_awqos       (dram_awqos),
    .dram_wvalid      (dram_wvalid),
    .dram_wready      (1'b0),
    .dram_wdata       (),
    .dram_wstrb       (),
    .dram_wlast       (dram_wlast),
    .dram_bvalid      (1'b0),
    .dram_bready      (dram_bready),
    .dram_bid         (6'b0),
    .dram_bresp       (2'b0),
    .dram_arvalid     (dram_arvalid),
    .dram_arready     (1'b0),
    .dram_arid        (dram_arid),
    .dram_araddr      (),
    .dram_arlen       (dram_arlen),
    .dram_arsize      (dram_arsize),
    .dram_arburst     (dram_arburst),
    .dram_arlock      (dram_arlock),
    .dram_arcache     (dram_arcache),
    .dram_arprot      (dram_arprot),
    .dram_arqos       (dram_arqos),
    .dram_rvalid      (1'b0),
    .dram_rready      (dram_rready),
    .dram_rid         (6'b0),
    .dram_rdata       (256'b0),
    .dram_rresp       (2'b0),
    .dram_rlast       (1'b0),
    .link_tx_valid    (link_tx_valid),
    .link_tx_flit     (),
    .link_tx_vc       (link_tx_vc),
    .link_tx_credit   (2'b0),
    .link_rx_valid    (1'b0),
    .link_rx_flit     (256'b0),
    .link_rx_vc       (1'b0),
    .link_rx_credit   (link_rx_credit),
    .csr_awvalid      (1'b0),
    .csr_awready      (csr_awready),
    .csr_awaddr       (12'b0),
    .csr_awprot       (3'b0),
    .csr_wvalid       (1'b0),
    .csr_wready       (csr_wready),
    .csr_wdata        (32'b0),
    .csr_wstrb        (4'b0),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (1'b0),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (1'b0),
    .csr_arready      (csr_arready),
    .csr_araddr       (12'b0),
    .csr_arprot       (3'b0),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (1'b0),
    .csr_rdata        (),
    .csr_rresp        (csr_rresp),
    .csr_phase        (csr_phase),
    .csr_irq          (csr_irq)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // each output keeps its place in the list of checks below
  localparam int OUTPUTS = 44;
  string name [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  int position;

  task automatic check(input string output_name, input logic [15:0] value, input int cycle);
    name[position] = output_name;
    if ($isunknown(value)) begin
      if (unknown_cycles[position] == 0) begin
        first_unknown[position] = cycle;
      end
      last_unknown[position] = cycle;
      unknown_cycles[position]++;
    end
    position++;
  endtask

  initial begin
    int failures;

    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
    end

    // both resets at their minimum length
    repeat (CSR_RESET_CYCLES) @(posedge core_clk);
    #(PERIOD_NS / 4) csr_aresetn = 1'b1;
    repeat (CORE_RESET_CYCLES - CSR_RESET_CYCLES) @(posedge core_clk);
    #(PERIOD_NS / 4) rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge core_clk);
      position = 0;
      check("scan_out", scan_out, cycle);
      check("host_cmd_ready", host_cmd_ready, cycle);
      check("host_wdata_ready", host_wdata_ready, cycle);
      check("host_rdata_valid", host_rdata_valid, cycle);
      check("host_rdata_tag", host_rdata_tag, cycle);
      check("host_rdata_last", host_rdata_last, cycle);
      check("host_rdata_err", host_rdata_err, cycle);
      check("host_wresp_valid", host_wresp_valid, cycle);
      check("host_wresp_tag", host_wresp_tag, cycle);
      check("host_wresp_err", host_wresp_err, cycle);
      check("dram_awvalid", dram_awvalid, cycle);
      check("dram_awid", dram_awid, cycle);
      check("dram_awlen", dram_awlen, cycle);
      check("dram_awsize", dram_awsize, cycle);
      check("dram_awburst", dram_awburst, cycle);
      check("dram_awlock", dram_awlock, cycle);
      check("dram_awcache", dram_awcache, cycle);
      check("dram_awprot", dram_awprot, cycle);
      check("dram_awqos", dram_awqos, cycle);
      check("dram_wvalid", dram_wvalid, cycle);
      check("dram_wlast", dram_wlast, cycle);
      check("dram_bready", dram_bready, cycle);
      check("dram_arvalid", dram_arvalid, cycle);
      check("dram_arid", dram_arid, cycle);
      check("dram_arlen", dram_arlen, cycle);
      check("dram_arsize", dram_arsize, cycle);
      check("dram_arburst", dram_arburst, cycle);
      check("dram_arlock", dram_arlock, cycle);
      check("dram_arcache", dram_arcache, cycle);
      check("dram_arprot", dram_arprot, cycle);
      check("dram_arqos", dram_arqos, cycle);
      check("dram_rready", dram_rready, cycle);
      check("link_tx_valid", link_tx_valid, cycle);
      check("link_tx_vc", link_tx_vc, cycle);
      check("link_rx_credit", link_rx_credit, cycle);
      check("csr_awready", csr_awready, cycle);
      check("csr_wready", csr_wready, cycle);
      check("csr_bvalid", csr_bvalid, cycle);
      check("csr_bresp", csr_bresp, cycle);
      check("csr_arready", csr_arready, cycle);
      check("csr_rvalid", csr_rvalid, cycle);
      check("csr_rresp", csr_rresp, cycle);
      check("csr_phase", csr_phase, cycle);
      check("csr_irq", csr_irq, cycle);
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("FAIL reset_x: %s unknown in %0d of %0d cycles after reset, first in cycle %0d, last in cycle %0d",
                 name[index], unknown_cycles[index], CHECKED_CYCLES, first_unknown[index], last_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS reset_x: %0d control outputs known in each of %0d cycles after reset", OUTPUTS, CHECKED_CYCLES);
    end
    $finish;
  end
endmodule
