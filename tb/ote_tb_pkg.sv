`timescale 1ns/1ps
package ote_tb_pkg;

  // cycle number seen by every posedge process, advanced at the falling edge
  longint cycle = 0;
  int error_count = 0;
  int unsigned checks[string];

  int unsigned failures[string];

  // every failure counts; the first few of each check are printed
  function automatic void fail_check(string name, string text);
    error_count++;
    if (failures.exists(name)) failures[name]++;
    else failures[name] = 1;
    if (failures[name] <= 4) $display("ERROR cycle %0d: %s: %s", cycle, name, text);
  endfunction

  function automatic void fail(string text);
    fail_check("bench", text);
  endfunction

  // events at the pins, printed with +trace
  bit trace_on = 1'b0;

  function automatic void trace(string text);
    if (trace_on) $display("%0d: %s", cycle, text);
  endfunction

  function automatic void note(string name);
    if (checks.exists(name)) checks[name]++;
    else checks[name] = 1;
  endfunction

  function automatic void expect_true(bit condition, string name, string text);
    if (condition) note(name);
    else fail_check(name, text);
  endfunction

  // data of every beat names its origin, so a value found anywhere can be traced
  localparam logic [15:0] MAGIC_WRITE = 16'hDA7A;
  localparam logic [15:0] MAGIC_INITIAL = 16'hB5C0;

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] pattern(logic [15:0] magic, int serial, logic [27:0] addr);
    logic [63:0] h0;
    logic [63:0] h1;
    logic [63:0] h2;
    h0 = mix64({magic, 8'(serial >> 24), 24'(serial), 4'h0, addr[27:16]} ^ {48'd0, addr[15:0]});
    h1 = mix64(h0);
    h2 = mix64(h1);
    return {magic, 24'(serial), 4'h0, addr, h0, h1, h2[55:0]};
  endfunction

  function automatic logic [255:0] write_beat(int serial, logic [27:0] addr);
    return pattern(MAGIC_WRITE, serial, addr);
  endfunction

  function automatic logic [255:0] initial_beat(logic [27:0] addr);
    return pattern(MAGIC_INITIAL, 0, addr);
  endfunction

  typedef struct {
    bit valid;
    bit initial_value;
    int serial;
    logic [27:0] addr;
  } origin_t;

  function automatic origin_t decode_beat(logic [255:0] value);
    origin_t o;
    o.serial = int'(value[239:216]);
    o.addr = value[211:184];
    o.initial_value = value[255:240] == MAGIC_INITIAL;
    o.valid = (value[255:240] == MAGIC_WRITE || o.initial_value) && value == pattern(value[255:240], o.serial, o.addr);
    return o;
  endfunction

  function automatic string show_beat(logic [255:0] value);
    origin_t o;
    o = decode_beat(value);
    if (!o.valid) return $sformatf("garbage %h", value[255:184]);
    if (o.initial_value) return $sformatf("initial data of beat %h", o.addr);
    return $sformatf("write %0d beat %h", o.serial, o.addr);
  endfunction

  // the array's shared backing store
  class memory;
    logic [255:0] beat[logic [27:0]];

    function logic [255:0] read(logic [27:0] addr);
      if (beat.exists(addr)) return beat[addr];
      return initial_beat(addr);
    endfunction

    function void write(logic [27:0] addr, logic [255:0] value);
      beat[addr] = value;
    endfunction
  endclass

  // made on first use, since static initializers of modules may run before the package's
  memory backing_store = null;

  function automatic memory shared_store();
    if (backing_store == null) backing_store = new();
    return backing_store;
  endfunction

  // one controller's DRAM cache in front of the backing store
  class cache;
    logic [255:0] line[logic [27:0]];
    bit dirty[logic [27:0]];
    logic [27:0] members[int][$];

    function void fill(logic [27:0] addr, logic [255:0] value, bit modified);
      if (!line.exists(addr)) members[int'(addr[27:15])].push_back(addr);
      line[addr] = value;
      if (modified) dirty[addr] = 1'b1;
    endfunction

    function logic [255:0] read(logic [27:0] addr);
      logic [255:0] value;
      if (line.exists(addr)) return line[addr];
      value = shared_store().read(addr);
      fill(addr, value, 1'b0);
      return value;
    endfunction

    function void write(logic [27:0] addr, logic [255:0] value);
      fill(addr, value, 1'b1);
    endfunction

    // write back the dirty beats of the extent and drop all of them
    function void invalidate(int extent);
      if (!members.exists(extent)) return;
      foreach (members[extent][i]) begin
        logic [27:0] a;
        a = members[extent][i];
        if (dirty.exists(a)) begin
          shared_store().write(a, line[a]);
          dirty.delete(a);
        end
        line.delete(a);
      end
      members.delete(extent);
    endfunction

    function bit holds(int extent);
      return members.exists(extent) && members[extent].size() > 0;
    endfunction

    function bit peek(logic [27:0] addr, output logic [255:0] value);
      if (line.exists(addr)) begin
        value = line[addr];
        return 1'b1;
      end
      value = '0;
      return 1'b0;
    endfunction
  endclass

  // timers, by register
  localparam int TIMER_PULL = 0;
  localparam int TIMER_GRANT = 1;
  localparam int TIMER_REQUEST = 2;
  localparam int TIMER_UNIT = 64;

  // cycles from a timer's deadline to its consequence at the pins (host response or csr_irq)
  localparam int TIMEOUT_MARGIN = 48;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_REJECTED = 1;
  localparam int EXPECT_FAILED = 2;
  localparam int EXPECT_TIMEOUT = 3;
  localparam int EXPECT_EITHER = 4;
  localparam int EXPECT_DRAM_FAILED = 5;

  class host_command;
    logic [1:0] op;
    logic [27:0] addr;
    logic [3:0] beats;
    logic [7:0] tag;
    int serial;
    int gap;
    bit measure;
    longint accept_cycle;
    longint routed_cycle;
    int outcome;
    int beats_seen;
    bit routed;
    bit evidence;
    bit remote;
    longint answer_cycle;
    bit answer_err;

    function new(logic [1:0] op = 2'd0, logic [27:0] addr = '0, int beats = 1);
      this.op = op;
      this.addr = addr;
      this.beats = 4'(beats - 1);
      tag = '0;
      serial = -1;
      gap = 0;
      measure = 1'b0;
      accept_cycle = -1;
      routed_cycle = -1;
      outcome = EXPECT_OKAY;
      beats_seen = 0;
      routed = 1'b0;
      evidence = 1'b0;
      remote = 1'b0;
      answer_cycle = -1;
      answer_err = 1'b0;
    endfunction

    function bit is_write();
      return op == 2'd1;
    endfunction

    function int extent();
      return int'(addr[27:15]);
    endfunction

    function string describe();
      return $sformatf("%s tag %0d beat %h x%0d", op == 2'd1 ? "write" : op == 2'd0 ? "read" : "reserved op",
                       tag, addr, int'(beats) + 1);
    endfunction
  endclass

  class write_record;
    int serial;
    bit source;
    logic [27:0] addr;
    int beats;
    longint accept;
    longint resp;
    bit ok;

    function new(int serial, bit source, logic [27:0] addr, int beats);
      this.serial = serial;
      this.source = source;
      this.addr = addr;
      this.beats = beats;
      accept = -1;
      resp = -1;
      ok = 1'b0;
    endfunction
  endclass

  class axi_burst;
    int id;
    logic [33:0] addr;
    int len;
    bit command;
    int done;
    logic [255:0] data[$];
    longint address_cycle;
    longint accept_cycle;
    longint first_data_cycle;
    longint due;
    logic [1:0] resp;

    function new();
      id = 0;
      addr = '0;
      len = 0;
      command = 1'b0;
      done = 0;
      address_cycle = -1;
      accept_cycle = -1;
      first_data_cycle = -1;
      due = 0;
      resp = 2'b00;
    endfunction

    function logic [27:0] beat_address();
      return addr[32:5];
    endfunction

    function int extent();
      return command ? int'(addr[17:5]) : int'(addr[32:20]);
    endfunction
  endclass

  class csr_request;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit done;
    bit ok;

    function new(bit write, logic [11:0] addr, logic [31:0] data);
      this.write = write;
      this.addr = addr;
      this.data = data;
      done = 1'b0;
      ok = 1'b0;
    endfunction
  endclass


endpackage
