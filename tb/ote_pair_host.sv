`timescale 1ns/1ps
module ote_pair_host #(
  parameter string NAME = "A"
) (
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
  host_command by_tag[256];
  beat_t beats[$];
  int next_tag = 0;

  // a command must be answered within this many cycles of its handshake
  int bound = 5000;

  int accepted = 0;
  int completed = 0;
  int errors = 0;
  longint last_completion = 0;
  longint longest = 0;
  longint cmd_wait = 0;

  logic cmd_valid_next = 1'b0;
  logic wdata_valid_next = 1'b0;

  initial begin
    foreach (by_tag[i]) by_tag[i] = null;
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

  function automatic int outstanding();
    int n;
    n = 0;
    foreach (by_tag[i]) if (by_tag[i] != null) n++;
    return n;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && current == null && beats.size() == 0 && outstanding() == 0;
  endfunction

  function automatic host_command oldest();
    host_command o;
    o = null;
    foreach (by_tag[i])
      if (by_tag[i] != null && (o == null || by_tag[i].accept_cycle < o.accept_cycle)) o = by_tag[i];
    return o;
  endfunction

  function automatic string status();
    host_command o;
    string text;
    o = oldest();
    text = $sformatf("host %s: %0d accepted, %0d completed, %0d outstanding, %0d not yet issued, host_cmd_ready %0d for %0d cycles",
                     NAME, accepted, completed, outstanding(), queue.size() + (current != null), host_cmd_ready,
                     host_cmd_ready ? 0 : cmd_wait);
    if (o != null)
      text = {text, $sformatf(", oldest %s accepted in cycle %0d", o.describe(), o.accept_cycle)};
    return text;
  endfunction

  function automatic int take_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (next_tag + i) % 256;
      if (by_tag[t] == null) begin
        next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic void complete(int tag, bit err, string what);
    host_command c;
    longint age;
    c = by_tag[tag];
    age = cycle - c.accept_cycle;
    completed++;
    last_completion = cycle;
    if (age > longest) longest = age;
    expect_true(!err, "host_response_okay", $sformatf("host %s: %s answered with err", NAME, c.describe()));
    if (err) errors++;
    expect_true(age <= bound, "host_command_bound",
                $sformatf("host %s: %s answered %0d cycles after its handshake, bound %0d", NAME, c.describe(), age, bound));
    trace($sformatf("host %s %s %s after %0d cycles", NAME, what, c.describe(), age));
    by_tag[tag] = null;
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      current = null;
      beats.delete();
      cmd_valid_next = 1'b0;
      wdata_valid_next = 1'b0;
    end else begin
      // transfers of the ending cycle
      if (host_cmd_valid && host_cmd_ready && current != null) begin
        current.accept_cycle = cycle;
        by_tag[current.tag] = current;
        accepted++;
        current = null;
      end
      if (host_wdata_valid && host_wdata_ready && beats.size() > 0) void'(beats.pop_front());
      if (host_rdata_valid && host_rdata_ready) begin
        host_command c;
        c = by_tag[host_rdata_tag];
        if (c == null || c.is_write()) fail($sformatf("host %s: read data with tag %0d, no read outstanding", NAME, host_rdata_tag));
        else begin
          if (!host_rdata_err) begin
            origin_t o;
            o = decode_beat(host_rdata_data);
            expect_true(o.valid && o.addr == c.addr + 28'(c.beats_seen), "host_read_data",
                        $sformatf("host %s: beat %0d of %s holds %s", NAME, c.beats_seen, c.describe(),
                                  show_beat(host_rdata_data)));
          end
          c.beats_seen++;
          if (host_rdata_last || host_rdata_err) complete(host_rdata_tag, host_rdata_err, "read");
        end
      end
      if (host_wresp_valid && host_wresp_ready) begin
        host_command c;
        c = by_tag[host_wresp_tag];
        if (c == null || !c.is_write()) fail($sformatf("host %s: write response with tag %0d, no write outstanding", NAME, host_wresp_tag));
        else complete(host_wresp_tag, host_wresp_err, "write");
      end
      cmd_wait = host_cmd_valid && !host_cmd_ready ? cmd_wait + 1 : 0;

      // next command
      if (current == null && queue.size() > 0) begin
        int t;
        t = take_tag();
        if (t >= 0) begin
          current = queue.pop_front();
          current.tag = 8'(t);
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
      cmd_valid_next = current != null;
      wdata_valid_next = beats.size() > 0;
    end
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
  end
endmodule
