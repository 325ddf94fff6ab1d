`timescale 1ns/1ps
package ote_reference_model;

  localparam int EXTENTS = 8192;
  localparam int TRACKER_ENTRIES = 24;
  localparam int LINK_CREDITS = 32;
  localparam int FWD_LIMIT = 8;
  localparam int READ_REQUEST_LIMIT = 24;

  // the host command limit and the pool's size are the design's own, so that the cases at the limit
  // and with a full pool follow them
  localparam int HOST_COMMAND_LIMIT = ote_pkg::HOST_COMMAND_LIMIT;
  localparam int FENCE_ENTRIES = ote_pkg::FENCE_ENTRIES;

  localparam logic [2:0] STATE_INVALID = 3'd0;
  localparam logic [2:0] STATE_STABLE = 3'd1;
  localparam logic [2:0] STATE_PULLING = 3'd2;
  localparam logic [2:0] STATE_GRANTING = 3'd3;
  localparam logic [2:0] STATE_INVALIDATING = 3'd4;
  localparam logic [2:0] STATE_RELEASING = 3'd5;
  localparam logic [2:0] STATE_FAILED = 3'd6;

  localparam logic [3:0] MSG_REQ = 4'd1;
  localparam logic [3:0] MSG_GNT = 4'd2;
  localparam logic [3:0] MSG_INV = 4'd3;
  localparam logic [3:0] MSG_ACK = 4'd4;
  localparam logic [3:0] MSG_WR_FWD = 4'd5;
  localparam logic [3:0] MSG_WR_ACK = 4'd6;
  localparam logic [3:0] MSG_RD_REQ = 4'd7;
  localparam logic [3:0] MSG_RD_DATA = 4'd8;
  localparam logic [3:0] MSG_CTX_CREDIT = 4'd9;
  localparam logic [3:0] MSG_LINK_RESET = 4'd10;
  localparam logic [3:0] MSG_LINK_RESET_ACK = 4'd11;

  localparam int VC_REQUEST = 0;
  localparam int VC_RESPONSE = 1;

  typedef struct packed {
    logic [5:0] fwd_count;
    logic [7:0] inflight;
    logic [7:0] epoch;
    logic [2:0] state;
    logic       owner;
  } entry_t;

  typedef enum int {ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE} ecc_status_t;

  // (32,26) SEC-DED, codeword bit i is Hamming position i, bit 0 overall parity
  function automatic logic [31:0] secded_encode(logic [25:0] data);
    logic [31:0] word;
    int d;
    word = '0;
    d = 0;
    for (int i = 1; i < 32; i++) begin
      if ((i & (i - 1)) != 0) begin
        word[i] = data[d];
        d++;
      end
    end
    for (int p = 0; p < 5; p++) begin
      logic parity;
      parity = 1'b0;
      for (int i = 1; i < 32; i++)
        if (((i >> p) & 1) != 0 && i != (1 << p))
          parity ^= word[i];
      word[1 << p] = parity;
    end
    word[0] = ^word[31:1];
    return word;
  endfunction

  function automatic logic [25:0] codeword_data(logic [31:0] word);
    logic [25:0] data;
    int d;
    data = '0;
    d = 0;
    for (int i = 1; i < 32; i++) begin
      if ((i & (i - 1)) != 0) begin
        data[d] = word[i];
        d++;
      end
    end
    return data;
  endfunction

  function automatic ecc_status_t secded_decode(input logic [31:0] word, output logic [31:0] fixed);
    logic [4:0] syndrome;
    logic overall;
    syndrome = '0;
    for (int p = 0; p < 5; p++) begin
      logic parity;
      parity = 1'b0;
      for (int i = 1; i < 32; i++)
        if (((i >> p) & 1) != 0)
          parity ^= word[i];
      syndrome[p] = parity;
    end
    overall = ^word;
    fixed = word;
    if (syndrome == 5'd0 && !overall)
      return ECC_CLEAN;
    if (overall) begin
      fixed[syndrome] = ~fixed[syndrome];
      return ECC_CORRECTED;
    end
    return ECC_UNCORRECTABLE;
  endfunction

  function automatic int word_neighbour(int extent, int k);
    return (extent & ~32'h18) | (k << 3);
  endfunction

  function automatic logic [1:0] channel_of(logic [3:0] kind);
    case (kind)
      MSG_REQ, MSG_INV, MSG_WR_FWD, MSG_RD_REQ, MSG_LINK_RESET: return 2'd0;
      MSG_GNT, MSG_ACK, MSG_WR_ACK, MSG_RD_DATA, MSG_CTX_CREDIT, MSG_LINK_RESET_ACK: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      MSG_REQ: return "REQ";
      MSG_GNT: return "GNT";
      MSG_INV: return "INV";
      MSG_ACK: return "ACK";
      MSG_WR_FWD: return "WR_FWD";
      MSG_WR_ACK: return "WR_ACK";
      MSG_RD_REQ: return "RD_REQ";
      MSG_RD_DATA: return "RD_DATA";
      MSG_CTX_CREDIT: return "CTX_CREDIT";
      MSG_LINK_RESET: return "LINK_RESET";
      MSG_LINK_RESET_ACK: return "LINK_RESET_ACK";
      default: return $sformatf("kind%0d", kind);
    endcase
  endfunction

  class message;
    logic [3:0] kind;
    logic [12:0] extent;
    logic [7:0] epoch;
    logic [7:0] tag;
    logic [14:0] offset;
    logic [3:0] beats;
    logic err;
    logic [7:0] credits;
    logic [255:0] data[$];
    longint first_cycle;

    function new(logic [3:0] kind = 4'd0, int extent = 0);
      this.kind = kind;
      this.extent = 13'(extent);
      epoch = '0;
      tag = '0;
      offset = '0;
      beats = '0;
      err = 1'b0;
      credits = '0;
      first_cycle = 0;
    endfunction

    function logic [255:0] header();
      logic [255:0] flit;
      flit = '0;
      flit[3:0] = kind;
      flit[16:4] = extent;
      flit[24:17] = epoch;
      flit[32:25] = tag;
      flit[47:33] = offset;
      flit[51:48] = beats;
      flit[52] = err;
      flit[60:53] = credits;
      return flit;
    endfunction

    function void unpack(logic [255:0] flit);
      kind = flit[3:0];
      extent = flit[16:4];
      epoch = flit[24:17];
      tag = flit[32:25];
      offset = flit[47:33];
      beats = flit[51:48];
      err = flit[52];
      credits = flit[60:53];
    endfunction

    function int data_flits();
      if (kind == MSG_WR_FWD) return int'(beats) + 1;
      if (kind == MSG_RD_DATA && !err) return int'(beats) + 1;
      return 0;
    endfunction

    function int flits();
      return 1 + data_flits();
    endfunction

    function int vc();
      return int'(channel_of(kind));
    endfunction

    function logic [27:0] address();
      return {extent, offset};
    endfunction

    function string describe();
      return $sformatf("%s extent %0d epoch %0d tag %0d offset %0d beats %0d err %0d credits %0d",
                       kind_name(kind), extent, epoch, tag, offset, int'(beats) + 1, err, credits);
    endfunction
  endclass

  // directory of codewords with the access rules of the specification
  class directory;
    logic [31:0] stored[EXTENTS];
    int unsigned corrected_count;
    bit corrected_flag;
    bit uncorrectable_flag;
    logic [12:0] uncorrectable_extent;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (stored[i]) stored[i] = secded_encode(26'd0);
      corrected_flag = 1'b0;
      uncorrectable_flag = 1'b0;
      uncorrectable_extent = '0;
    endfunction

    function void sweep(int pattern);
      for (int x = 0; x < EXTENTS; x++) begin
        entry_t e;
        e = '0;
        e.state = STATE_STABLE;
        e.owner = pattern_owner(pattern, x);
        stored[x] = secded_encode(26'(e));
      end
    endfunction

    static function logic pattern_owner(int pattern, int x);
      case (pattern & 3)
        0: return 1'b0;
        1: return 1'b1;
        2: return x[0];
        default: return ~x[0];
      endcase
    endfunction

    function ecc_status_t status(int extent);
      logic [31:0] fixed;
      return secded_decode(stored[extent], fixed);
    endfunction

    // entry data after correction, without side effects
    function entry_t get(int extent);
      logic [31:0] fixed;
      void'(secded_decode(stored[extent], fixed));
      return entry_t'(codeword_data(fixed));
    endfunction

    function void set(int extent, entry_t e);
      stored[extent] = secded_encode(26'(e));
    endfunction

    function void write_raw(int extent, logic [31:0] word);
      stored[extent] = word;
    endfunction

    // ERR_INJECT is an access of the word that XORs the mask into the target's stored codeword
    function void inject(int extent, logic [31:0] mask);
      for (int k = 0; k < 4; k++) begin
        int x;
        logic [31:0] fixed;
        ecc_status_t s;
        x = word_neighbour(extent, k);
        if (x == extent) continue;
        s = secded_decode(stored[x], fixed);
        if (s == ECC_CORRECTED) begin
          stored[x] = fixed;
          corrected_count++;
          corrected_flag = 1'b1;
        end else if (s == ECC_UNCORRECTABLE) begin
          uncorrectable_flag = 1'b1;
          uncorrectable_extent = 13'(x);
        end
      end
      stored[extent] ^= mask;
    endfunction

    // read-modify-write of the word that holds the entry
    function ecc_status_t access(int extent);
      ecc_status_t own;
      own = ECC_CLEAN;
      for (int k = 0; k < 4; k++) begin
        int x;
        logic [31:0] fixed;
        ecc_status_t s;
        x = word_neighbour(extent, k);
        s = secded_decode(stored[x], fixed);
        if (s == ECC_CORRECTED) begin
          stored[x] = fixed;
          corrected_count++;
          corrected_flag = 1'b1;
        end else if (s == ECC_UNCORRECTABLE) begin
          uncorrectable_flag = 1'b1;
          uncorrectable_extent = 13'(x);
        end
        if (x == extent) own = s;
      end
      return own;
    endfunction

    function bit usable(int extent);
      return status(extent) != ECC_UNCORRECTABLE && get(extent).state != STATE_INVALID;
    endfunction
  endclass

  typedef enum int {
    OP_HOST_READ, OP_HOST_WRITE, OP_PARTNER_WR_FWD, OP_PARTNER_RD_REQ, OP_PARTNER_REQ
  } op_kind_t;

  class operation;
    op_kind_t kind;
    logic [27:0] addr;
    logic [3:0] beats;
    logic [7:0] tag;
    logic [7:0] epoch;
    logic [255:0] data[$];
    int serial;
    longint accept_cycle;
    bit forced;
    int link_generation;
    operation origin;

    function new(op_kind_t kind = OP_HOST_READ, logic [27:0] addr = '0, logic [3:0] beats = '0);
      this.kind = kind;
      this.addr = addr;
      this.beats = beats;
      tag = '0;
      epoch = '0;
      serial = -1;
      accept_cycle = 0;
      forced = 1'b0;
      link_generation = 0;
      origin = null;
    endfunction

    function int extent();
      return int'(addr[27:15]);
    endfunction

    function bit is_write();
      return kind == OP_HOST_WRITE || kind == OP_PARTNER_WR_FWD;
    endfunction
  endclass

  class dram_request;
    bit write;
    bit invalidate;
    int extent;
    logic [27:0] addr;
    logic [3:0] beats;
    logic [255:0] data[$];
    operation op;

    function new();
      write = 1'b0;
      invalidate = 1'b0;
      extent = 0;
      addr = '0;
      beats = '0;
      op = null;
    endfunction
  endclass

  class completion;
    operation op;
    bit err;
    logic [255:0] data[$];
  endclass

  localparam int PULL_REQ_SENT = 0;
  localparam int PULL_INV_SENT = 1;
  localparam int PULL_RELEASING = 2;
  localparam int PULL_FAILED = 3;

  localparam int CTX_WAIT_INFLIGHT = 0;
  localparam int CTX_GNT_SENT = 1;
  localparam int CTX_WAIT_READS = 2;
  localparam int CTX_INVALIDATING = 3;
  localparam int CTX_RELEASING = 4;
  localparam int CTX_FAILED = 5;

  class transfer;
    int extent;
    int phase;
    int link_generation;
    bit for_peer;
    logic [7:0] epoch;
    operation fence[$];
    longint deadline;
  endclass

  // one controller's engine, stepped once a cycle
  class controller;
    int identity;
    directory dir;
    transfer pulls[int];
    transfer contexts[int];
    int context_credits;
    bit migrate_enable;
    int migrate_threshold;
    int pull_timeout;
    int grant_timeout;
    int request_timeout;
    longint now;

    operation writes_out[int];
    longint write_deadline[int];
    bit write_late[int];
    operation reads_out[int];
    longint read_deadline[int];
    bit read_late[int];
    operation waiting[$];
    int inflight[int];
    int reads_active[int];

    message tx[2][$];
    dram_request dram_out[$];
    completion done[$];
    string faults[$];

    bit hold_grant[int];
    bit hold_inv[int];
    bit drop_ack[int];
    bit drop_gnt[int];

    int protocol_errors;
    int timeouts;
    int pulls_done;
    int grants_done;
    int late_responses;

    // requests of the peer not yet answered, by the LINK_RESET count when they arrived
    int link_generation;
    int unanswered[int];

    function new(int identity);
      this.identity = identity;
      dir = new();
      context_credits = TRACKER_ENTRIES;
      migrate_enable = 1'b0;
      migrate_threshold = 0;
      pull_timeout = 0;
      grant_timeout = 0;
      request_timeout = 0;
      now = 0;
      protocol_errors = 0;
      timeouts = 0;
      pulls_done = 0;
      grants_done = 0;
      late_responses = 0;
      link_generation = 0;
    endfunction

    function void peer_request(operation op);
      op.link_generation = link_generation;
      unanswered[link_generation] = (unanswered.exists(link_generation) ? unanswered[link_generation] : 0) + 1;
    endfunction

    function void peer_answered(int generation);
      if (!unanswered.exists(generation)) return;
      unanswered[generation]--;
      if (unanswered[generation] == 0) unanswered.delete(generation);
    endfunction

    // every request received before the last LINK_RESET has its answer
    function bit earlier_answered();
      foreach (unanswered[g]) if (g < link_generation) return 1'b0;
      return 1'b1;
    endfunction

    // state queries
    function bit owned(int x);
      entry_t e;
      e = dir.get(x);
      return e.state == STATE_STABLE && e.owner == 1'(identity);
    endfunction

    function bit remote(int x);
      entry_t e;
      e = dir.get(x);
      return e.state == STATE_STABLE && e.owner != 1'(identity);
    endfunction

    function bit is_open(int x);
      return pulls.exists(x) || contexts.exists(x);
    endfunction

    function bit idle();
      return pulls.size() == 0 && contexts.size() == 0 && writes_out.size() == 0 && reads_out.size() == 0 &&
             waiting.size() == 0 && dram_out.size() == 0 && tx[0].size() == 0 && tx[1].size() == 0;
    endfunction

    function int outstanding_local();
      int n;
      n = 0;
      foreach (inflight[x]) n += inflight[x];
      foreach (reads_active[x]) n += reads_active[x];
      return n;
    endfunction

    function void set_state(int x, logic [2:0] state);
      entry_t e;
      e = dir.get(x);
      e.state = state;
      dir.set(x, e);
    endfunction

    function void fault(string text);
      protocol_errors++;
      faults.push_back(text);
    endfunction

    function void send(message m);
      tx[m.vc()].push_back(m);
    endfunction

    function void complete(operation op, bit err);
      completion c;
      c = new();
      c.op = op;
      c.err = err;
      done.push_back(c);
    endfunction

    function void complete_read(operation op, bit err, logic [255:0] data[$]);
      completion c;
      c = new();
      c.op = op;
      c.err = err;
      c.data = data;
      done.push_back(c);
    endfunction

    // host side
    function void host_request(operation op);
      op.accept_cycle = now;
      dispatch(op);
    endfunction

    function bit start_pull(int x);
      transfer t;
      message m;
      entry_t e;
      if (!remote(x) || is_open(x) || pulls.size() >= TRACKER_ENTRIES || context_credits == 0)
        return 1'b0;
      e = dir.get(x);
      t = new();
      t.extent = x;
      t.phase = PULL_REQ_SENT;
      t.epoch = e.epoch;
      t.deadline = deadline_of(pull_timeout);
      pulls[x] = t;
      context_credits--;
      set_state(x, STATE_PULLING);
      m = new(MSG_REQ, x);
      m.epoch = e.epoch;
      send(m);
      return 1'b1;
    endfunction

    function longint deadline_of(int units);
      if (units == 0) return -1;
      return now + 64 * longint'(units) + 32;
    endfunction

    function void dispatch(operation op);
      int x;
      x = op.extent();
      if (is_open(x)) begin
        if (pulls.exists(x)) pulls[x].fence.push_back(op);
        else contexts[x].fence.push_back(op);
        return;
      end
      execute(op, 1'b0);
    endfunction

    // the action for a stable entry; released ops of a closing transfer come here too, so the owner
    // field decides and not the state
    function void execute(operation op, bit released);
      int x;
      entry_t e;
      bit mine;
      x = op.extent();
      e = dir.get(x);
      mine = e.owner == 1'(identity) && e.state != STATE_FAILED;
      if (dir.status(x) == ECC_UNCORRECTABLE || e.state == STATE_INVALID) begin
        reject(op);
        return;
      end
      case (op.kind)
        OP_HOST_WRITE: begin
          if (mine && !op.forced) local_access(op);
          else begin
            if (e.fwd_count != 6'd63) e.fwd_count++;
            dir.set(x, e);
            forward(op);
            if (migrate_enable && migrate_threshold != 0 && e.fwd_count >= 6'(migrate_threshold))
              void'(start_pull(x));
          end
        end
        OP_HOST_READ: begin
          if (mine && !op.forced) local_access(op);
          else forward(op);
        end
        OP_PARTNER_WR_FWD, OP_PARTNER_RD_REQ: begin
          if (mine) local_access(op);
          else if (released) forward(op);
          else reject(op);
        end
        OP_PARTNER_REQ: begin
          if (mine) open_context(op);
          else reject(op);
        end
        default: reject(op);
      endcase
    endfunction

    function void reject(operation op);
      message m;
      case (op.kind)
        OP_HOST_WRITE, OP_HOST_READ: complete(op, 1'b1);
        OP_PARTNER_WR_FWD: begin
          peer_answered(op.link_generation);
          fault($sformatf("WR_FWD for extent %0d that is not owned here", op.extent()));
          m = new(MSG_WR_ACK, op.extent());
          m.tag = op.tag;
          m.err = 1'b1;
          send(m);
        end
        OP_PARTNER_RD_REQ: begin
          peer_answered(op.link_generation);
          fault($sformatf("RD_REQ for extent %0d that is not owned here", op.extent()));
          m = new(MSG_RD_DATA, op.extent());
          m.tag = op.tag;
          m.offset = op.addr[14:0];
          m.beats = op.beats;
          m.err = 1'b1;
          send(m);
        end
        default: begin
          peer_answered(op.link_generation);
          fault($sformatf("REQ for extent %0d that is not owned here", op.extent()));
        end
      endcase
    endfunction

    function void local_access(operation op);
      dram_request r;
      int x;
      x = op.extent();
      r = new();
      r.write = op.is_write();
      r.extent = x;
      r.addr = op.addr;
      r.beats = op.beats;
      r.data = op.data;
      r.op = op;
      if (r.write) begin
        entry_t e;
        inflight[x] = (inflight.exists(x) ? inflight[x] : 0) + 1;
        e = dir.get(x);
        e.inflight = 8'(inflight[x]);
        dir.set(x, e);
      end else begin
        reads_active[x] = (reads_active.exists(x) ? reads_active[x] : 0) + 1;
      end
      dram_out.push_back(r);
    endfunction

    function void forward(operation op);
      waiting.push_back(op);
    endfunction

    function void open_context(operation op);
      transfer t;
      int x;
      x = op.extent();
      if (contexts.size() >= TRACKER_ENTRIES)
        fault($sformatf("REQ for extent %0d with every grant context open", x));
      t = new();
      t.extent = x;
      t.phase = CTX_WAIT_INFLIGHT;
      t.epoch = op.epoch;
      t.deadline = -1;
      t.link_generation = op.link_generation;
      t.for_peer = 1'b1;
      contexts[x] = t;
      set_state(x, STATE_GRANTING);
    endfunction

    function int free_tag(bit write);
      int limit;
      limit = write ? FWD_LIMIT : READ_REQUEST_LIMIT;
      for (int i = 0; i < limit; i++) begin
        int tag;
        tag = write ? 8'h80 + i : i;
        if (write && !writes_out.exists(tag) && !write_late.exists(tag)) return tag;
        if (!write && !reads_out.exists(tag) && !read_late.exists(tag)) return tag;
      end
      return -1;
    endfunction

    function void drain_waiting();
      while (waiting.size() > 0) begin
        operation op;
        message m;
        int tag;
        bit write;
        op = waiting[0];
        // a forward that waited while this side took the extent is decided again
        if (!op.forced && (dir.get(op.extent()).owner == 1'(identity) || pulls.exists(op.extent()))) begin
          void'(waiting.pop_front());
          dispatch(op);
          continue;
        end
        write = op.is_write();
        tag = free_tag(write);
        if (tag < 0) break;
        void'(waiting.pop_front());
        m = new(write ? MSG_WR_FWD : MSG_RD_REQ, op.extent());
        m.tag = 8'(tag);
        m.offset = op.addr[14:0];
        m.beats = op.beats;
        if (write) begin
          m.data = op.data;
          writes_out[tag] = op;
          write_deadline[tag] = deadline_of(request_timeout);
        end else begin
          reads_out[tag] = op;
          read_deadline[tag] = deadline_of(request_timeout);
        end
        send(m);
      end
    endfunction

    // a request's timeout runs from its header on the link
    function void request_sent(message m);
      int tag;
      tag = int'(m.tag);
      if (m.kind == MSG_WR_FWD && write_deadline.exists(tag)) write_deadline[tag] = deadline_of(request_timeout);
      if (m.kind == MSG_RD_REQ && read_deadline.exists(tag)) read_deadline[tag] = deadline_of(request_timeout);
    endfunction

    // link side
    function void receive(message m);
      int x;
      operation op;
      x = int'(m.extent);
      case (m.kind)
        MSG_REQ: begin
          op = new(OP_PARTNER_REQ, {m.extent, 15'd0}, 4'd0);
          op.epoch = m.epoch;
          op.accept_cycle = now;
          peer_request(op);
          if (is_open(x)) dispatch(op);
          else if (owned(x)) open_context(op);
          else begin
            fault($sformatf("REQ for extent %0d that is not owned here", x));
            peer_answered(op.link_generation);
          end
        end
        MSG_GNT: begin
          if (pulls.exists(x) && pulls[x].phase == PULL_REQ_SENT) begin
            entry_t e;
            message inv;
            if (m.epoch != pulls[x].epoch)
              fault($sformatf("GNT for extent %0d echoes epoch %0d, REQ had %0d", x, m.epoch, pulls[x].epoch));
            e = dir.get(x);
            e.owner = 1'(identity);
            e.epoch = pulls[x].epoch + 8'd1;
            e.state = STATE_INVALIDATING;
            e.fwd_count = '0;
            dir.set(x, e);
            pulls[x].phase = PULL_INV_SENT;
            pulls[x].deadline = deadline_of(pull_timeout);
            if (!hold_inv.exists(x)) begin
              inv = new(MSG_INV, x);
              inv.epoch = e.epoch;
              send(inv);
            end
          end else fault($sformatf("GNT for extent %0d without a pull waiting for it", x));
        end
        MSG_INV: begin
          if (contexts.exists(x) && contexts[x].phase == CTX_GNT_SENT) begin
            entry_t e;
            if (m.epoch != contexts[x].epoch + 8'd1)
              fault($sformatf("INV for extent %0d at epoch %0d, grant was at %0d", x, m.epoch, contexts[x].epoch));
            e = dir.get(x);
            e.owner = ~1'(identity);
            e.epoch = m.epoch;
            e.state = STATE_RELEASING;
            e.fwd_count = '0;
            dir.set(x, e);
            contexts[x].phase = CTX_WAIT_READS;
            contexts[x].deadline = -1;
          end else fault($sformatf("INV for extent %0d without a grant context waiting for it", x));
        end
        MSG_ACK: begin
          if (pulls.exists(x) && pulls[x].phase == PULL_INV_SENT) begin
            if (m.epoch != pulls[x].epoch + 8'd1)
              fault($sformatf("ACK for extent %0d at epoch %0d, expected %0d", x, m.epoch, pulls[x].epoch + 8'd1));
            pulls[x].phase = PULL_RELEASING;
            pulls[x].deadline = -1;
            set_state(x, STATE_RELEASING);
          end else fault($sformatf("ACK for extent %0d without a pull waiting for it", x));
        end
        MSG_WR_FWD, MSG_RD_REQ: begin
          op = new(m.kind == MSG_WR_FWD ? OP_PARTNER_WR_FWD : OP_PARTNER_RD_REQ, m.address(), m.beats);
          op.tag = m.tag;
          op.data = m.data;
          op.accept_cycle = now;
          peer_request(op);
          dispatch(op);
        end
        MSG_WR_ACK: begin
          int tag;
          tag = int'(m.tag);
          if (writes_out.exists(tag)) begin
            op = writes_out[tag];
            writes_out.delete(tag);
            write_deadline.delete(tag);
            finish_forward(op, m.err, m.data);
          end else if (write_late.exists(tag)) begin
            write_late.delete(tag);
            late_responses++;
          end else fault($sformatf("WR_ACK with unknown tag %0d", tag));
        end
        MSG_RD_DATA: begin
          int tag;
          tag = int'(m.tag);
          if (reads_out.exists(tag)) begin
            op = reads_out[tag];
            reads_out.delete(tag);
            read_deadline.delete(tag);
            if (!m.err && m.beats != op.beats)
              fault($sformatf("RD_DATA tag %0d has %0d beats, its RD_REQ asked for %0d", tag, m.beats + 1, op.beats + 1));
            finish_forward(op, m.err, m.data);
          end else if (read_late.exists(tag)) begin
            read_late.delete(tag);
            late_responses++;
          end else fault($sformatf("RD_DATA with unknown tag %0d", tag));
        end
        MSG_CTX_CREDIT: begin
          context_credits += int'(m.credits);
          if (context_credits > TRACKER_ENTRIES)
            fault($sformatf("CTX_CREDIT of %0d raises the context credits to %0d", m.credits, context_credits));
        end
        default: fault($sformatf("message of kind %0d", m.kind));
      endcase
    endfunction

    // a forwarded operation has its answer
    function void finish_forward(operation op, bit err, logic [255:0] data[$]);
      message m;
      case (op.kind)
        OP_HOST_WRITE: complete(op, err);
        OP_HOST_READ: complete_read(op, err, data);
        OP_PARTNER_WR_FWD: begin
          peer_answered(op.link_generation);
          m = new(MSG_WR_ACK, op.extent());
          m.tag = op.tag;
          m.err = err;
          send(m);
        end
        OP_PARTNER_RD_REQ: begin
          peer_answered(op.link_generation);
          m = new(MSG_RD_DATA, op.extent());
          m.tag = op.tag;
          m.offset = op.addr[14:0];
          m.beats = op.beats;
          m.err = err;
          if (!err) m.data = data;
          send(m);
        end
        default: ;
      endcase
    endfunction

    // DRAM side
    function void dram_complete(dram_request r, bit err, logic [255:0] data[$]);
      int x;
      x = r.extent;
      if (r.invalidate) begin
        if (contexts.exists(x) && contexts[x].phase == CTX_INVALIDATING) begin
          message m;
          m = new(MSG_ACK, x);
          m.epoch = contexts[x].epoch + 8'd1;
          if (!drop_ack.exists(x)) send(m);
          contexts[x].phase = CTX_RELEASING;
        end
        return;
      end
      if (r.write) begin
        entry_t e;
        inflight[x]--;
        e = dir.get(x);
        e.inflight = 8'(inflight[x]);
        dir.set(x, e);
        if (inflight[x] == 0) inflight.delete(x);
      end else begin
        reads_active[x]--;
        if (reads_active[x] == 0) reads_active.delete(x);
      end
      finish_forward(r.op, err, data);
    endfunction

    // one cycle
    function void tick(longint cycle);
      int keys[$];
      now = cycle;

      // grant steps
      keys.delete();
      foreach (contexts[x]) keys.push_back(x);
      foreach (keys[i]) begin
        int x;
        transfer t;
        x = keys[i];
        t = contexts[x];
        case (t.phase)
          CTX_WAIT_INFLIGHT: begin
            if (!inflight.exists(x) && !hold_grant.exists(x)) begin
              message m;
              m = new(MSG_GNT, x);
              m.epoch = t.epoch;
              if (!drop_gnt.exists(x)) send(m);
              t.phase = CTX_GNT_SENT;
              t.deadline = deadline_of(grant_timeout);
            end
          end
          CTX_WAIT_READS: begin
            if (!reads_active.exists(x)) begin
              dram_request r;
              r = new();
              r.write = 1'b1;
              r.invalidate = 1'b1;
              r.extent = x;
              dram_out.push_back(r);
              t.phase = CTX_INVALIDATING;
            end
          end
          CTX_RELEASING: release_one(t, 1'b0);
          default: ;
        endcase
        if (t.deadline >= 0 && now > t.deadline && t.phase == CTX_GNT_SENT) begin
          t.phase = CTX_FAILED;
          t.deadline = -1;
          set_state(x, STATE_FAILED);
          timeouts++;
          faults.push_back($sformatf("grant context of extent %0d timed out", x));
        end
      end

      // pull steps
      keys.delete();
      foreach (pulls[x]) keys.push_back(x);
      foreach (keys[i]) begin
        int x;
        transfer t;
        x = keys[i];
        t = pulls[x];
        if (t.phase == PULL_RELEASING) release_one(t, 1'b1);
        else if (t.deadline >= 0 && now > t.deadline && (t.phase == PULL_REQ_SENT || t.phase == PULL_INV_SENT)) begin
          t.phase = PULL_FAILED;
          t.deadline = -1;
          set_state(x, STATE_FAILED);
          timeouts++;
          faults.push_back($sformatf("pull of extent %0d timed out", x));
        end
      end

      // request timeouts
      keys.delete();
      foreach (write_deadline[tag]) keys.push_back(tag);
      foreach (keys[i]) begin
        int tag;
        tag = keys[i];
        if (write_deadline[tag] >= 0 && now > write_deadline[tag]) begin
          operation op;
          logic [255:0] none[$];
          op = writes_out[tag];
          writes_out.delete(tag);
          write_deadline.delete(tag);
          write_late[tag] = 1'b1;
          timeouts++;
          finish_forward(op, 1'b1, none);
        end
      end
      keys.delete();
      foreach (read_deadline[tag]) keys.push_back(tag);
      foreach (keys[i]) begin
        int tag;
        tag = keys[i];
        if (read_deadline[tag] >= 0 && now > read_deadline[tag]) begin
          operation op;
          logic [255:0] none[$];
          op = reads_out[tag];
          reads_out.delete(tag);
          read_deadline.delete(tag);
          read_late[tag] = 1'b1;
          timeouts++;
          finish_forward(op, 1'b1, none);
        end
      end

      drain_waiting();
    endfunction

    // fenced operations leave one a cycle, in order
    function void release_one(transfer t, bit pull);
      int x;
      x = t.extent;
      if (t.fence.size() == 0) begin
        close(t, pull);
        return;
      end
      if (pull && t.fence[0].kind == OP_PARTNER_REQ) begin
        operation req;
        operation rest[$];
        req = t.fence.pop_front();
        rest = t.fence;
        t.fence.delete();
        close(t, pull);
        if (owned(x)) begin
          open_context(req);
          contexts[x].fence = rest;
        end else begin
          fault($sformatf("parked REQ for extent %0d released at a non-owner", x));
          foreach (rest[i]) dispatch(rest[i]);
        end
        return;
      end
      execute(t.fence.pop_front(), 1'b1);
    endfunction

    function void close(transfer t, bit pull);
      int x;
      x = t.extent;
      set_state(x, STATE_STABLE);
      if (pull) begin
        pulls.delete(x);
        pulls_done++;
      end else begin
        message m;
        contexts.delete(x);
        grants_done++;
        if (t.for_peer) peer_answered(t.link_generation);
        m = new(MSG_CTX_CREDIT, x);
        m.credits = 8'd1;
        send(m);
      end
    endfunction

    // firmware resolution of a failed transfer against a rewritten entry
    function void resolve(int x);
      transfer t;
      bit pull;
      pull = pulls.exists(x);
      if (!pull && !contexts.exists(x)) return;
      t = pull ? pulls[x] : contexts[x];
      if (pull) pulls.delete(x);
      else contexts.delete(x);
      if (!pull) begin
        message m;
        if (t.for_peer) peer_answered(t.link_generation);
        m = new(MSG_CTX_CREDIT, x);
        m.credits = 8'd1;
        send(m);
        grants_done++;
      end else pulls_done++;
      foreach (t.fence[i]) dispatch(t.fence[i]);
    endfunction

    // PARTNER_RESET: transfers that wait for the reset peer fail, to be resolved by firmware, and the
    // context credits are whole again. The tags of lost requests are freed as they time out.
    function void partner_reset_written(ref int failed[$]);
      context_credits = TRACKER_ENTRIES;
      foreach (pulls[x])
        if (pulls[x].phase == PULL_REQ_SENT || pulls[x].phase == PULL_INV_SENT) begin
          pulls[x].phase = PULL_FAILED;
          pulls[x].deadline = -1;
          set_state(x, STATE_FAILED);
          failed.push_back(x);
        end
      foreach (contexts[x])
        if (contexts[x].phase == CTX_WAIT_INFLIGHT || contexts[x].phase == CTX_GNT_SENT) begin
          contexts[x].phase = CTX_FAILED;
          contexts[x].deadline = -1;
          set_state(x, STATE_FAILED);
          failed.push_back(x);
        end
    endfunction
  endclass

endpackage
