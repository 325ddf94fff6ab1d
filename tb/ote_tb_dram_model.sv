`timescale 1ns/1ps
module ote_tb_dram_model (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         dram_awvalid,
  output logic         dram_awready,
  input  logic [5:0]   dram_awid,
  input  logic [33:0]  dram_awaddr,
  input  logic [7:0]   dram_awlen,
  input  logic [2:0]   dram_awsize,
  input  logic [1:0]   dram_awburst,
  input  logic         dram_awlock,
  input  logic [3:0]   dram_awcache,
  input  logic [2:0]   dram_awprot,
  input  logic [3:0]   dram_awqos,
  input  logic         dram_wvalid,
  output logic         dram_wready,
  input  logic [255:0] dram_wdata,
  input  logic [31:0]  dram_wstrb,
  input  logic         dram_wlast,
  output logic         dram_bvalid,
  input  logic         dram_bready,
  output logic [5:0]   dram_bid,
  output logic [1:0]   dram_bresp,
  input  logic         dram_arvalid,
  output logic         dram_arready,
  input  logic [5:0]   dram_arid,
  input  logic [33:0]  dram_araddr,
  input  logic [7:0]   dram_arlen,
  input  logic [2:0]   dram_arsize,
  input  logic [1:0]   dram_arburst,
  input  logic         dram_arlock,
  input  logic [3:0]   dram_arcache,
  input  logic [2:0]   dram_arprot,
  input  logic [3:0]   dram_arqos,
  output logic         dram_rvalid,
  input  logic         dram_rready,
  output logic [5:0]   dram_rid,
  output logic [255:0] dram_rdata,
  output logic [1:0]   dram_rresp,
  output logic         dram_rlast
);
  import ote_tb_pkg::*;

  cache store = new();

  axi_burst address_queue[$];
  axi_burst responses[int][$];
  axi_burst response = null;
  axi_burst reads[$];
  axi_burst read = null;
  bit read_id_busy[int];
  int writes_open[int];
  int reads_open[int];

  // service knobs
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  int b_valid_pct = 100;
  int r_valid_pct = 100;
  longint aw_block_until = 0;
  longint w_block_until = 0;
  longint ar_block_until = 0;
  longint b_block_until = 0;
  longint r_block_until = 0;
  int write_latency = 6;
  int read_latency = 6;
  int latency_jitter = 0;
  bit hold_b_extent[int];
  int extra_read_latency[int];
  bit respond_oldest = 1'b1;
  bit log_reads = 1'b0;
  longint read_log[$];
  longint address_log[$];

  // write addresses in handshake order, write responses by extent, and the longest wait of a write
  // response for dram_bready
  bit log_writes = 1'b0;
  axi_burst write_log[$];
  int writes_answered[int];
  longint b_wait = 0;
  longint b_wait_longest = 0;

  int writes_done = 0;
  int reads_done = 0;
  int w_beats = 0;
  int r_beats = 0;

  int reset_edges = 0;
  bit reset_seen = 1'b0;
  longint aw_seen = -1;
  longint ar_seen = -1;
  longint w_seen = -1;
  logic aw_pending = 1'b0;
  logic [33:0] aw_pending_addr = '0;
  logic [5:0] aw_pending_id = '0;
  logic [7:0] aw_pending_len = '0;
  logic w_pending = 1'b0;
  logic [255:0] w_pending_data = '0;
  logic w_pending_last = 1'b0;
  logic ar_pending = 1'b0;
  logic [33:0] ar_pending_addr = '0;
  logic [5:0] ar_pending_id = '0;
  logic [7:0] ar_pending_len = '0;

  logic awready_next = 1'b0;
  logic wready_next = 1'b0;
  logic arready_next = 1'b0;
  logic bvalid_next = 1'b0;
  logic rvalid_next = 1'b0;
  logic [255:0] rdata_hold = '0;
  logic rdata_valid_hold = 1'b0;

  initial begin
    dram_awready = 1'b0;
    dram_wready = 1'b0;
    dram_arready = 1'b0;
    dram_bvalid = 1'b0;
    dram_bid = '0;
    dram_bresp = '0;
    dram_rvalid = 1'b0;
    dram_rid = '0;
    dram_rdata = '0;
    dram_rresp = '0;
    dram_rlast = 1'b0;
  end

  function automatic int writes_outstanding(int extent);
    return writes_open.exists(extent) ? writes_open[extent] : 0;
  endfunction

  function automatic int reads_outstanding(int extent);
    return reads_open.exists(extent) ? reads_open[extent] : 0;
  endfunction

  function automatic int answered(int extent);
    return writes_answered.exists(extent) ? writes_answered[extent] : 0;
  endfunction

  function automatic bit idle();
    int n;
    n = 0;
    foreach (responses[id]) n += responses[id].size();
    return address_queue.size() == 0 && n == 0 && response == null && reads.size() == 0 && read == null;
  endfunction

  function automatic void bump(ref int table_[int], input int key, input int delta);
    if (!table_.exists(key)) table_[key] = 0;
    table_[key] += delta;
    if (table_[key] == 0) table_.delete(key);
  endfunction

  function automatic logic [1:0] error_response(logic [27:0] start, int beats);
    for (int b = 0; b < beats; b++) begin
      logic [27:0] a;
      a = start + 28'(b);
      if (muskie_ote_tb.u_scoreboard.dram_error.exists(a)) return 2'(1 + (int'(a) % 3));
    end
    return 2'b00;
  endfunction

  function automatic void check_address(string channel, logic [33:0] addr, logic [7:0] len, logic [2:0] size,
                                        logic [1:0] burst, logic lock, logic [3:0] cache_bits, logic [2:0] prot,
                                        logic [3:0] qos, logic [5:0] id, bit write);
    expect_true(size == 3'd5 && burst == 2'd1 && !lock && cache_bits == 4'b0011 && prot == 3'd0 && qos == 4'd0,
                "dram_address_fields", $sformatf("%s fields size %0d burst %0d lock %0d cache %h prot %0d qos %0d",
                                                 channel, size, burst, lock, cache_bits, prot, qos));
    expect_true(addr[4:0] == 5'd0, "dram_address_aligned", $sformatf("%s address %h is not beat aligned", channel, addr));
    if (write && addr[33]) begin
      expect_true(addr[32:18] == '0 && len == 8'd0 && id == addr[10:5], "dram_command_address",
                  $sformatf("command window write address %h len %0d id %0d", addr, len, id));
    end else begin
      expect_true(!addr[33], "dram_data_address", $sformatf("%s address %h sets bit 33", channel, addr));
      expect_true(len <= 8'd15 && int'(addr[11:5]) + int'(len) < 128, "dram_burst_length",
                  $sformatf("%s burst of %0d beats at %h", channel, int'(len) + 1, addr));
      if (write)
        expect_true(id == addr[25:20], "dram_awid_extent", $sformatf("awid %0d for extent %0d", id, addr[32:20]));
    end
  endfunction

  always @(posedge core_clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 5) begin
      reset_seen = 1'b1;
      address_queue.delete();
      responses.delete();
      response = null;
      reads.delete();
      read = null;
      read_id_busy.delete();
      writes_open.delete();
      reads_open.delete();
      writes_answered.delete();
      write_log.delete();
      b_wait = 0;
      aw_pending = 1'b0;
      w_pending = 1'b0;
      ar_pending = 1'b0;
      aw_seen = -1;
      ar_seen = -1;
      w_seen = -1;
      rdata_valid_hold = 1'b0;
      awready_next = 1'b0;
      wready_next = 1'b0;
      arready_next = 1'b0;
      bvalid_next = 1'b0;
      rvalid_next = 1'b0;
      expect_true(!dram_awvalid && !dram_wvalid && !dram_arvalid, "dram_quiet_in_reset",
                  "a DRAM valid is high during rst_n");
    end else begin
      // pins are judged only once a reset has acted, because a netlist starts from random state
      if (rst_n || reset_seen) begin
        // payload held while valid waits for ready
        if (aw_pending)
          expect_true(dram_awvalid && dram_awaddr == aw_pending_addr && dram_awid == aw_pending_id &&
                      dram_awlen == aw_pending_len, "dram_aw_stable", "AW changed before its handshake");
        if (w_pending)
          expect_true(dram_wvalid && dram_wdata == w_pending_data && dram_wlast == w_pending_last, "dram_w_stable",
                      "W changed before its handshake");
        if (ar_pending)
          expect_true(dram_arvalid && dram_araddr == ar_pending_addr && dram_arid == ar_pending_id &&
                      dram_arlen == ar_pending_len, "dram_ar_stable", "AR changed before its handshake");
        aw_pending = dram_awvalid && !dram_awready;
        aw_pending_addr = dram_awaddr;
        aw_pending_id = dram_awid;
        aw_pending_len = dram_awlen;
        w_pending = dram_wvalid && !dram_wready;
        w_pending_data = dram_wdata;
        w_pending_last = dram_wlast;
        ar_pending = dram_arvalid && !dram_arready;
        ar_pending_addr = dram_araddr;
        ar_pending_id = dram_arid;
        ar_pending_len = dram_arlen;

        if (dram_awvalid && aw_seen < 0) aw_seen = cycle;
        if (dram_arvalid && ar_seen < 0) ar_seen = cycle;
        if (dram_wvalid && w_seen < 0) w_seen = cycle;

        // write address
        if (dram_awvalid && dram_awready) begin
          axi_burst w;
          check_address("AW", dram_awaddr, dram_awlen, dram_awsize, dram_awburst, dram_awlock, dram_awcache,
                        dram_awprot, dram_awqos, dram_awid, 1'b1);
          w = new();
          w.id = int'(dram_awid);
          w.addr = dram_awaddr;
          w.len = int'(dram_awlen);
          w.command = dram_awaddr[33];
          w.address_cycle = aw_seen;
          w.accept_cycle = cycle;
          address_queue.push_back(w);
          if (log_writes) write_log.push_back(w);
          trace($sformatf("dram aw id %0d beat %h x%0d%s", w.id, w.beat_address(), w.len + 1, w.command ? " command" : ""));
          bump(writes_open, w.extent(), 1);
          muskie_ote_tb.u_scoreboard.dram_write_address(w, cycle);
          aw_seen = -1;
        end

        // write data, in address order
        if (dram_wvalid && dram_wready) begin
          w_beats++;
          if (address_queue.size() == 0) begin
            fail("DRAM W beat ahead of its write address");
          end else begin
            axi_burst w;
            w = address_queue[0];
            if (w.done == 0) begin
              w.first_data_cycle = w_seen;
              expect_true(w_seen >= w.accept_cycle + 2, "dram_w_after_aw",
                          $sformatf("first W beat in cycle %0d, its AW handshake in cycle %0d", w_seen, w.accept_cycle));
            end
            expect_true(dram_wstrb == '1, "dram_wstrb", $sformatf("wstrb %h", dram_wstrb));
            expect_true(dram_wlast == (w.done == w.len), "dram_wlast",
                        $sformatf("wlast %0d on beat %0d of a %0d-beat burst", dram_wlast, w.done, w.len + 1));
            w.data.push_back(dram_wdata);
            w.done++;
            if (w.done == w.len + 1) begin
              void'(address_queue.pop_front());
              if (w.command) begin
                expect_true(dram_wdata == {224'd0, 8'h01, 11'd0, w.addr[17:5]}, "dram_invalidate_data",
                            $sformatf("command window data %h", dram_wdata[31:0]));
                store.invalidate(w.extent());
                w.resp = 2'b00;
              end else begin
                for (int b = 0; b <= w.len; b++) store.write(w.beat_address() + 28'(b), w.data[b]);
                w.resp = error_response(w.beat_address(), w.len + 1);
              end
              w.due = cycle + write_latency + (latency_jitter > 0 ? $urandom_range(0, latency_jitter) : 0);
              responses[w.id].push_back(w);
              muskie_ote_tb.u_scoreboard.dram_write_data(w, cycle);
            end
          end
          w_seen = -1;
        end
      end

      // write response, in order within an ID
      b_wait = (rst_n || reset_seen) && dram_bvalid && !dram_bready ? b_wait + 1 : 0;
      if (b_wait > b_wait_longest) b_wait_longest = b_wait;
      if (dram_bvalid && dram_bready && response != null) begin
        trace($sformatf("dram b id %0d beat %h", response.id, response.beat_address()));
        void'(responses[response.id].pop_front());
        bump(writes_open, response.extent(), -1);
        if (!response.command) writes_answered[response.extent()] = answered(response.extent()) + 1;
        writes_done++;
        muskie_ote_tb.u_scoreboard.dram_write_response(response, cycle);
        response = null;
      end
      if (response == null && cycle >= b_block_until && $urandom_range(0, 99) < b_valid_pct) begin
        axi_burst pick;
        pick = null;
        foreach (responses[id]) begin
          if (responses[id].size() > 0) begin
            axi_burst head;
            head = responses[id][0];
            if (head.due <= cycle && !hold_b_extent.exists(head.extent()))
              if (pick == null || (respond_oldest ? head.due < pick.due : $urandom_range(0, 1) == 1)) pick = head;
          end
        end
        response = pick;
      end
      bvalid_next = response != null;

      // read address
      if ((rst_n || reset_seen) && dram_arvalid && dram_arready) begin
        axi_burst r;
        check_address("AR", dram_araddr, dram_arlen, dram_arsize, dram_arburst, dram_arlock, dram_arcache,
                      dram_arprot, dram_arqos, dram_arid, 1'b0);
        expect_true(!read_id_busy.exists(int'(dram_arid)), "dram_arid_unique",
                    $sformatf("arid %0d reused while its read is outstanding", dram_arid));
        r = new();
        r.id = int'(dram_arid);
        r.addr = dram_araddr;
        r.len = int'(dram_arlen);
        r.address_cycle = ar_seen;
        r.due = cycle + read_latency + (latency_jitter > 0 ? $urandom_range(0, latency_jitter) : 0);
        if (extra_read_latency.exists(r.extent())) r.due += extra_read_latency[r.extent()];
        r.resp = error_response(r.beat_address(), r.len + 1);
        read_id_busy[r.id] = 1'b1;
        reads.push_back(r);
        trace($sformatf("dram ar id %0d beat %h x%0d", r.id, r.beat_address(), r.len + 1));
        bump(reads_open, r.extent(), 1);
        muskie_ote_tb.u_scoreboard.dram_read_address(r, cycle);
        if (log_reads) address_log.push_back(cycle);
        ar_seen = -1;
      end

      // read data, one burst at a time
      if (dram_rvalid && dram_rready && read != null) begin
        r_beats++;
        rdata_valid_hold = 1'b0;
        read.done++;
        if (read.done == read.len + 1) begin
          read_id_busy.delete(read.id);
          bump(reads_open, read.extent(), -1);
          reads_done++;
          if (log_reads) read_log.push_back(cycle);
          read = null;
        end
      end
      if (read == null) begin
        foreach (reads[i]) begin
          if (reads[i].due <= cycle) begin
            read = reads[i];
            reads.delete(i);
            break;
          end
        end
      end
      if (read != null && !rdata_valid_hold) begin
        rvalid_next = cycle >= r_block_until && $urandom_range(0, 99) < r_valid_pct;
        if (rvalid_next) begin
          rdata_hold = store.read(read.beat_address() + 28'(read.done));
          rdata_valid_hold = 1'b1;
        end
      end else if (read == null) rvalid_next = 1'b0;

      awready_next = cycle >= aw_block_until && $urandom_range(0, 99) < aw_ready_pct;
      wready_next = cycle >= w_block_until && $urandom_range(0, 99) < w_ready_pct;
      arready_next = cycle >= ar_block_until && $urandom_range(0, 99) < ar_ready_pct;
    end
  end

  always @(negedge core_clk) begin
    dram_awready = awready_next;
    dram_wready = wready_next;
    dram_arready = arready_next;
    dram_bvalid = bvalid_next;
    if (response != null) begin
      dram_bid = 6'(response.id);
      dram_bresp = response.resp;
    end
    dram_rvalid = rvalid_next;
    if (read != null) begin
      dram_rid = 6'(read.id);
      dram_rdata = rdata_hold;
      dram_rresp = read.resp;
      dram_rlast = read.done == read.len;
    end
  end
endmodule
