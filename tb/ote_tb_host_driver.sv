`timescale 1ns/1ps
module ote_tb_host_driver (
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         host_cmd_valid,
  input  logic         host_cmd_ready,
  output logic [1:0]   host_cmd_op,
  output logic [27:0]  host_cmd_addr,
  output logic [3:0]   host_cmd_beats,
  output logic [7:0]   host_cmd_tag,
  output logic         host_wdata_valid,
  input  logic         host_wdata_ready,
  output logic [255:0] host_wdata_data,
  output logic         host_wdata_last,
  input  logic         host_rdata_valid,
  output logic         host_rdata_ready,
  input  logic [255:0] host_rdata_data,
  input  logic [7:0]   host_rdata_tag,
  input  logic         host_rdata_last,
  input  logic         host_rdata_err,
  input  logic         host_wresp_valid,
  output logic         host_wresp_ready,
  input  logic [7:0]   host_wresp_tag,
  input  logic         host_wresp_err
);
  import ote_tb_pkg::*;

  typedef struct {
    logic [255:0] data;
    logic last;
  } beat_t;

  host_command queue[$];
  host_command current = null;
  beat_t beats[$];
  bit tag_busy[256];
  int next_tag = 0;
  int gap_count = 0;

  int rdata_ready_pct = 100;
  int wresp_ready_pct = 100;
  int wdata_valid_pct = 100;
  bit rdata_stall = 1'b0;
  bit wresp_stall = 1'b0;

  int accepted = 0;
  int wdata_beats = 0;
  int rdata_beats = 0;
  longint last_accept = 0;

  logic cmd_valid_next = 1'b0;
  logic wdata_valid_next = 1'b0;
  logic rdata_ready_next = 1'b1;
  logic wresp_ready_next = 1'b1;

  initial begin
    foreach (tag_busy[i]) tag_busy[i] = 1'b0;
    host_cmd_valid = 1'b0;
    host_cmd_op = '0;
    host_cmd_addr = '0;
    host_cmd_beats = '0;
    host_cmd_tag = '0;
    host_wdata_valid = 1'b0;
    host_wdata_data = '0;
    host_wdata_last = 1'b0;
    host_rdata_ready = 1'b1;
    host_wresp_ready = 1'b1;
  end

  function automatic void push(host_command c);
    queue.push_back(c);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && current == null && beats.size() == 0;
  endfunction

  function automatic int tags_in_use();
    int n;
    n = 0;
    foreach (tag_busy[i]) if (tag_busy[i]) n++;
    return n;
  endfunction

  function automatic void drop_all();
    queue.delete();
    current = null;
    beats.delete();
    foreach (tag_busy[i]) tag_busy[i] = 1'b0;
    gap_count = 0;
  endfunction

  function automatic int take_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (next_tag + i) % 256;
      if (!tag_busy[t]) begin
        tag_busy[t] = 1'b1;
        next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  // the engine acts on rst_n two edges after the pin, so transfers go on until then
  int reset_edges = 0;

  // pins are judged only once a reset has acted, because a netlist starts from random state
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 4) begin
      reset_seen = 1'b1;
      current = null;
      beats.delete();
      foreach (tag_busy[i]) tag_busy[i] = 1'b0;
      cmd_valid_next = 1'b0;
      wdata_valid_next = 1'b0;
    end else if (rst_n || reset_seen) begin
      // transfers of the ending cycle
      if (host_cmd_valid && host_cmd_ready && current != null) begin
        trace($sformatf("host command %s", current.describe()));
        muskie_ote_tb.u_scoreboard.command_accepted(current, cycle);
        accepted++;
        last_accept = cycle;
        current = null;
      end
      if (host_wdata_valid && host_wdata_ready && beats.size() > 0) begin
        muskie_ote_tb.u_scoreboard.write_beat_taken(beats.pop_front().data);
        wdata_beats++;
      end
      if (host_rdata_valid && host_rdata_ready) begin
        rdata_beats++;
        if (host_rdata_last || host_rdata_err)
          trace($sformatf("host read data tag %0d last %0d err %0d", host_rdata_tag, host_rdata_last, host_rdata_err));
        if (muskie_ote_tb.u_scoreboard.read_beat(host_rdata_tag, host_rdata_data, host_rdata_last, host_rdata_err, cycle))
          tag_busy[host_rdata_tag] = 1'b0;
      end
      if (host_wresp_valid && host_wresp_ready) begin
        trace($sformatf("host write response tag %0d err %0d", host_wresp_tag, host_wresp_err));
        muskie_ote_tb.u_scoreboard.write_response(host_wresp_tag, host_wresp_err, cycle);
        tag_busy[host_wresp_tag] = 1'b0;
      end

      // next command
      if (current == null && queue.size() > 0) begin
        if (gap_count < queue[0].gap) gap_count++;
        else begin
          int t;
          t = take_tag();
          if (t >= 0) begin
            current = queue.pop_front();
            current.tag = 8'(t);
            gap_count = 0;
            if (current.is_write()) begin
              for (int b = 0; b <= int'(current.beats); b++) begin
                beat_t w;
                w.data = write_beat(current.serial, current.addr + 28'(b));
                w.last = b == int'(current.beats);
                beats.push_back(w);
              end
            end
          end
        end
      end
      cmd_valid_next = current != null;
      if (beats.size() == 0) wdata_valid_next = 1'b0;
      else if (host_wdata_valid && !host_wdata_ready) wdata_valid_next = 1'b1;
      else wdata_valid_next = $urandom_range(0, 99) < wdata_valid_pct;
    end
    rdata_ready_next = !rdata_stall && $urandom_range(0, 99) < rdata_ready_pct;
    wresp_ready_next = !wresp_stall && $urandom_range(0, 99) < wresp_ready_pct;
  end

  always @(negedge core_clk) begin
    host_cmd_valid = cmd_valid_next;
    if (current != null) begin
      host_cmd_op = current.op;
      host_cmd_addr = current.addr;
      host_cmd_beats = current.beats;
      host_cmd_tag = current.tag;
    end
    host_wdata_valid = wdata_valid_next;
    if (beats.size() > 0) begin
      host_wdata_data = beats[0].data;
      host_wdata_last = beats[0].last;
    end
    host_rdata_ready = rdata_ready_next;
    host_wresp_ready = wresp_ready_next;
  end
endmodule
