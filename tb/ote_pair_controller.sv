`timescale 1ns/1ps
module ote_pair_controller #(
  parameter string NAME = "A"
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         csr_aresetn,
  output logic         link_tx_valid,
  output logic [255:0] link_tx_flit,
  output logic         link_tx_vc,
  input  logic [1:0]   link_tx_credit,
  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_flit,
  input  logic         link_rx_vc,
  output logic [1:0]   link_rx_credit
);
  import ote_reference_model::*;
  import ote_tb_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MIGRATE_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_PULL_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_GRANT_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_REQUEST_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_INIT_PATTERN = 12'h020;
  localparam logic [11:0] REG_INIT_START = 12'h024;
  localparam logic [11:0] REG_DIR_ADDR = 12'h030;
  localparam logic [11:0] REG_DIR_DATA = 12'h034;
  localparam logic [11:0] REG_DIR_CMD = 12'h038;
  localparam logic [11:0] REG_ECC_STATUS = 12'h044;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h050;
  localparam logic [11:0] REG_CNT_WRITES_LOCAL = 12'h064;
  localparam logic [11:0] REG_CNT_WRITES_FORWARDED = 12'h068;
  localparam logic [11:0] REG_CNT_PROTOCOL_ERRORS = 12'h080;
  localparam logic [11:0] REG_CNT_ERROR_RESPONSES = 12'h084;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         host_cmd_valid;
  logic         host_cmd_ready;
  logic [1:0]   host_cmd_op;
  logic [27:0]  host_cmd_addr;
  logic [3:0]   host_cmd_beats;
  logic [7:0]   host_cmd_tag;
  logic         host_wdata_valid;
  logic         host_wdata_ready;
  logic [255:0] host_wdata_data;
  logic         host_wdata_last;
  logic         host_rdata_valid;
  logic         host_rdata_ready;
  logic [255:0] host_rdata_data;
  logic [7:0]   host_rdata_tag;
  logic         host_rdata_last;
  logic         host_rdata_err;
  logic         host_wresp_valid;
  logic         host_wresp_ready;
  logic [7:0]   host_wresp_tag;
  logic         host_wresp_err;
  logic         dram_awvalid;
  logic         dram_awready;
  logic [5:0]   dram_awid;
  logic [33:0]  dram_awaddr;
  logic [7:0]   dram_awlen;
  logic [2:0]   dram_awsize;
  logic [1:0]   dram_awburst;
  logic         dram_awlock;
  logic [3:0]   dram_awcache;
  logic [2:0]   dram_awprot;
  logic [3:0]   dram_awqos;
  logic         dram_wvalid;
  logic         dram_wready;
  logic [255:0] dram_wdata;
  logic [31:0]  dram_wstrb;
  logic         dram_wlast;
  logic         dram_bvalid;
  logic         dram_bready;
  logic [5:0]   dram_bid;
  logic [1:0]   dram_bresp;
  logic         dram_arvalid;
  logic         dram_arready;
  logic [5:0]   dram_arid;
  logic [33:0]  dram_araddr;
  logic [7:0]   dram_arlen;
  logic [2:0]   dram_arsize;
  logic [1:0]   dram_arburst;
  logic         dram_arlock;
  logic [3:0]   dram_arcache;
  logic [2:0]   dram_arprot;
  logic [3:0]   dram_arqos;
  logic         dram_rvalid;
  logic         dram_rready;
  logic [5:0]   dram_rid;
  logic [255:0] dram_rdata;
  logic [1:0]   dram_rresp;
  logic         dram_rlast;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic [2:0]   csr_awprot;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic [2:0]   csr_arprot;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_phase;
  logic         csr_irq;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  muskie_ote dut (.*);

  ote_pair_host #(.NAME(NAME)) u_host (.*);

  ote_pair_dram #(.NAME(NAME)) u_dram (.*);

  ote_tb_csr_master u_csr (.*);

  // register access
  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    csr_request r;
    r = new(1'b1, addr, data);
    u_csr.requests.push_back(r);
    while (!r.done) @(posedge core_clk);
    if (!r.ok) fail($sformatf("controller %s: register write to %h did not complete", NAME, addr));
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    csr_request r;
    r = new(1'b0, addr, '0);
    u_csr.requests.push_back(r);
    while (!r.done) @(posedge core_clk);
    if (!r.ok) fail($sformatf("controller %s: register read of %h did not complete", NAME, addr));
    data = r.data;
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[bit_index]) return;
    end
    fail($sformatf("controller %s: STATUS %s does not clear", NAME, what));
  endtask

  task automatic dir_write(input int x, input entry_t e);
    csr_write(REG_DIR_ADDR, 32'(x));
    csr_write(REG_DIR_DATA, 32'(e));
    csr_write(REG_DIR_CMD, 32'd2);
    wait_status_clear(2, "directory access busy");
  endtask

  task automatic dir_read(input int x, output entry_t e);
    logic [31:0] data;
    csr_write(REG_DIR_ADDR, 32'(x));
    csr_write(REG_DIR_CMD, 32'd1);
    csr_read(REG_DIR_DATA, data);
    e = entry_t'(data[25:0]);
  endtask

  // identity and a sweep that gives every extent to the pattern's owner
  task automatic bring_up(input int id, input int pattern);
    csr_write(REG_CTRL, 32'(id) << 1);
    csr_write(REG_INIT_PATTERN, 32'(pattern));
    csr_write(REG_INIT_START, 32'd1);
    wait_status_clear(1, "init busy");
    csr_write(REG_ECC_STATUS, 32'h3);
    csr_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  task automatic set_owner(input int x, input int owner);
    entry_t e;
    e = '0;
    e.state = STATE_STABLE;
    e.owner = 1'(owner);
    dir_write(x, e);
  endtask

  // migration and every timeout off, then the enable
  task automatic enable(input int id);
    csr_write(REG_MIGRATE_THRESHOLD, 32'd0);
    csr_write(REG_PULL_TIMEOUT, 32'd0);
    csr_write(REG_GRANT_TIMEOUT, 32'd0);
    csr_write(REG_REQUEST_TIMEOUT, 32'd0);
    csr_write(REG_CTRL, 32'd1 | (32'(id) << 1));
  endtask
endmodule
