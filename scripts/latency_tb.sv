`timescale 1ns/1ps
module latency_tb;
  localparam int LATENCY_LIMIT = 10;
  localparam int RATE_WINDOW = 400;
  localparam int RATE_WARMUP = 50;
  localparam int COMMANDS = 1024;
  localparam int DRAM_LATENCY = 4;
  localparam int LINK_CREDITS = 32;
  localparam longint CYCLE_LIMIT = 20000;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_INIT_START = 12'h024;
  localparam logic [11:0] REG_DIR_ADDR = 12'h030;
  localparam logic [11:0] REG_DIR_DATA = 12'h034;
  localparam logic [11:0] REG_DIR_CMD = 12'h038;
  localparam logic [11:0] REG_ECC_STATUS = 12'h044;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h050;

  // owned by controller 0 after the sweep, and given to controller 1 below
  localparam int LOCAL_EXTENT = 64;
  localparam int REMOTE_EXTENT = 4096;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic         host_cmd_valid = 1'b0;
  wire          host_cmd_ready;
  logic [1:0]   host_cmd_op = '0;
  logic [27:0]  host_cmd_addr = '0;
  logic [3:0]   host_cmd_beats = '0;
  logic [7:0]   host_cmd_tag = '0;
  logic         host_wdata_valid = 1'b0;
  wire          host_wdata_ready;
  logic [255:0] host_wdata_data = '0;
  logic         host_wdata_last = 1'b1;
  wire          host_rdata_valid;
  logic         host_rdata_ready = 1'b1;
  wire  [255:0] host_rdata_data;
  wire  [7:0]   host_rdata_tag;
  wire          host_rdata_last;
  wire          host_rdata_err;
  wire          host_wresp_valid;
  logic         host_wresp_ready = 1'b1;
  wire  [7:0]   host_wresp_tag;
  wire          host_wresp_err;

  wire          dram_awvalid;
  logic         dram_awready = 1'b1;
  wire  [5:0]   dram_awid;
  wire  [33:0]  dram_awaddr;
  wire  [7:0]   dram_awlen;
  wire  [2:0]   dram_awsize;
  wire  [1:0]   dram_awburst;
  wire          dram_awlock;
  wire  [3:0]   dram_awcache;
  wire  [2:0]   dram_awprot;
  wire  [3:0]   dram_awqos;
  wire          dram_wvalid;
  logic         dram_wready = 1'b1;
  wire  [255:0] dram_wdata;
  wire  [31:0]  dram_wstrb;
  wire          dram_wlast;
  logic         dram_bvalid = 1'b0;
  wire          dram_bready;
  logic [5:0]   dram_bid = '0;
  logic [1:0]   dram_bresp = '0;
  wire          dram_arvalid;
  logic         dram_arready = 1'b1;
  wire  [5:0]   dram_arid;
  wire  [33:0]  dram_araddr;
  wire  [7:0]   dram_arlen;
  wire  [2:0]   dram_arsize;
  wire  [1:0]   dram_arburst;
  wire          dram_arlock;
  wire  [3:0]   dram_arcache;
  wire  [2:0]   dram_arprot;
  wire  [3:0]   dram_arqos;
  logic         dram_rvalid = 1'b0;
  wire          dram_rready;
  logic [5:0]   dram_rid = '0;
  logic [255:0] dram_rdata = '0;
  logic [1:0]   dram_rresp = '0;
  logic         dram_rlast = 1'b0;

  wire          link_tx_valid;
  wire  [255:0] link_tx_flit;
  wire          link_tx_vc;
  logic [1:0]   link_tx_credit = '0;
  logic         link_rx_valid = 1'b0;
  logic [255:0] link_rx_flit = '0;
  logic         link_rx_vc = 1'b0;
  wire  [1:0]   link_rx_credit;

  logic         csr_awvalid = 1'b0;
  wire          csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic [2:0]   csr_awprot = '0;
  logic         csr_wvalid = 1'b0;
  wire          csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '1;
  wire          csr_bvalid;
  logic         csr_bready = 1'b1;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  wire          csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic [2:0]   csr_arprot = '0;
  wire          csr_rvalid;
  logic         csr_rready = 1'b1;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_phase;
  wire          csr_irq;

  muskie_ote dut (.*);

  // The netlist runs without delays, so the period is arbitrary.
  always #5 core_clk = ~core_clk;

  longint cycle = 0;
  always @(negedge core_clk) cycle++;

  int failures = 0;
  string phase = "reset";

  function automatic void conclude();
    if (failures == 0) $display("PASS latency check: every figure within its limit");
    else $display("FAIL latency check: %0d figures out of their limits", failures);
    $finish;
  endfunction

  function automatic void abort(string reason);
    $display("FAIL latency: %s in cycle %0d of the %s phase", reason, cycle, phase);
    failures++;
    conclude();
  endfunction

  always @(posedge core_clk) begin
    if (cycle > CYCLE_LIMIT) abort("watchdog");
  end

  // host commands, driven in issue order with their write beats
  logic [1:0]  command_op [COMMANDS];
  logic [27:0] command_addr [COMMANDS];
  int issued = 0;
  int accepted = 0;
  int presented = -1;
  int beats_issued = 0;
  int beats_taken = 0;

  // lone command under measurement: 0 local write, 1 local read, 2 remote write, 3 remote read
  int watch = -1;
  longint watch_accept = -1;
  longint watch_event = -1;

  function automatic bit event_seen(int kind);
    case (kind)
      0: return dram_wvalid === 1'b1;
      1: return dram_arvalid === 1'b1;
      2: return link_tx_valid === 1'b1 && link_tx_flit[3:0] === 4'd5;
      3: return link_tx_valid === 1'b1 && link_tx_flit[3:0] === 4'd7;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (host_cmd_valid === 1'b1 && host_cmd_ready === 1'b1) begin
      accepted++;
      if (watch >= 0) watch_accept = cycle;
    end
    if (host_wdata_valid === 1'b1 && host_wdata_ready === 1'b1) beats_taken++;
    if (watch >= 0 && watch_accept >= 0 && watch_accept < cycle && watch_event < 0 && event_seen(watch))
      watch_event = cycle;
  end

  always @(negedge core_clk) begin
    host_cmd_valid = accepted < issued;
    if (accepted < issued) begin
      host_cmd_op = command_op[accepted];
      host_cmd_addr = command_addr[accepted];
      host_cmd_tag = 8'(accepted);
      if (presented < accepted) begin
        presented = accepted;
        if (command_op[accepted] == 2'd1) beats_issued++;
      end
    end
    host_wdata_valid = beats_taken < beats_issued;
    host_wdata_data = {8{32'(beats_taken)}};
  end

  // DRAM slave: every address and beat taken at once, responses after DRAM_LATENCY cycles
  logic [5:0] write_ids [$];
  logic [5:0] b_ids [$];
  longint b_due [$];
  logic [5:0] r_ids [$];
  logic [7:0] r_lengths [$];
  longint r_due [$];
  int r_beat = 0;

  always @(posedge core_clk) begin
    if (dram_awvalid === 1'b1) write_ids.push_back(dram_awid);
    if (dram_wvalid === 1'b1 && dram_wlast === 1'b1 && write_ids.size() > 0) begin
      b_ids.push_back(write_ids.pop_front());
      b_due.push_back(cycle + DRAM_LATENCY);
    end
    if (dram_bvalid && dram_bready === 1'b1) begin
      void'(b_ids.pop_front());
      void'(b_due.pop_front());
    end
    if (dram_arvalid === 1'b1) begin
      r_ids.push_back(dram_arid);
      r_lengths.push_back(dram_arlen);
      r_due.push_back(cycle + DRAM_LATENCY);
    end
    if (dram_rvalid && dram_rready === 1'b1) begin
      if (dram_rlast) begin
        void'(r_ids.pop_front());
        void'(r_lengths.pop_front());
        void'(r_due.pop_front());
        r_beat = 0;
      end else r_beat++;
    end
  end

  always @(negedge core_clk) begin
    dram_bvalid = b_ids.size() > 0 && b_due[0] <= cycle;
    dram_bid = b_ids.size() > 0 ? b_ids[0] : '0;
    dram_rvalid = r_ids.size() > 0 && r_due[0] <= cycle;
    dram_rid = r_ids.size() > 0 ? r_ids[0] : '0;
    dram_rlast = r_ids.size() > 0 && r_beat == int'(r_lengths[0]);
    dram_rdata = {8{32'(r_beat)}};
  end

  // link partner: every flit sent is freed at once and its credit returned
  int credits_owed [2];

  always @(posedge core_clk) begin
    if (link_tx_valid === 1'b1) credits_owed[link_tx_vc === 1'b1]++;
  end

  always @(negedge core_clk) begin
    for (int vc = 0; vc < 2; vc++) begin
      link_tx_credit[vc] = credits_owed[vc] > 0;
      if (credits_owed[vc] > 0) credits_owed[vc]--;
    end
  end

  // AXI4-Lite master on cfg_clk edges, which are the core_clk edges that end a csr_phase cycle
  task automatic cfg_edge();
    do @(posedge core_clk); while (csr_phase !== 1'b1);
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    cfg_edge();
    @(negedge core_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = addr;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    while (!(address_done && data_done)) begin
      cfg_edge();
      if (csr_awvalid && csr_awready === 1'b1) address_done = 1'b1;
      if (csr_wvalid && csr_wready === 1'b1) data_done = 1'b1;
      @(negedge core_clk);
      if (address_done) csr_awvalid = 1'b0;
      if (data_done) csr_wvalid = 1'b0;
    end
    do cfg_edge(); while (csr_bvalid !== 1'b1);
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    cfg_edge();
    @(negedge core_clk);
    csr_arvalid = 1'b1;
    csr_araddr = addr;
    do cfg_edge(); while (csr_arready !== 1'b1);
    @(negedge core_clk);
    csr_arvalid = 1'b0;
    do cfg_edge(); while (csr_rvalid !== 1'b1);
    data = csr_rdata;
  endtask

  task automatic issue(input logic [1:0] op, input int extent, input int offset);
    command_op[issued] = op;
    command_addr[issued] = {13'(extent), 15'(offset)};
    issued++;
  endtask

  // one command on an idle engine, from its handshake to the first flit or beat of its result
  int latency_max [4];
  int measured = 0;
  int missing = 0;

  task automatic measure(input int kind, input int bank, input int parity);
    do @(posedge core_clk); while (cycle % 2 != parity);
    watch = kind;
    watch_accept = -1;
    watch_event = -1;
    issue(kind % 2 == 0 ? 2'd1 : 2'd0, (kind < 2 ? LOCAL_EXTENT : REMOTE_EXTENT) + bank, 16 * parity);
    for (int i = 0; i < 4 * LATENCY_LIMIT && watch_event < 0; i++) @(negedge core_clk);
    if (watch_accept < 0) abort($sformatf("lone command %0d was not accepted", measured + missing));
    if (watch_event < 0) missing++;
    else begin
      measured++;
      if (int'(watch_event - watch_accept) > latency_max[kind]) latency_max[kind] = int'(watch_event - watch_accept);
    end
    watch = -1;
    repeat (24) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] status;
    int worst;
    int window_start;
    int rate_pct;

    foreach (latency_max[kind]) latency_max[kind] = -1;
    foreach (credits_owed[vc]) credits_owed[vc] = 0;
    repeat (20) @(negedge core_clk);
    rst_n = 1'b1;
    csr_aresetn = 1'b1;
    repeat (4) @(negedge core_clk);

    // directory sweep, then one remote extent in every bank (STABLE, owner 1)
    phase = "configuration";
    csr_write(REG_INIT_START, 32'd1);
    status = 32'h2;
    for (int i = 0; i < 200 && status[1] !== 1'b0; i++) csr_read(REG_STATUS, status);
    if (status[1] !== 1'b0) abort("the directory sweep did not finish");
    csr_write(REG_ECC_STATUS, 32'h3);
    csr_write(REG_IRQ_STATUS, 32'h1F);
    for (int bank = 0; bank < 8; bank++) begin
      csr_write(REG_DIR_ADDR, 32'(REMOTE_EXTENT + bank));
      csr_write(REG_DIR_DATA, 32'h3);
      csr_write(REG_DIR_CMD, 32'd2);
    end
    csr_write(REG_CTRL, 32'd1);
    csr_read(REG_STATUS, status);
    if (status[2:0] !== 3'b001) abort($sformatf("STATUS reads %b after the enable", status[2:0]));
    foreach (credits_owed[vc]) credits_owed[vc] = LINK_CREDITS;
    repeat (LINK_CREDITS + 8) @(negedge core_clk);

    // lone commands on both bank phases
    // The partner never answers, so remote commands stay outstanding. Only eight of each kind are
    // sent, one a bank, to stay within FWD_LIMIT.
    phase = "latency";
    for (int kind = 0; kind < 4; kind++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (kind < 2 || parity == bank % 2) measure(kind, bank, parity);
        end
      end
    end
    worst = 0;
    foreach (latency_max[kind]) worst = latency_max[kind] > worst ? latency_max[kind] : worst;
    if (worst > LATENCY_LIMIT || missing > 0) failures++;
    $display("%s latency: lone commands at most %0d cycles (local write %0d, local read %0d, remote write %0d, remote read %0d), %0d measured, %0d without a result at the pins, limit %0d",
             worst > LATENCY_LIMIT || missing > 0 ? "FAIL" : "PASS", worst, latency_max[0], latency_max[1],
             latency_max[2], latency_max[3], measured, missing, LATENCY_LIMIT);

    // single-beat commands rotating over the banks, in groups of eight reads and eight writes
    phase = "command rate";
    for (int i = 0; i < RATE_WARMUP + RATE_WINDOW + 100; i++)
      issue(2'((i / 8) % 2), i % 8 + 8 * (16 + (i / 8) % 32), (i / 256) % 16);
    window_start = accepted + RATE_WARMUP;
    while (accepted < window_start) @(negedge core_clk);
    window_start = accepted;
    repeat (RATE_WINDOW) @(negedge core_clk);
    rate_pct = (accepted - window_start) * 100 / RATE_WINDOW;
    if (rate_pct < 100) failures++;
    $display("%s latency: %0d host commands accepted in %0d cycles across 8 banks (%0d%%), limit 100%%",
             rate_pct < 100 ? "FAIL" : "PASS", accepted - window_start, RATE_WINDOW, rate_pct);
    conclude();
  end
endmodule
