`timescale 1ns/1ps
module muskie_ote_tb;
  import ote_reference_model::*;
  import ote_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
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
  localparam logic [11:0] REG_DIR_RAW = 12'h03C;
  localparam logic [11:0] REG_ERR_INJECT = 12'h040;
  localparam logic [11:0] REG_ECC_STATUS = 12'h044;
  localparam logic [11:0] REG_ECC_EXTENT = 12'h048;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h04C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h050;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h054;
  localparam logic [11:0] REG_CNT_HOST_CMDS = 12'h060;
  localparam logic [11:0] REG_CNT_WRITES_LOCAL = 12'h064;
  localparam logic [11:0] REG_CNT_WRITES_FORWARDED = 12'h068;
  localparam logic [11:0] REG_CNT_READS_LOCAL = 12'h06C;
  localparam logic [11:0] REG_CNT_READS_REMOTE = 12'h070;
  localparam logic [11:0] REG_CNT_PULLS = 12'h074;
  localparam logic [11:0] REG_CNT_GRANTS = 12'h078;
  localparam logic [11:0] REG_CNT_TIMEOUTS = 12'h07C;
  localparam logic [11:0] REG_CNT_PROTOCOL_ERRORS = 12'h080;
  localparam logic [11:0] REG_CNT_ERROR_RESPONSES = 12'h084;
  localparam logic [11:0] REG_XFER_FAILED = 12'h090;
  localparam logic [11:0] REG_XFER_RESOLVE = 12'h094;
  localparam logic [11:0] REG_PARTNER_RESET = 12'h098;

  localparam logic [31:0] ID_VALUE = 32'h4D4F5445;

  // clock and resets
  real period_ns = 1.111;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_aresetn = 1'b0;
  string test = "workload";
  int seed = 1;
  longint max_cycles = 60000;
  bit finished = 1'b0;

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
  logic         link_tx_valid;
  logic [255:0] link_tx_flit;
  logic         link_tx_vc;
  logic [1:0]   link_tx_credit;
  logic         link_rx_valid;
  logic [255:0] link_rx_flit;
  logic         link_rx_vc;
  logic [1:0]   link_rx_credit;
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

  ote_tb_host_driver u_host (.*);

  ote_tb_dram_model u_dram (.*);

  ote_tb_link_model u_link (.*);

  ote_tb_partner u_partner (
    .core_clk(core_clk),
    .rst_n(rst_n)
  );

  ote_tb_csr_master u_csr (.*);

  ote_tb_scoreboard u_scoreboard (
    .core_clk(core_clk),
    .rst_n(rst_n)
  );

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    trace_on = $test$plusargs("trace");
    void'($urandom(seed));
  end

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

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test, max_cycles));
      summary();
      $finish;
    end
  end

  // pins that must stay quiet until the enable, and responses held while stalled
  int reset_edges = 0;
  logic rdata_held = 1'b0;
  logic [255:0] rdata_held_data = '0;
  logic [7:0] rdata_held_tag = '0;
  logic [1:0] rdata_held_flags = '0;
  logic wresp_held = 1'b0;
  logic [8:0] wresp_held_payload = '0;
  longint irq_rise = -1;
  logic irq_last = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) reset_edges++;
    else reset_edges = 0;
    if ((rst_n || reset_edges >= 5) && cycle > 4 && !u_scoreboard.enabled) begin
      expect_true(!host_cmd_ready && !host_wdata_ready, "host_ready_before_enable",
                  "host_cmd_ready or host_wdata_ready high before CTRL.ENABLE");
      expect_true(!dram_awvalid && !dram_wvalid && !dram_arvalid, "dram_quiet_before_enable",
                  "a DRAM valid is high before CTRL.ENABLE");
      expect_true(!host_rdata_valid && !host_wresp_valid, "host_answers_before_enable",
                  {"host read data or write response before CTRL.ENABLE with no command accepted since rst_n ",
                   "(the Interface specification gives no reset state for these outputs, and a host expects no answer ",
                   "without a command)"});
    end
    if (rst_n) begin
      if (rdata_held)
        expect_true(host_rdata_valid && host_rdata_data == rdata_held_data && host_rdata_tag == rdata_held_tag &&
                    {host_rdata_last, host_rdata_err} == rdata_held_flags, "host_rdata_stable",
                    "host read data changed before its handshake");
      if (wresp_held)
        expect_true(host_wresp_valid && {host_wresp_tag, host_wresp_err} == wresp_held_payload, "host_wresp_stable",
                    "host write response changed before its handshake");
    end
    rdata_held = rst_n && host_rdata_valid && !host_rdata_ready;
    rdata_held_data = host_rdata_data;
    rdata_held_tag = host_rdata_tag;
    rdata_held_flags = {host_rdata_last, host_rdata_err};
    wresp_held = rst_n && host_wresp_valid && !host_wresp_ready;
    wresp_held_payload = {host_wresp_tag, host_wresp_err};
    if (csr_irq && !irq_last) irq_rise = cycle;
    irq_last = csr_irq;
  end

  // register access
  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    csr_request r;
    longint start;
    start = cycle;
    r = new(1'b1, addr, data);
    u_csr.requests.push_back(r);
    while (!r.done) @(posedge core_clk);
    if (!r.ok) fail($sformatf("register write to %h did not complete", addr));
    else u_scoreboard.timeout_written(addr, data, start, cycle + 2);
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    csr_request r;
    r = new(1'b0, addr, '0);
    u_csr.requests.push_back(r);
    while (!r.done) @(posedge core_clk);
    if (!r.ok) fail($sformatf("register read of %h did not complete", addr));
    data = r.data;
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    csr_read(addr, value);
    expect_true(value == expected, name, $sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  task automatic directory_wait();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[2]) return;
    end
    fail("STATUS directory access busy does not clear");
  endtask

  task automatic dir_read(input int x, output entry_t e, output logic [31:0] raw);
    logic [31:0] data;
    csr_write(REG_DIR_ADDR, 32'(x));
    csr_write(REG_DIR_CMD, 32'd1);
    csr_read(REG_DIR_DATA, data);
    csr_read(REG_DIR_RAW, raw);
    e = entry_t'(data[25:0]);
  endtask

  // read an entry and compare it with the mirror, raw as stored before the access
  task automatic dir_check(input int x, input string name);
    entry_t e;
    logic [31:0] raw;
    logic [31:0] stored;
    ecc_status_t status;
    stored = u_scoreboard.mirror.stored[x];
    status = u_scoreboard.mirror.status(x);
    void'(u_scoreboard.mirror.access(x));
    dir_read(x, e, raw);
    if (!u_scoreboard.fwd_known(x) && status == ECC_CLEAN) begin
      entry_t m;
      m = u_scoreboard.mirror.get(x);
      m.fwd_count = e.fwd_count;
      stored = secded_encode(26'(m));
    end
    expect_true(raw == stored, {name, "_raw"}, $sformatf("DIR_RAW of extent %0d is %h, expected %h", x, raw, stored));
    if (status != ECC_UNCORRECTABLE) begin
      entry_t m;
      m = u_scoreboard.mirror.get(x);
      if (!u_scoreboard.fwd_known(x)) m.fwd_count = e.fwd_count;
      expect_true(e == m, {name, "_data"}, $sformatf("DIR_DATA of extent %0d is %h, expected %h", x, e, m));
    end
  endtask

  task automatic dir_write(input int x, input entry_t e);
    csr_write(REG_DIR_ADDR, 32'(x));
    csr_write(REG_DIR_DATA, 32'(e));
    csr_write(REG_DIR_CMD, 32'd2);
    directory_wait();
    u_scoreboard.firmware_entry(x, e);
  endtask

  task automatic dir_write_raw(input int x, input logic [31:0] word);
    csr_write(REG_DIR_ADDR, 32'(x));
    csr_write(REG_DIR_RAW, word);
    csr_write(REG_DIR_CMD, 32'd3);
    directory_wait();
    u_scoreboard.firmware_raw(x, word);
  endtask

  task automatic inject(input int x, input logic [31:0] mask);
    csr_write(REG_DIR_ADDR, 32'(x));
    csr_write(REG_ERR_INJECT, mask);
    directory_wait();
    u_scoreboard.mirror.inject(x, mask);
  endtask

  function automatic entry_t stable(int owner, int epoch);
    entry_t e;
    e = '0;
    e.state = STATE_STABLE;
    e.owner = 1'(owner);
    e.epoch = 8'(epoch);
    return e;
  endfunction

  // give an extent to a controller on both sides
  task automatic set_owner(input int x, input int owner, input int epoch);
    dir_write(x, stable(owner, epoch));
    u_partner.brain.dir.set(x, stable(owner, epoch));
  endtask

  int engine_id = 0;
  int init_pattern = 0;

  task automatic sweep(input int id, input int pattern, input int pattern_during = -1);
    logic [31:0] status;
    engine_id = id;
    init_pattern = pattern;
    u_scoreboard.engine_id = id;
    csr_write(REG_CTRL, 32'(id) << 1);
    csr_write(REG_INIT_PATTERN, 32'(pattern));
    csr_write(REG_INIT_START, 32'd1);
    if (pattern_during >= 0) csr_write(REG_INIT_PATTERN, 32'(pattern_during));
    for (int i = 0; i < 400; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[1]) break;
    end
    expect_true(!status[1], "init_sweep_done", "STATUS init busy does not clear");
    u_scoreboard.firmware_sweep(pattern);

    // corrections and failures met in the undefined content before the sweep
    csr_read(REG_ECC_CORRECTED, status);
    u_scoreboard.mirror.corrected_count = status;
    csr_write(REG_ECC_STATUS, 32'h3);
    csr_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  task automatic configure(input int threshold, input bit migrate, input int pull_timeout, input int grant_timeout,
                           input int request_timeout);
    csr_write(REG_MIGRATE_THRESHOLD, 32'(threshold));
    csr_write(REG_PULL_TIMEOUT, 32'(pull_timeout));
    csr_write(REG_GRANT_TIMEOUT, 32'(grant_timeout));
    csr_write(REG_REQUEST_TIMEOUT, 32'(request_timeout));
    csr_write(REG_IRQ_ENABLE, 32'h1F);
    u_scoreboard.migrate_threshold = threshold;
    u_scoreboard.request_timeout = request_timeout;
    set_migrate(migrate);
  endtask

  task automatic set_migrate(input bit migrate);
    csr_write(REG_CTRL, 32'(u_scoreboard.enabled) | (32'(engine_id) << 1) | (32'(migrate) << 2));
    u_scoreboard.migrate_enable = migrate;
  endtask

  // the enable counts from the write's data handshake, where the engine may act on it
  task automatic enable();
    fork
      csr_write(REG_CTRL, 32'd1 | (32'(engine_id) << 1) | (32'(u_scoreboard.migrate_enable) << 2));
      begin
        while (!u_csr.w_accepted) @(posedge core_clk);
        u_scoreboard.enabled = 1'b1;
        u_link.enable_engine();
      end
    join
    csr_expect(REG_STATUS, 32'd1, "status_enabled");
  endtask

  // both controllers leave rst_n together, so each opens with its own LINK_RESET
  task automatic bring_up(input int id, input int pattern);
    u_partner.configure(1 - id, pattern);
    u_partner.peer_reset_due = 1'b0;
    u_partner.send_link_reset();
    sweep(id, pattern);
    configure(0, 1'b0, 0, 0, 0);
    csr_expect(REG_ID, ID_VALUE, "id_register");
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    csr_aresetn = 1'b0;
    repeat (20) @(negedge core_clk);
    rst_n = 1'b1;
    csr_aresetn = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // commands
  function automatic logic [27:0] at(int x, int offset);
    return {13'(x), 15'(offset)};
  endfunction

  function automatic host_command command(int op, logic [27:0] addr, int beats, int gap = 0);
    host_command c;
    c = new(2'(op), addr, beats);
    c.gap = gap;
    if (op == 1) c.serial = u_scoreboard.new_write(1'b0, addr, beats);
    return c;
  endfunction

  function automatic void issue(int op, logic [27:0] addr, int beats, int gap = 0);
    u_host.push(command(op, addr, beats, gap));
  endfunction

  function automatic logic [27:0] random_address(int x, output int beats);
    int start;
    start = $urandom_range(0, 15);
    beats = $urandom_range(1, 16 - start);
    return at(x, $urandom_range(0, 7) * 16 + start);
  endfunction

  // random traffic from both hosts over a set of extents
  bit stop_traffic = 1'b0;
  bit partner_paused = 1'b0;

  task automatic traffic(input int cycles, input int extents[$], input int host_pct, input int partner_pct,
                         input int pull_pct, input int write_pct);
    for (int t = 0; t < cycles && !stop_traffic; t++) begin
      @(posedge core_clk);
      if (!rst_n) continue;
      if (u_scoreboard.enabled && u_host.queue.size() < 4 && $urandom_range(0, 99) < host_pct) begin
        int beats;
        logic [27:0] a;
        a = random_address(extents[$urandom_range(0, extents.size() - 1)], beats);
        issue($urandom_range(0, 99) < write_pct ? 1 : 0, a, beats);
      end
      if (!partner_paused && u_partner.outstanding < 20 && $urandom_range(0, 99) < partner_pct) begin
        int beats;
        logic [27:0] a;
        a = random_address(extents[$urandom_range(0, extents.size() - 1)], beats);
        if ($urandom_range(0, 99) < write_pct) u_partner.host_write(a, beats);
        else u_partner.host_read(a, beats);
      end
      if (pull_pct > 0 && $urandom_range(0, 999) < pull_pct)
        void'(u_partner.pull(extents[$urandom_range(0, extents.size() - 1)]));
    end
  endtask

  function automatic bit quiet();
    return u_host.idle() && u_scoreboard.idle() && u_partner.idle() && u_dram.idle() && u_link.idle();
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int calm;
    calm = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (quiet()) calm++;
      else calm = 0;
      if (calm >= 40) return;
    end
    fail($sformatf("%s did not drain: host %0d/%0d partner %0d/%0d dram %0d link %0d", what, u_host.idle(),
                   u_scoreboard.by_tag.size(), u_partner.idle(), u_partner.outstanding, u_dram.idle(), u_link.idle()));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // counters and interrupts
  int extra_pulls = 0;
  int extra_grants = 0;
  int extra_timeouts = 0;

  task automatic check_counters();
    logic [31:0] value;
    csr_expect(REG_CNT_HOST_CMDS, u_scoreboard.count_host_cmds, "cnt_host_cmds");
    csr_expect(REG_CNT_WRITES_LOCAL, u_scoreboard.count_writes_local, "cnt_writes_local");
    csr_expect(REG_CNT_WRITES_FORWARDED, u_scoreboard.count_writes_forwarded, "cnt_writes_forwarded");
    csr_read(REG_CNT_READS_LOCAL, value);
    expect_true(value <= u_scoreboard.count_reads_local && value + u_scoreboard.reads_ambiguous >= u_scoreboard.count_reads_local,
                "cnt_reads_local", $sformatf("CNT_READS_LOCAL %0d, expected %0d (%0d ambiguous)", value,
                                             u_scoreboard.count_reads_local, u_scoreboard.reads_ambiguous));
    csr_expect(REG_CNT_READS_REMOTE, u_scoreboard.count_reads_remote, "cnt_reads_remote");
    csr_expect(REG_CNT_PULLS, u_scoreboard.count_pulls + extra_pulls, "cnt_pulls");
    csr_expect(REG_CNT_GRANTS, u_scoreboard.count_grants + extra_grants, "cnt_grants");
    csr_expect(REG_CNT_TIMEOUTS, u_scoreboard.count_timeouts + extra_timeouts, "cnt_timeouts");
    csr_expect(REG_CNT_PROTOCOL_ERRORS, u_scoreboard.count_protocol_errors, "cnt_protocol_errors");
    csr_expect(REG_CNT_ERROR_RESPONSES, u_scoreboard.count_error_responses, "cnt_error_responses");
  endtask

  task automatic check_irq(input logic [4:0] expected);
    logic [31:0] status;
    logic [31:0] mask;
    csr_read(REG_IRQ_STATUS, status);
    csr_read(REG_IRQ_ENABLE, mask);
    expect_true(status[4:0] == expected, "irq_status", $sformatf("IRQ_STATUS %b, expected %b", status[4:0], expected));
    expect_true(csr_irq == |(status[4:0] & mask[4:0]), "irq_pin", $sformatf("csr_irq %0d with status %b enable %b",
                                                                             csr_irq, status[4:0], mask[4:0]));
  endtask

  task automatic clear_irq();
    csr_write(REG_IRQ_STATUS, 32'h1F);
    csr_expect(REG_IRQ_STATUS, 32'd0, "irq_cleared");
    wait_cycles(4);
    expect_true(!csr_irq, "irq_pin_cleared", "csr_irq stays high after IRQ_STATUS is cleared");
  endtask

  // every extent touched agrees on both sides and is stable
  task automatic check_directory(input int extents[$]);
    foreach (extents[i]) begin
      int x;
      entry_t e;
      entry_t p;
      x = extents[i];
      p = u_partner.brain.dir.get(x);
      dir_check(x, "directory_entry");
      e = u_scoreboard.mirror.get(x);
      expect_true(e.owner == p.owner && e.epoch == p.epoch && p.state == STATE_STABLE, "directories_agree",
                  $sformatf("extent %0d: engine owner %0d epoch %0d, partner owner %0d epoch %0d state %0d", x,
                            e.owner, e.epoch, p.owner, p.epoch, p.state));
    end
  endtask

  int expected_lost_contexts = 0;

  task automatic finish_run(input int extents[$]);
    wait_quiet(20000, "run");
    u_scoreboard.final_data_check();
    expect_true(u_link.credits_restored(), "link_credits_restored",
                $sformatf("link credits not restored: engine %0d/%0d owed %0d/%0d, partner %0d/%0d",
                          u_link.engine_credits[0], u_link.engine_credits[1], u_link.owed[0], u_link.owed[1],
                          u_link.partner_credits[0], u_link.partner_credits[1]));
    expect_true(u_link.partner_credits[0] == LINK_CREDITS && u_link.partner_credits[1] == LINK_CREDITS,
                "engine_credits_returned", "the engine did not return every receive credit");
    expect_true(u_partner.brain.context_credits == TRACKER_ENTRIES - expected_lost_contexts, "partner_context_credits",
                $sformatf("partner holds %0d context credits", u_partner.brain.context_credits));
    expect_true(u_scoreboard.engine_context_credits == TRACKER_ENTRIES, "engine_context_credits",
                $sformatf("engine holds %0d context credits", u_scoreboard.engine_context_credits));
    expect_true(!u_scoreboard.dropping && !u_scoreboard.partner_link_reset_pending && !u_partner.awaiting_ack &&
                !u_partner.ack_pending, "link_reset_exchange_done",
                $sformatf("LINK_RESET_ACK outstanding: to the engine %0d, from the engine %0d, to the partner %0d, from the partner %0d",
                          u_scoreboard.dropping, u_scoreboard.partner_link_reset_pending, u_partner.awaiting_ack,
                          u_partner.ack_pending));
    check_counters();
    if (extents.size() > 0) check_directory(extents);
  endtask

  function automatic void summary();
    int total;
    total = 0;
    foreach (checks[name]) total += checks[name];
    $display("SUMMARY run %s seed %0d: %0d cycles, %0d checks held, %0d errors; host reads %0d, writes %0d, beats compared %0d, partner reads %0d, link flits %0d out %0d in",
             test, seed, cycle, total, error_count, u_scoreboard.host_reads_checked, u_scoreboard.host_writes_checked,
             u_scoreboard.beats_checked, u_scoreboard.partner_reads_checked, u_link.tx_flits, u_link.rx_flits);
    foreach (failures[name]) $display("failed check %s: %0d times", name, failures[name]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endfunction

  function automatic void extents_of(ref int list[$], input int first, input int count, input int stride);
    for (int i = 0; i < count; i++) list.push_back(first + i * stride);
  endfunction

  `include "muskie_ote_tb_runs.svh"
  `include "muskie_ote_tb_port_runs.svh"
  `include "muskie_ote_tb_recovery_runs.svh"

  // each run is its own process, so that no single function holds every run
  int touched[$];
  bit run_done = 1'b0;
  bit known_run = 1'b0;

  initial begin
    #0.1;
    if (test == "workload") begin
      known_run = 1'b1;
      power_up();
      run_workload(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "fence") begin
      known_run = 1'b1;
      power_up();
      run_fence(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "pull") begin
      known_run = 1'b1;
      power_up();
      run_pull(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "credits") begin
      known_run = 1'b1;
      power_up();
      run_credits(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "remote") begin
      known_run = 1'b1;
      power_up();
      run_remote(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "dram") begin
      known_run = 1'b1;
      power_up();
      run_dram(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "dram_latency") begin
      known_run = 1'b1;
      power_up();
      run_dram_latency(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "dram_reissue") begin
      known_run = 1'b1;
      power_up();
      run_dram_reissue(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "reissue_loop") begin
      known_run = 1'b1;
      power_up();
      run_reissue_loop(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "timeouts") begin
      known_run = 1'b1;
      power_up();
      run_timeouts(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "errors") begin
      known_run = 1'b1;
      power_up();
      run_errors(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "resets") begin
      known_run = 1'b1;
      power_up();
      run_core_reset(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "reset_alone") begin
      known_run = 1'b1;
      power_up();
      run_reset_alone(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "random") begin
      known_run = 1'b1;
      power_up();
      run_random(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "backpressure") begin
      known_run = 1'b1;
      power_up();
      run_backpressure(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "recovery_order") begin
      known_run = 1'b1;
      power_up();
      run_recovery_order(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "backpressure_recovery") begin
      known_run = 1'b1;
      power_up();
      run_backpressure_recovery(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "transfer_timers") begin
      known_run = 1'b1;
      power_up();
      run_transfer_timers(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "partner_requests") begin
      known_run = 1'b1;
      power_up();
      run_partner_requests(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "refused_requests") begin
      known_run = 1'b1;
      power_up();
      run_refused_requests(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.1;
    if (test == "recovery") begin
      known_run = 1'b1;
      power_up();
      run_recovery(touched);
      run_done = 1'b1;
    end
  end

  // The bench has twelve runs at most, so the port stall and recovery runs share one entry. The recovery
  // runs go first: after the stall runs, the partner's reset alone among them copies its entries from the
  // scoreboard's mirror, and the final content check then finds the partner owning the two extents that
  // a failed pull resolved here (1403, 1407).
  initial begin
    #0.1;
    if (test == "port_rules") begin
      known_run = 1'b1;
      power_up();
      run_recovery(touched);
      partner_reset_hold(touched);
      failed_pull_requests(touched);
      if (!stall_case_chosen()) run_backpressure_recovery(touched);
      stall_cases(touched);
      run_done = 1'b1;
    end
  end

  initial begin
    #0.2;
    if (!known_run) begin
      fail({"unknown run ", test});
      summary();
      $finish;
    end
    while (!run_done) @(posedge core_clk);
    finish_run(touched);
    finished = 1'b1;
    summary();
    $finish;
  end

`ifdef OTE_REVIEW_RUNS
  `include "muskie_ote_tb_review_runs.svh"
`endif
endmodule
