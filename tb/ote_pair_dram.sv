`timescale 1ns/1ps
module ote_pair_dram #(
  parameter string NAME = "A"
) (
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

  // latencies count from the last W beat and from AR
  int write_latency = 40;
  int read_latency = 40;
  bit respond_oldest = 1'b1;

  // a write response that waits this long for dram_bready fails the run
  int bready_limit = 1000;

  int writes_open = 0;
  int writes_done = 0;
  int reads_done = 0;
  longint bready_wait = 0;
  longint bready_wait_max = 0;
  bit bready_failed = 1'b0;

  logic bvalid_next = 1'b0;
  logic rvalid_next = 1'b0;

  initial begin
    dram_awready = 1'b1;
    dram_wready = 1'b1;
    dram_arready = 1'b1;
    dram_bvalid = 1'b0;
    dram_bid = '0;
    dram_bresp = '0;
    dram_rvalid = 1'b0;
    dram_rid = '0;
    dram_rdata = '0;
    dram_rresp = '0;
    dram_rlast = 1'b0;
  end

  function automatic bit idle();
    int n;
    n = 0;
    foreach (responses[id]) n += responses[id].size();
    return address_queue.size() == 0 && n == 0 && response == null && reads.size() == 0 && read == null;
  endfunction

  function automatic string status();
    return $sformatf("DRAM %s: %0d writes without B, %0d done, dram_bvalid %0d dram_bready %0d, longest B wait %0d cycles",
                     NAME, writes_open, writes_done, dram_bvalid, dram_bready, bready_wait_max);
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      address_queue.delete();
      responses.delete();
      response = null;
      reads.delete();
      read = null;
      writes_open = 0;
      bvalid_next = 1'b0;
      rvalid_next = 1'b0;
    end else begin
      // write address and data, data in address order
      if (dram_awvalid && dram_awready) begin
        axi_burst w;
        w = new();
        w.id = int'(dram_awid);
        w.addr = dram_awaddr;
        w.len = int'(dram_awlen);
        w.command = dram_awaddr[33];
        w.accept_cycle = cycle;
        address_queue.push_back(w);
        writes_open++;
      end
      if (dram_wvalid && dram_wready) begin
        if (address_queue.size() == 0) fail($sformatf("DRAM %s: W beat ahead of its write address", NAME));
        else begin
          axi_burst w;
          w = address_queue[0];
          if (!w.command) begin
            origin_t o;
            o = decode_beat(dram_wdata);
            expect_true(o.valid && !o.initial_value && o.addr == w.beat_address() + 28'(w.done), "dram_write_data",
                        $sformatf("DRAM %s: beat %0d of the write to %h holds %s", NAME, w.done, w.beat_address(),
                                  show_beat(dram_wdata)));
          end
          w.data.push_back(dram_wdata);
          w.done++;
          if (w.done == w.len + 1) begin
            void'(address_queue.pop_front());
            if (w.command) store.invalidate(w.extent());
            else for (int b = 0; b <= w.len; b++) store.write(w.beat_address() + 28'(b), w.data[b]);
            w.due = cycle + write_latency;
            responses[w.id].push_back(w);
          end
        end
      end

      // write response, in order within an ID
      if (dram_bvalid && !dram_bready) bready_wait++;
      else bready_wait = 0;
      if (bready_wait > bready_wait_max) bready_wait_max = bready_wait;
      if (bready_wait >= bready_limit && !bready_failed) begin
        bready_failed = 1'b1;
        fail_check("dram_bready_held_low",
                   $sformatf("DRAM %s: dram_bready low for %0d cycles with a write response of ID %0d waiting", NAME,
                             bready_wait, dram_bid));
      end
      if (dram_bvalid && dram_bready && response != null) begin
        void'(responses[response.id].pop_front());
        writes_open--;
        writes_done++;
        response = null;
      end
      if (response == null) begin
        axi_burst pick;
        pick = null;
        foreach (responses[id]) begin
          if (responses[id].size() > 0 && responses[id][0].due <= cycle)
            if (pick == null || (respond_oldest ? responses[id][0].due < pick.due : $urandom_range(0, 1) == 1))
              pick = responses[id][0];
        end
        response = pick;
      end
      bvalid_next = response != null;

      // reads, one burst at a time
      if (dram_arvalid && dram_arready) begin
        axi_burst r;
        r = new();
        r.id = int'(dram_arid);
        r.addr = dram_araddr;
        r.len = int'(dram_arlen);
        r.due = cycle + read_latency;
        reads.push_back(r);
      end
      if (dram_rvalid && dram_rready && read != null) begin
        read.done++;
        if (read.done == read.len + 1) begin
          reads_done++;
          read = null;
        end
      end
      if (read == null && reads.size() > 0 && reads[0].due <= cycle) read = reads.pop_front();
      rvalid_next = read != null;
    end
  end

  always @(negedge core_clk) begin
    dram_bvalid = bvalid_next;
    if (response != null) begin
      dram_bid = 6'(response.id);
      dram_bresp = 2'b00;
    end
    dram_rvalid = rvalid_next;
    if (read != null) begin
      dram_rid = 6'(read.id);
      dram_rdata = store.read(read.beat_address() + 28'(read.done));
      dram_rresp = 2'b00;
      dram_rlast = read.done == read.len;
    end
  end
endmodule
