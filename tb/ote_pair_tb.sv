`timescale 1ns/1ps
module ote_pair_tb;
  import ote_reference_model::*;
  import ote_tb_pkg::*;

  localparam int LINK_DELAY = 10;
  localparam int STALL_CYCLES = 2000;

  real period_ns = 1.111;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_aresetn = 1'b0;
  longint max_cycles = 60000;
  bit finished = 1'b0;

  logic         a_tx_valid;
  logic [255:0] a_tx_flit;
  logic         a_tx_vc;
  logic [1:0]   a_tx_credit;
  logic         a_rx_valid;
  logic [255:0] a_rx_flit;
  logic         a_rx_vc;
  logic [1:0]   a_rx_credit;
  logic         b_tx_valid;
  logic [255:0] b_tx_flit;
  logic         b_tx_vc;
  logic [1:0]   b_tx_credit;
  logic         b_rx_valid;
  logic [255:0] b_rx_flit;
  logic         b_rx_vc;
  logic [1:0]   b_rx_credit;

  ote_pair_controller #(.NAME("A")) u_a (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .csr_aresetn(csr_aresetn),
    .link_tx_valid(a_tx_valid),
    .link_tx_flit(a_tx_flit),
    .link_tx_vc(a_tx_vc),
    .link_tx_credit(a_tx_credit),
    .link_rx_valid(a_rx_valid),
    .link_rx_flit(a_rx_flit),
    .link_rx_vc(a_rx_vc),
    .link_rx_credit(a_rx_credit)
  );

  ote_pair_controller #(.NAME("B")) u_b (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .csr_aresetn(csr_aresetn),
    .link_tx_valid(b_tx_valid),
    .link_tx_flit(b_tx_flit),
    .link_tx_vc(b_tx_vc),
    .link_tx_credit(b_tx_credit),
    .link_rx_valid(b_rx_valid),
    .link_rx_flit(b_rx_flit),
    .link_rx_vc(b_rx_vc),
    .link_rx_credit(b_rx_credit)
  );

  ote_pair_link #(.DELAY(LINK_DELAY)) u_link (.*);

  initial begin
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(negedge core_clk) cycle++;

  function automatic void report();
    $display("%s", u_a.u_host.status());
    $display("%s", u_b.u_host.status());
    $display("%s", u_a.u_dram.status());
    $display("%s", u_b.u_dram.status());
    $display("%s", u_link.status());
  endfunction

  function automatic void summary();
    int total;
    total = 0;
    foreach (checks[name]) total += checks[name];
    $display("SUMMARY run link_pair: %0d cycles, %0d checks held, %0d errors; A %0d of %0d commands complete, B %0d of %0d, longest %0d and %0d cycles",
             cycle, total, error_count, u_a.u_host.completed, u_a.u_host.accepted + u_a.u_host.queue.size() + (u_a.u_host.current != null),
             u_b.u_host.completed, u_b.u_host.accepted + u_b.u_host.queue.size() + (u_b.u_host.current != null), u_a.u_host.longest,
             u_b.u_host.longest);
    foreach (failures[name]) $display("failed check %s: %0d times", name, failures[name]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endfunction

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: run link_pair passed %0d cycles", max_cycles));
      report();
      summary();
      $finish;
    end
  end

  function automatic host_command write_to(int x, int offset, int serial);
    host_command c;
    c = new(2'd1, {13'(x), 15'(offset)}, 1);
    c.serial = serial;
    return c;
  endfunction

  // both directories hold every extent STABLE with one owner and epoch, and no write in flight
  task automatic check_directories(input int extents[$], input int owners[$]);
    foreach (extents[i]) begin
      entry_t a;
      entry_t b;
      entry_t o;
      u_a.dir_read(extents[i], a);
      u_b.dir_read(extents[i], b);
      o = owners[i] == 0 ? a : b;
      expect_true(a.state == STATE_STABLE && b.state == STATE_STABLE && a.owner == b.owner && a.epoch == b.epoch &&
                  int'(a.owner) == owners[i] && o.inflight == 0, "directories_agree",
                  $sformatf("extent %0d: A state %0d owner %0d epoch %0d inflight %0d, B state %0d owner %0d epoch %0d inflight %0d, owner %0d expected",
                            extents[i], a.state, a.owner, a.epoch, a.inflight, b.state, b.owner, b.epoch, b.inflight,
                            owners[i]));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    u_a.csr_read(12'h080, value);
    expect_true(value == 0, "no_protocol_errors", $sformatf("CNT_PROTOCOL_ERRORS of A is %0d", value));
    u_b.csr_read(12'h080, value);
    expect_true(value == 0, "no_protocol_errors", $sformatf("CNT_PROTOCOL_ERRORS of B is %0d", value));
  endtask

  // Extent 1 of bank 1 is owned by A and extents 9 to 129 of bank 1 by B. Each host writes the other
  // side's bank-1 extents three times in four and its own once, single beats, as fast as it is taken.
  initial begin
    int writes;
    int extents[$];
    int owners[$];
    longint stalled;
    longint start;
    bit drained;
    if (!$value$plusargs("writes=%d", writes)) writes = 1200;
    trace_on = $test$plusargs("trace");
    void'($urandom(1));
    u_a.u_dram.write_latency = 40;
    u_b.u_dram.write_latency = 40;

    rst_n = 1'b0;
    csr_aresetn = 1'b0;
    repeat (20) @(negedge core_clk);
    rst_n = 1'b1;
    csr_aresetn = 1'b1;
    repeat (4) @(posedge core_clk);

    // both sweep to owner B, then extent 1 goes to A on both sides
    fork
      u_a.bring_up(0, 1);
      u_b.bring_up(1, 1);
    join
    fork
      u_a.set_owner(1, 0);
      u_b.set_owner(1, 0);
    join
    fork
      u_a.enable(0);
      u_b.enable(1);
    join
    repeat (100) @(posedge core_clk);

    extents.push_back(1);
    owners.push_back(0);
    for (int k = 0; k < 16; k++) begin
      extents.push_back(9 + 8 * k);
      owners.push_back(1);
    end
    for (int i = 0; i < writes; i++) begin
      int offset;
      int theirs;
      offset = 16 * ((i / 4) % 8) + (i / 32) % 16;
      theirs = 9 + 8 * (i % 16);
      if (i % 4 == 3) begin
        u_a.u_host.push(write_to(1, offset, 2 * i));
        u_b.u_host.push(write_to(theirs, offset + 128, 2 * i + 1));
      end else begin
        u_a.u_host.push(write_to(theirs, offset, 2 * i));
        u_b.u_host.push(write_to(1, offset + 128, 2 * i + 1));
      end
    end

    // every command answered, or a stop with nothing answered for STALL_CYCLES
    drained = 1'b0;
    stalled = 0;
    start = cycle;
    while (!drained && stalled < STALL_CYCLES) begin
      longint progress;
      @(posedge core_clk);
      drained = u_a.u_host.idle() && u_b.u_host.idle() && u_a.u_dram.idle() && u_b.u_dram.idle();
      progress = start;
      if (u_a.u_host.last_completion > progress) progress = u_a.u_host.last_completion;
      if (u_b.u_host.last_completion > progress) progress = u_b.u_host.last_completion;
      stalled = cycle - progress;
    end
    if (!drained) begin
      fail_check("commands_complete", $sformatf("no host command answered for %0d cycles, A %0d of %0d, B %0d of %0d",
                                               STALL_CYCLES, u_a.u_host.completed, writes, u_b.u_host.completed,
                                               writes));
      report();
      fail_check("directories_agree", "not compared, because the controllers did not drain");
    end else begin
      report();
      repeat (100) @(posedge core_clk);
      check_directories(extents, owners);
      check_counters();
    end
    finished = 1'b1;
    summary();
    $finish;
  end
endmodule
