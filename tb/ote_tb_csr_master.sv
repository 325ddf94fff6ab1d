`timescale 1ns/1ps
module ote_tb_csr_master (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        csr_aresetn,
  input  logic        csr_phase,
  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [11:0] csr_awaddr,
  output logic [2:0]  csr_awprot,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  input  logic [1:0]  csr_bresp,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  output logic [11:0] csr_araddr,
  output logic [2:0]  csr_arprot,
  input  logic        csr_rvalid,
  output logic        csr_rready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp
);
  import ote_tb_pkg::*;

  bit aw_accepted = 1'b0;
  bit w_accepted = 1'b0;
  bit ar_accepted = 1'b0;
  bit slow_ready = 1'b0;
  int transfers = 0;

  int low_edges = 0;
  int released_edges = 99;
  int core_low_edges = 0;
  int core_released_edges = 0;
  longint reset_edge = -1;
  longint aw_cycle = -1;
  longint w_cycle = -1;
  longint b_cycle = -1;
  int writes_open = 0;
  int reads_open = 0;
  logic b_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  logic r_held = 1'b0;
  logic [31:0] r_held_data = '0;

  // pins are judged only once a reset has acted, because a netlist starts from random state
  bit reset_seen = 1'b0;

  initial begin
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_awprot = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_arprot = '0;
    csr_rready = 1'b1;
  end

  function automatic bit interface_reset();
    return !rst_n || !csr_aresetn;
  endfunction

  // reset windows and the cfg_clk phase
  always @(posedge core_clk) begin
    bit settled;
    if (interface_reset()) begin
      low_edges++;
      released_edges = 0;
    end else begin
      if (released_edges == 0 && low_edges < 5) released_edges = 99;
      else if (released_edges < 99) released_edges++;
      low_edges = 0;
    end
    if (!rst_n) begin
      core_low_edges++;
      core_released_edges = 0;
    end else begin
      core_released_edges++;
      core_low_edges = 0;
    end
    if (interface_reset() && low_edges == 1) reset_edge = cycle;

    settled = low_edges >= 5 || (released_edges >= 1 && released_edges <= 2);
    if (settled) begin
      expect_true(!csr_awready && !csr_wready && !csr_arready, "csr_ready_in_reset",
                  $sformatf("ready aw %0d w %0d ar %0d at the edge %0d of reset, %0d after its end (rst_n %0d)",
                            csr_awready, csr_wready, csr_arready, low_edges, released_edges, rst_n));
      expect_true(!csr_bvalid && !csr_rvalid, "csr_valid_in_reset",
                  $sformatf("bvalid %0d rvalid %0d at the edge %0d of reset, %0d after its end (rst_n %0d)",
                            csr_bvalid, csr_rvalid, low_edges, released_edges, rst_n));
      writes_open = 0;
      reads_open = 0;
      b_held = 1'b0;
      r_held = 1'b0;
      reset_seen = 1'b1;
    end

    // the divider restarts with rst_n: low in the second cycle after its end, then high every other cycle
    if (rst_n && core_released_edges >= 4)
      expect_true(csr_phase == core_released_edges[0], "csr_phase_sequence",
                  $sformatf("csr_phase %0d at the edge %0d after rst_n", csr_phase, core_released_edges));

    // response channels at cfg_clk edges
    if (csr_phase && !settled && (reset_seen || !interface_reset())) begin
      if (b_held)
        expect_true(csr_bvalid && csr_bresp == b_held_resp, "csr_b_stable", "B response changed before its handshake");
      if (r_held)
        expect_true(csr_rvalid && csr_rdata == r_held_data, "csr_r_stable", "R response changed before its handshake");
      b_held = csr_bvalid && !csr_bready;
      b_held_resp = csr_bresp;
      r_held = csr_rvalid && !csr_rready;
      r_held_data = csr_rdata;
      if (csr_bvalid && csr_bready) begin
        expect_true(writes_open > 0, "csr_b_expected", "B response without an accepted write");
        if (writes_open > 0) writes_open--;
      end
      if (csr_rvalid && csr_rready) begin
        expect_true(reads_open > 0, "csr_r_expected", "R response without an accepted read");
        if (reads_open > 0) reads_open--;
      end
    end
  end

  // directory registers wait for the directory access, which has no bound of its own
  function automatic int patience(logic [11:0] addr);
    return addr >= 12'h030 && addr <= 12'h040 ? 4000 : 100;
  endfunction

  // returns after a core_clk edge that is also a cfg_clk edge
  task automatic cfg_edge();
    do @(posedge core_clk); while (!csr_phase && !interface_reset());
  endtask

  task automatic idle_outputs();
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
  endtask

  task automatic wait_out_of_reset();
    while (interface_reset() || released_edges < 2) @(posedge core_clk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit ok);
    int guard;
    bit aw;
    bit w;
    ok = 1'b0;
    aw = 1'b0;
    w = 1'b0;
    aw_accepted = 1'b0;
    w_accepted = 1'b0;
    b_cycle = -1;
    wait_out_of_reset();
    cfg_edge();
    @(negedge core_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = addr;
    csr_awprot = 3'($urandom_range(0, 7));
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'($urandom_range(0, 15));
    guard = 0;
    while (!(aw && w)) begin
      cfg_edge();
      if (csr_awvalid && csr_awready) begin
        aw = 1'b1;
        aw_accepted = 1'b1;
        aw_cycle = cycle;
      end
      if (csr_wvalid && csr_wready) begin
        w = 1'b1;
        w_accepted = 1'b1;
        w_cycle = cycle;
      end
      if (aw && w) writes_open++;
      if (interface_reset()) begin
        @(negedge core_clk);
        idle_outputs();
        return;
      end
      @(negedge core_clk);
      if (aw) csr_awvalid = 1'b0;
      if (w) csr_wvalid = 1'b0;
      guard++;
      if (guard > patience(addr)) begin
        fail($sformatf("AXI4-Lite write to %h was not accepted", addr));
        idle_outputs();
        return;
      end
    end
    guard = 0;
    forever begin
      cfg_edge();
      if (csr_bvalid && csr_bready) begin
        expect_true(csr_bresp == 2'b00, "csr_bresp_okay", $sformatf("write to %h answered %0d", addr, csr_bresp));
        b_cycle = cycle;
        if (!slow_ready && (addr < 12'h030 || addr > 12'h040) && !interface_reset() && core_released_edges > 16)
          expect_true(cycle - aw_cycle == 8, "csr_b_timing",
                      $sformatf("B of a write to %h %0d cycles after its AW", addr, cycle - aw_cycle));
        ok = 1'b1;
        transfers++;
        break;
      end
      if (interface_reset()) begin
        @(negedge core_clk);
        idle_outputs();
        return;
      end
      guard++;
      if (guard > patience(addr)) begin
        fail($sformatf("AXI4-Lite write to %h got no response", addr));
        return;
      end
      @(negedge core_clk);
      if (slow_ready) csr_bready = $urandom_range(0, 2) != 0;
    end
    @(negedge core_clk);
    csr_bready = 1'b1;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    int guard;
    ok = 1'b0;
    data = '0;
    ar_accepted = 1'b0;
    wait_out_of_reset();
    cfg_edge();
    @(negedge core_clk);
    csr_arvalid = 1'b1;
    csr_araddr = addr;
    csr_arprot = 3'($urandom_range(0, 7));
    guard = 0;
    forever begin
      cfg_edge();
      if (csr_arvalid && csr_arready) begin
        ar_accepted = 1'b1;
        reads_open++;
        break;
      end
      if (interface_reset()) begin
        @(negedge core_clk);
        idle_outputs();
        return;
      end
      guard++;
      if (guard > patience(addr)) begin
        fail($sformatf("AXI4-Lite read of %h was not accepted", addr));
        idle_outputs();
        return;
      end
    end
    @(negedge core_clk);
    csr_arvalid = 1'b0;
    if (slow_ready) csr_rready = $urandom_range(0, 2) != 0;
    guard = 0;
    forever begin
      cfg_edge();
      if (csr_rvalid && csr_rready) begin
        expect_true(csr_rresp == 2'b00, "csr_rresp_okay", $sformatf("read of %h answered %0d", addr, csr_rresp));
        data = csr_rdata;
        ok = 1'b1;
        transfers++;
        break;
      end
      if (interface_reset()) begin
        @(negedge core_clk);
        idle_outputs();
        return;
      end
      guard++;
      if (guard > patience(addr)) begin
        fail($sformatf("AXI4-Lite read of %h got no response", addr));
        return;
      end
      @(negedge core_clk);
      if (slow_ready) csr_rready = $urandom_range(0, 2) != 0;
    end
    @(negedge core_clk);
    csr_rready = 1'b1;
  endtask

  // register accesses from the test sequence, one at a time
  csr_request requests[$];

  initial begin
    forever begin
      csr_request r;
      logic [31:0] data;
      bit ok;
      while (requests.size() == 0) @(posedge core_clk);
      r = requests[0];
      if (r.write) write(r.addr, r.data, ok);
      else begin
        read(r.addr, data, ok);
        r.data = data;
      end
      r.ok = ok;
      r.done = 1'b1;
      void'(requests.pop_front());
    end
  end

  // the first access after a reset, presented at the first cfg_clk edge after it ends
  task automatic read_at_release(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    while (interface_reset()) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
    read(addr, data, ok);
  endtask
endmodule
