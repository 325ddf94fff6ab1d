`timescale 1ns/1ps
module ote_tb_scoreboard (
  input logic core_clk,
  input logic rst_n
);
  import ote_reference_model::*;
  import ote_tb_pkg::*;

  localparam int PULL_REQ = 1;
  localparam int PULL_GNT = 2;
  localparam int PULL_INV = 3;
  localparam int PULL_FAILED = 4;

  localparam int GRANT_REQ = 1;
  localparam int GRANT_GNT = 2;
  localparam int GRANT_INV = 3;
  localparam int GRANT_INVALIDATING = 4;
  localparam int GRANT_INVALIDATED = 5;
  localparam int GRANT_FAILED = 6;

  typedef struct {
    int extent;
    longint gnt_cycle;
    longint ack_cycle;
  } acked_t;

  // configuration, as firmware wrote it
  int engine_id = 0;
  bit enabled = 1'b0;
  bit partner_down = 1'b0;
  bit migrate_enable = 1'b0;
  int migrate_threshold = 0;
  int request_timeout = 0;
  directory mirror = new();

  // link reset exchange
  bit link_reset_due = 1'b0;
  bit dropping = 1'b0;
  bit partner_link_reset_pending = 1'b0;
  int responses_dropped = 0;
  int link_resets_seen = 0;
  int link_reset_acks_taken = 0;
  int requests_since_reset = 0;

  // partner requests behind its LINK_RESET, which the engine must not act on before its LINK_RESET_ACK
  int requests_held = 0;
  bit held_writes[int];
  message held_reads[$];
  bit held_extents[int];

  // timeout registers as written; a write takes effect somewhere between its first and last cycle
  typedef struct {
    longint first_cycle;
    longint last_cycle;
    int value;
  } setting_t;

  setting_t timeout_settings[3][$];

  // every write ever issued, and who wrote each beat
  write_record writes[int];
  int writers[logic [27:0]][$];
  int next_serial = 1;

  // engine host port
  host_command by_tag[int];
  host_command by_serial[int];
  host_command unrouted[int][$];
  host_command reading = null;
  int writes_outstanding = 0;
  int commands_accepted = 0;

  // partner host operations
  int partner_expect[int];
  int partner_outstanding = 0;

  // error sets
  bit dram_error[logic [27:0]];
  bit partner_error[logic [27:0]];
  bit blackhole[logic [27:0]];

  // transfers seen at the pins
  int pull_phase[int];
  logic [7:0] pull_epoch[int];
  int grant_phase[int];
  logic [7:0] grant_epoch[int];
  longint grant_cycle[int];
  longint last_transfer[int];
  longint pull_cycle[int];
  longint pull_floor[int];
  longint inv_cycle[int];
  longint gnt_arrival[int];
  longint req_arrival[int];
  bit fwd_unknown[int];
  longint write_cycles[int][$];
  longint transfer_start[int];
  int late_forwards[int];
  acked_t acked[$];
  int contexts_resolved = 0;
  int context_credits_returned = 0;
  int engine_context_credits = TRACKER_ENTRIES;

  // PARTNER_RESET as written by a run that judges the requests it ends, and the error completions after it
  // of requests that were at the reset partner
  longint partner_reset_cycle = -1;
  int reset_completions = 0;

  // request messages sent while a run logs them, and the arrival of the partner's last LINK_RESET
  bit log_requests = 1'b0;
  message requests_sent[$];
  longint partner_link_reset_cycle = -1;

  // engine link requests
  int forward_tags[int];
  host_command read_tags[int];
  bit read_tag_used[int];
  message partner_reads[$];
  bit returned[int];
  host_command expired[int][$];

  // counter expectations
  int unsigned count_host_cmds = 0;
  int unsigned count_writes_local = 0;
  int unsigned count_writes_forwarded = 0;
  int unsigned count_reads_local = 0;
  int unsigned count_reads_remote = 0;
  int unsigned count_pulls = 0;
  int unsigned count_grants = 0;
  int unsigned count_timeouts = 0;
  int unsigned count_protocol_errors = 0;
  int unsigned count_error_responses = 0;
  int reads_ambiguous = 0;
  int reads_reissued = 0;

  // latency of commands flagged for it
  int latency_max = 0;
  int latency_count = 0;
  int latency_by_kind[string];

  int host_reads_checked = 0;
  int host_writes_checked = 0;
  int beats_checked = 0;
  int partner_reads_checked = 0;

  // host write beats taken at the pins, by write
  int beats_taken[int];

  function automatic void write_beat_taken(logic [255:0] value);
    origin_t o;
    o = decode_beat(value);
    if (beats_taken.exists(o.serial)) beats_taken[o.serial]++;
    else beats_taken[o.serial] = 1;
  endfunction

  // a WR_FWD may start on its first beat, and each data flit must follow its own beat
  function automatic void forward_flit(message m, int index, logic [255:0] value);
    origin_t o;
    o = decode_beat(value);
    if (!o.valid || o.initial_value || !writes.exists(o.serial) || writes[o.serial].source != 1'b0) return;
    expect_true(beats_taken.exists(o.serial) && beats_taken[o.serial] > index, "wr_fwd_beat_arrived",
                $sformatf("%s sends data flit %0d before its beat reached host_wdata", m.describe(), index));
  endfunction

  function automatic int new_id();
    return next_serial++;
  endfunction

  function automatic int new_write(bit source, logic [27:0] addr, int beats);
    write_record w;
    w = new(next_serial, source, addr, beats);
    writes[next_serial] = w;
    return next_serial++;
  endfunction

  function automatic void register_writer(int serial, longint now);
    write_record w;
    w = writes[serial];
    w.accept = now;
    for (int b = 0; b < w.beats; b++) writers[w.addr + 28'(b)].push_back(serial);
  endfunction

  // a write answered with an error may still reach the owner later, so only a successful answer orders it
  function automatic bit precedes(write_record a, write_record b);
    if (a.ok && a.resp >= 0 && a.resp < b.accept) return 1'b1;
    return a.source == b.source && a.serial < b.serial;
  endfunction

  // a value read at beat addr: the initial data or a write that nothing completed on top of
  function automatic bit allowed(logic [27:0] addr, logic [255:0] value, longint read_accept, longint now,
                                 output string why);
    origin_t o;
    o = decode_beat(value);
    why = "";
    if (!o.valid) begin
      why = $sformatf("data %h is no written or initial value", value[255:184]);
      return 1'b0;
    end
    if (o.addr != addr) begin
      why = $sformatf("data of beat %h returned for beat %h", o.addr, addr);
      return 1'b0;
    end
    if (o.initial_value) begin
      if (writers.exists(addr))
        foreach (writers[addr][i]) begin
          write_record w;
          w = writes[writers[addr][i]];
          if (w.ok && w.resp < read_accept) begin
            why = $sformatf("initial data of beat %h, but write %0d had completed at cycle %0d", addr, w.serial, w.resp);
            return 1'b0;
          end
        end
      return 1'b1;
    end
    begin
      bit found;
      write_record w;
      found = 1'b0;
      if (writers.exists(addr)) foreach (writers[addr][i]) if (writers[addr][i] == o.serial) found = 1'b1;
      if (!found) begin
        why = $sformatf("data of write %0d (source %0d, %0d beats at %h, accepted %0d), which must not have reached beat %h",
                        o.serial, writes.exists(o.serial) ? writes[o.serial].source : -1,
                        writes.exists(o.serial) ? writes[o.serial].beats : 0,
                        writes.exists(o.serial) ? writes[o.serial].addr : 28'd0,
                        writes.exists(o.serial) ? writes[o.serial].accept : -1, addr);
        return 1'b0;
      end
      w = writes[o.serial];
      if (w.accept > now) begin
        why = $sformatf("data of write %0d before it was accepted", o.serial);
        return 1'b0;
      end
      foreach (writers[addr][i]) begin
        write_record later;
        later = writes[writers[addr][i]];
        if (later.serial != w.serial && later.ok && later.resp < read_accept && precedes(w, later)) begin
          why = $sformatf("stale write %0d at beat %h, write %0d had completed at cycle %0d", w.serial, addr,
                          later.serial, later.resp);
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_value(string who, logic [27:0] addr, logic [255:0] value, longint accept, longint now);
    string why;
    beats_checked++;
    if (!allowed(addr, value, accept, now, why)) expect_true(1'b0, "read_data", {who, ": ", why});
  endfunction

  // firmware view
  function automatic void firmware_sweep(int pattern);
    mirror.sweep(pattern);
  endfunction

  function automatic void firmware_entry(int extent, entry_t e);
    void'(mirror.access(extent));
    mirror.set(extent, e);
  endfunction

  function automatic void firmware_raw(int extent, logic [31:0] word);
    void'(mirror.access(extent));
    mirror.write_raw(extent, word);
  endfunction

  function automatic bit engine_owns(int extent);
    entry_t e;
    e = mirror.get(extent);
    return e.owner == 1'(engine_id);
  endfunction

  function automatic bit covers(ref bit set[logic [27:0]], input logic [27:0] addr, input int beats);
    for (int b = 0; b < beats; b++) if (set.exists(addr + 28'(b))) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int expected_outcome(host_command c);
    int x;
    int beats;
    x = c.extent();
    beats = int'(c.beats) + 1;
    if (c.op[1]) return EXPECT_REJECTED;
    if (int'(c.addr[3:0]) + beats > 16) return EXPECT_REJECTED;
    if (!mirror.usable(x)) return EXPECT_REJECTED;
    if (engine_owns(x)) begin
      if (covers(dram_error, c.addr, beats)) return c.is_write() ? EXPECT_FAILED : EXPECT_DRAM_FAILED;
    end else if (partner_down) begin
      return EXPECT_EITHER;
    end else begin
      if (covers(blackhole, c.addr, beats)) return EXPECT_TIMEOUT;
      if (covers(partner_error, c.addr, beats)) return EXPECT_FAILED;
    end
    return EXPECT_OKAY;
  endfunction

  // host port of the engine
  function automatic void command_accepted(host_command c, longint now);
    int x;
    x = c.extent();
    expect_true(enabled, "host_no_command_before_enable", "host command accepted before CTRL.ENABLE");
    expect_true(!by_tag.exists(int'(c.tag)), "host_tag_unique", $sformatf("tag %0d accepted twice", c.tag));
    expect_true(by_tag.size() < HOST_COMMAND_LIMIT, "host_command_limit",
                $sformatf("command accepted with %0d commands outstanding", by_tag.size()));
    if (c.is_write()) writes_outstanding++;
    c.accept_cycle = now;
    c.outcome = expected_outcome(c);
    if (!c.op[1] && int'(c.addr[3:0]) + int'(c.beats) < 16) void'(mirror.access(x));
    if (c.is_write() && c.outcome != EXPECT_REJECTED) begin
      register_writer(c.serial, now);
      write_cycles[x].push_back(now);
    end
    by_tag[int'(c.tag)] = c;
    if (c.serial >= 0) by_serial[c.serial] = c;
    if (c.outcome != EXPECT_REJECTED) unrouted[x].push_back(c);
    count_host_cmds++;
    commands_accepted++;
  endfunction

  function automatic void routed(host_command c, longint event_cycle, string where);
    int x;
    x = c.extent();
    expect_true(!c.routed, "host_command_sent_once", $sformatf("%s sent twice (%s)", c.describe(), where));
    c.routed = 1'b1;
    c.routed_cycle = event_cycle;
    c.remote = where == "WR_FWD" || where == "RD_REQ";
    if (unrouted.exists(x)) foreach (unrouted[x][i]) if (unrouted[x][i] == c) begin
      unrouted[x].delete(i);
      break;
    end
    if (c.measure) begin
      int latency;
      string kind;
      latency = int'(event_cycle - c.accept_cycle);
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      kind = $sformatf("%s %0d-beat %s", engine_owns(x) ? "local" : "remote", int'(c.beats) + 1,
                       c.is_write() ? "write" : "read");
      if (!latency_by_kind.exists(kind) || latency > latency_by_kind[kind]) latency_by_kind[kind] = latency;
    end
  endfunction

  function automatic void unroute(host_command c);
    int x;
    x = c.extent();
    if (unrouted.exists(x)) foreach (unrouted[x][i]) if (unrouted[x][i] == c) begin
      unrouted[x].delete(i);
      break;
    end
  endfunction

  function automatic void remember_expired(host_command c, bit err);
    if (err && !c.routed && c.outcome != EXPECT_REJECTED && !c.is_write()) expired[c.extent()].push_back(c);
  endfunction

  function automatic void timeout_written(logic [11:0] addr, logic [31:0] data, longint first_cycle,
                                          longint last_cycle);
    setting_t w;
    int index;
    case (addr)
      12'h010: index = TIMER_PULL;
      12'h014: index = TIMER_GRANT;
      12'h018: index = TIMER_REQUEST;
      default: return;
    endcase
    w.first_cycle = first_cycle;
    w.last_cycle = last_cycle;
    w.value = int'(data[15:0]);
    timeout_settings[index].push_back(w);
  endfunction

  // A timer that starts between cycles low and high takes the setting in effect then, and its deadline
  // falls between 64T and 64(T + 1) cycles after its start. earliest and latest bound the deadline over
  // every setting that may apply. off is set when a setting of 0 may apply.
  function automatic bit timer_window(input int index, input longint low, input longint high, output longint earliest,
                                      output longint latest, output bit off);
    int values[$];
    int prior;
    bit on;
    prior = 0;
    foreach (timeout_settings[index][i]) begin
      setting_t w;
      w = timeout_settings[index][i];
      if (w.last_cycle <= low) prior = w.value;
      else if (w.first_cycle <= high) values.push_back(w.value);
    end
    values.push_back(prior);
    earliest = 0;
    latest = 0;
    off = 1'b0;
    on = 1'b0;
    foreach (values[i]) begin
      if (values[i] == 0) off = 1'b1;
      else begin
        if (!on || low + TIMER_UNIT * values[i] < earliest) earliest = low + TIMER_UNIT * values[i];
        if (!on || high + TIMER_UNIT * (values[i] + 1) > latest) latest = high + TIMER_UNIT * (values[i] + 1);
        on = 1'b1;
      end
    end
    return on;
  endfunction

  // An error that no answer explains is a REQUEST_TIMEOUT. Its timer started when the link port took the
  // message, which is after the command's acceptance and no later than its header on link_tx.
  function automatic void judge_request_timeout(host_command c, longint now);
    longint earliest;
    longint latest;
    bit off;
    count_timeouts++;
    if (!timer_window(TIMER_REQUEST, c.accept_cycle, c.routed ? c.routed_cycle : now, earliest, latest, off)) begin
      fail_check("request_timeout_enabled", $sformatf("%s failed with REQUEST_TIMEOUT 0", c.describe()));
      return;
    end
    expect_true(now >= earliest, "request_timeout_lower_edge",
                $sformatf("%s timed out %0d cycles after its acceptance, before its earliest deadline at %0d",
                          c.describe(), now - c.accept_cycle, earliest - c.accept_cycle));
    if (c.routed)
      expect_true(now <= latest + TIMEOUT_MARGIN, "request_timeout_upper_edge",
                  $sformatf("%s timed out %0d cycles after its header, its latest deadline %0d cycles after it",
                            c.describe(), now - c.routed_cycle, latest - c.routed_cycle));
    if (c.answer_cycle >= 0)
      expect_true(c.answer_cycle + 24 >= earliest, "request_answer_in_time",
                  $sformatf("%s failed although its answer arrived %0d cycles before its earliest deadline",
                            c.describe(), earliest - c.answer_cycle));
  endfunction

  // an answer taken well after the latest deadline means that the timer never fired
  function automatic void judge_request_answer(host_command c);
    longint earliest;
    longint latest;
    bit off;
    if (!c.remote || !c.routed || c.answer_cycle < 0) return;
    if (!timer_window(TIMER_REQUEST, c.accept_cycle, c.routed_cycle, earliest, latest, off) || off) return;
    expect_true(c.answer_cycle <= latest + 4, "request_timeout_upper_edge",
                $sformatf("%s completed without error on an answer %0d cycles after its header, its latest deadline %0d cycles after it",
                          c.describe(), c.answer_cycle - c.routed_cycle, latest - c.routed_cycle));
  endfunction

  function automatic void check_error(host_command c, bit err, longint now);
    if (c.outcome == EXPECT_EITHER) begin
      if (!err) judge_request_answer(c);
      else if (c.answer_err || (c.routed && !c.remote)) count_timeouts++;
      else if (partner_reset_cycle >= 0 && c.routed && c.routed_cycle < partner_reset_cycle && now >= partner_reset_cycle)
        reset_completions++;
      else judge_request_timeout(c, now);
      return;
    end

    // a remote command whose answer came late may have timed out
    if (c.outcome == EXPECT_OKAY && err && c.remote && !c.answer_err) begin
      judge_request_timeout(c, now);
      return;
    end
    expect_true(err == (c.outcome != EXPECT_OKAY), "host_response_err",
                $sformatf("%s answered err %0d, expected %0d", c.describe(), err, c.outcome != EXPECT_OKAY));
    if (!err && c.outcome == EXPECT_OKAY) judge_request_answer(c);
    if (err && c.outcome == EXPECT_TIMEOUT) begin
      expect_true(c.routed, "request_timeout_sent", $sformatf("%s timed out before its header left", c.describe()));
      judge_request_timeout(c, now);
    end
  endfunction

  function automatic void write_response(logic [7:0] tag, logic err, longint now);
    host_command c;
    if (!by_tag.exists(int'(tag)) || !by_tag[int'(tag)].is_write()) begin
      fail($sformatf("write response with tag %0d, which has no write outstanding", tag));
      return;
    end
    c = by_tag[int'(tag)];
    check_error(c, err, now);
    if (err) count_error_responses++;
    if (!err) expect_true(c.evidence, "host_write_response_after_completion",
                          $sformatf("%s answered before its DRAM B or WR_ACK", c.describe()));
    if (c.outcome != EXPECT_REJECTED && writes.exists(c.serial)) begin
      writes[c.serial].resp = now;
      writes[c.serial].ok = !err;
    end
    unroute(c);
    by_tag.delete(int'(tag));
    writes_outstanding--;
    host_writes_checked++;
  endfunction

  function automatic bit read_beat(logic [7:0] tag, logic [255:0] data, logic last, logic err, longint now);
    host_command c;
    if (reading != null && reading.tag != tag) begin
      fail($sformatf("read data of tag %0d between the beats of %s", tag, reading.describe()));
      reading = null;
    end
    if (!by_tag.exists(int'(tag)) || by_tag[int'(tag)].is_write()) begin
      fail($sformatf("read data with tag %0d, which has no read outstanding", tag));
      return 1'b0;
    end
    c = by_tag[int'(tag)];
    if (c.outcome == EXPECT_DRAM_FAILED || (c.outcome == EXPECT_EITHER && err && !(c.beats_seen == 0 && last))) begin
      // a failed DRAM burst returns every beat, each with err
      if (c.beats_seen == 0) check_error(c, err, now);
      expect_true(err, "host_read_dram_error_beats", $sformatf("%s: beat %0d of a failed DRAM read without err",
                                                              c.describe(), c.beats_seen));
      c.beats_seen++;
      expect_true(last == (c.beats_seen == int'(c.beats) + 1), "host_read_last",
                  $sformatf("%s: last %0d on beat %0d", c.describe(), last, c.beats_seen));
      if (last || c.beats_seen == int'(c.beats) + 1) begin
        count_error_responses++;
        unroute(c);
        by_tag.delete(int'(tag));
        reading = null;
        host_reads_checked++;
        return 1'b1;
      end
      reading = c;
      return 1'b0;
    end
    if (err) begin
      expect_true(c.beats_seen == 0 && last && data == '0, "host_read_error_beat",
                  $sformatf("failed %s: beat %0d, last %0d, data not zero %0d", c.describe(), c.beats_seen, last,
                            data != '0));
      check_error(c, 1'b1, now);
      count_error_responses++;
      remember_expired(c, 1'b1);
      unroute(c);
      by_tag.delete(int'(tag));
      reading = null;
      host_reads_checked++;
      return 1'b1;
    end
    if (c.beats_seen == 0) check_error(c, 1'b0, now);
    check_value($sformatf("host read tag %0d", tag), c.addr + 28'(c.beats_seen), data, c.accept_cycle, now);
    c.beats_seen++;
    expect_true(last == (c.beats_seen == int'(c.beats) + 1), "host_read_last",
                $sformatf("%s: last %0d on beat %0d", c.describe(), last, c.beats_seen));
    if (last || c.beats_seen == int'(c.beats) + 1) begin
      by_tag.delete(int'(tag));
      reading = null;
      host_reads_checked++;
      return 1'b1;
    end
    reading = c;
    return 1'b0;
  endfunction

  // rst_n: what the engine held is gone
  function automatic void engine_reset();
    foreach (by_tag[t]) if (by_tag[t].is_write()) writes_outstanding--;
    by_tag.delete();
    unrouted.delete();
    reading = null;
    writes_outstanding = 0;
    enabled = 1'b0;
    link_reset_due = 1'b1;
    dropping = 1'b1;
    partner_link_reset_pending = 1'b0;
    release_held();
    requests_since_reset = 0;
    mirror.clear();
    foreach (timeout_settings[i]) timeout_settings[i].delete();
    pull_phase.delete();
    grant_phase.delete();
    forward_tags.delete();
    read_tags.delete();
    read_tag_used.delete();
    partner_reads.delete();
    acked.delete();
    fwd_unknown.delete();
    contexts_resolved = 0;
    context_credits_returned = 0;
    engine_context_credits = TRACKER_ENTRIES;
    count_host_cmds = 0;
    count_writes_local = 0;
    count_writes_forwarded = 0;
    count_reads_local = 0;
    count_reads_remote = 0;
    count_pulls = 0;
    count_grants = 0;
    count_timeouts = 0;
    count_protocol_errors = 0;
    count_error_responses = 0;
    reads_ambiguous = 0;
    reads_reissued = 0;
  endfunction

  // DRAM port of the engine
  function automatic bit dram_allowed(int x, bit read);
    if (!engine_owns(x)) return read && grant_phase.exists(x) && grant_phase[x] <= GRANT_INV;
    if (pull_phase.exists(x)) return 1'b0;
    if (grant_phase.exists(x) && grant_phase[x] >= GRANT_GNT) return read && grant_phase[x] <= GRANT_INV;
    return 1'b1;
  endfunction

  function automatic void dram_write_address(axi_burst w, longint now);
    int x;
    x = w.extent();
    if (w.command) begin
      expect_true(!(partner_link_reset_pending && held_extents.exists(x)), "link_reset_holds_requests",
                  $sformatf("invalidate of extent %0d for an INV behind the partner's LINK_RESET, before LINK_RESET_ACK", x));
      expect_true(grant_phase.exists(x) && grant_phase[x] == GRANT_INV, "invalidate_after_inv",
                  $sformatf("invalidate of extent %0d without an INV", x));
      expect_true(muskie_ote_tb.u_dram.reads_outstanding(x) == 0, "invalidate_after_reads",
                  $sformatf("invalidate of extent %0d written while %0d DRAM reads of it are outstanding", x,
                            muskie_ote_tb.u_dram.reads_outstanding(x)));
      if (grant_phase.exists(x)) grant_phase[x] = GRANT_INVALIDATING;
    end else begin
      expect_true(dram_allowed(x, 1'b0), "dram_write_ownership",
                  $sformatf("DRAM write of extent %0d, which the engine may not write now", x));
    end
  endfunction

  function automatic void dram_write_data(axi_burst w, longint now);
    origin_t o;
    if (w.command) return;
    o = decode_beat(w.data[0]);
    if (!o.valid || o.initial_value) begin
      fail($sformatf("DRAM write at %h carries %s", w.beat_address(), show_beat(w.data[0])));
      return;
    end
    expect_true(!(partner_link_reset_pending && held_writes.exists(o.serial)), "link_reset_holds_requests",
                $sformatf("DRAM write at %h of a WR_FWD behind the partner's LINK_RESET, before LINK_RESET_ACK",
                          w.beat_address()));
    for (int b = 0; b <= w.len; b++)
      expect_true(w.data[b] == write_beat(o.serial, w.beat_address() + 28'(b)), "dram_write_data",
                  $sformatf("DRAM write at %h beat %0d carries %s", w.beat_address(), b, show_beat(w.data[b])));
    if (writes.exists(o.serial) && writes[o.serial].source == 1'b0) begin
      host_command c;
      if (!by_serial.exists(o.serial)) begin
        fail($sformatf("DRAM write of engine write %0d, which is not outstanding", o.serial));
        return;
      end
      c = by_serial[o.serial];
      if (returned.exists(o.serial)) return;
      expect_true(w.beat_address() == c.addr && w.len == int'(c.beats), "dram_write_matches_command",
                  $sformatf("DRAM write at %h of %0d beats for %s", w.beat_address(), w.len + 1, c.describe()));
      routed(c, w.first_data_cycle, "DRAM write");
      count_writes_local++;
    end
  endfunction

  function automatic void dram_write_response(axi_burst w, longint now);
    int x;
    origin_t o;
    x = w.extent();
    if (w.command) begin
      if (grant_phase.exists(x) && grant_phase[x] == GRANT_INVALIDATING) grant_phase[x] = GRANT_INVALIDATED;
      return;
    end
    o = decode_beat(w.data[0]);
    if (o.valid && by_serial.exists(o.serial)) by_serial[o.serial].evidence = 1'b1;
  endfunction

  function automatic void dram_read_address(axi_burst r, longint now);
    int x;
    int beats;
    host_command host;
    int partner_index;
    x = r.extent();
    beats = r.len + 1;
    expect_true(dram_allowed(x, 1'b1), "dram_read_ownership",
                $sformatf("DRAM read of extent %0d, which the engine may not read now", x));
    host = null;
    if (unrouted.exists(x))
      foreach (unrouted[x][i])
        if (!unrouted[x][i].is_write() && unrouted[x][i].addr == r.beat_address() &&
            int'(unrouted[x][i].beats) + 1 == beats) begin
          host = unrouted[x][i];
          break;
        end
    partner_index = -1;
    foreach (partner_reads[i])
      if (partner_reads[i].address() == r.beat_address() && int'(partner_reads[i].beats) + 1 == beats) begin
        partner_index = i;
        break;
      end
    if (host != null) begin
      if (partner_index >= 0) reads_ambiguous++;
      routed(host, r.address_cycle, "DRAM read");
      host.evidence = 1'b1;
      count_reads_local++;
    end else if (partner_index >= 0) begin
      expect_true(!(partner_link_reset_pending && read_held(partner_reads[partner_index])), "link_reset_holds_requests",
                  $sformatf("DRAM read at %h for an RD_REQ behind the partner's LINK_RESET, before LINK_RESET_ACK",
                            r.beat_address()));
      partner_reads.delete(partner_index);
    end else begin
      host = bounced_read(r.beat_address(), 4'(beats - 1));
      if (host != null) reads_reissued++;
      else fail($sformatf("DRAM read of %0d beats at %h that no command asked for", beats, r.beat_address()));
    end
  endfunction

  // A host read whose beats the engine dropped for want of room in its read data queue is issued to DRAM
  // again, or decided again by its bank. It was routed to DRAM and has no read data yet.
  function automatic host_command bounced_read(logic [27:0] addr, logic [3:0] beats);
    foreach (by_tag[t])
      if (!by_tag[t].is_write() && by_tag[t].routed && !by_tag[t].remote && by_tag[t].beats_seen == 0 &&
          by_tag[t].addr == addr && by_tag[t].beats == beats)
        return by_tag[t];
    return null;
  endfunction

  // link port of the engine
  function automatic void engine_message(message m, longint now);
    int x;
    x = int'(m.extent);
    if (log_requests && m.vc() == VC_REQUEST) requests_sent.push_back(m);
    if (m.vc() == VC_REQUEST && m.kind != MSG_LINK_RESET && link_reset_due) begin
      fail_check("link_reset_first", $sformatf("%s is the engine's first request message after rst_n", m.describe()));
      link_reset_due = 1'b0;
    end
    case (m.kind)
      MSG_LINK_RESET: begin
        expect_true(link_reset_due, "link_reset_once_per_reset", "LINK_RESET without an rst_n before it");
        expect_true(m.extent == '0 && m.epoch == '0 && m.tag == '0 && m.offset == '0 && m.beats == '0 && !m.err &&
                    m.credits == '0, "link_reset_header", $sformatf("%s has fields set", m.describe()));
        link_reset_due = 1'b0;
        link_resets_seen++;
      end
      MSG_LINK_RESET_ACK: begin
        expect_true(partner_link_reset_pending, "link_reset_ack_answers",
                    "LINK_RESET_ACK from the engine without a LINK_RESET of the partner");
        partner_link_reset_pending = 1'b0;
        release_held();
      end
      MSG_REQ: begin
        expect_true(!engine_owns(x), "req_not_owned", $sformatf("REQ for extent %0d, which the engine owns", x));
        expect_true(!pull_phase.exists(x), "req_once", $sformatf("second REQ for extent %0d", x));
        expect_true(m.epoch == mirror.get(x).epoch, "req_epoch",
                    $sformatf("REQ for extent %0d at epoch %0d, entry at %0d", x, m.epoch, mirror.get(x).epoch));
        expect_true(migrate_enable && migrate_threshold != 0 && writes_since(x) >= migrate_threshold, "req_threshold",
                    $sformatf("REQ for extent %0d after %0d writes, MIGRATE_THRESHOLD %0d", x, writes_since(x),
                              migrate_threshold));
        pull_floor[x] = threshold_cycle(x);
        transfer_start[x] = now;
        late_forwards.delete(x);
        expect_true(engine_context_credits > 0, "req_context_credit",
                    $sformatf("REQ for extent %0d beyond the context credits", x));
        expect_true(pull_phase.size() < TRACKER_ENTRIES, "req_pull_entries",
                    $sformatf("REQ for extent %0d with %0d pulls open", x, pull_phase.size()));
        engine_context_credits--;
        requests_since_reset++;
        pull_phase[x] = PULL_REQ;
        pull_epoch[x] = m.epoch;
        pull_cycle[x] = now;
        fwd_unknown[x] = 1'b1;
      end
      MSG_INV: begin
        expect_true(pull_phase.exists(x) && pull_phase[x] == PULL_GNT, "inv_after_gnt",
                    $sformatf("INV for extent %0d without its GNT", x));
        if (pull_phase.exists(x)) begin
          entry_t e;
          expect_true(m.epoch == pull_epoch[x] + 8'd1, "inv_epoch",
                      $sformatf("INV for extent %0d at epoch %0d after REQ at %0d", x, m.epoch, pull_epoch[x]));
          e = mirror.get(x);
          e.owner = 1'(engine_id);
          e.epoch = pull_epoch[x] + 8'd1;
          mirror.set(x, e);
          pull_phase[x] = PULL_INV;
          inv_cycle[x] = now;
        end
      end
      MSG_GNT: begin
        expect_true(!(partner_link_reset_pending && held_extents.exists(x)), "link_reset_holds_requests",
                    $sformatf("GNT for extent %0d, whose REQ followed the partner's LINK_RESET, before LINK_RESET_ACK", x));
        expect_true(grant_phase.exists(x) && grant_phase[x] == GRANT_REQ && !pull_phase.exists(x), "gnt_after_req",
                    $sformatf("GNT for extent %0d without a REQ to serve", x));
        expect_true(muskie_ote_tb.u_dram.writes_outstanding(x) == 0, "gnt_after_writes",
                    $sformatf("GNT for extent %0d with %0d DRAM writes outstanding", x,
                              muskie_ote_tb.u_dram.writes_outstanding(x)));
        if (grant_phase.exists(x)) begin
          expect_true(m.epoch == grant_epoch[x], "gnt_epoch",
                      $sformatf("GNT for extent %0d at epoch %0d, REQ at %0d", x, m.epoch, grant_epoch[x]));
          grant_phase[x] = GRANT_GNT;
          grant_cycle[x] = now;
        end
      end
      MSG_ACK: begin
        expect_true(grant_phase.exists(x) && grant_phase[x] == GRANT_INVALIDATED, "ack_after_invalidate",
                    $sformatf("ACK for extent %0d before its invalidate was answered", x));
        if (grant_phase.exists(x)) begin
          acked_t a;
          expect_true(m.epoch == grant_epoch[x] + 8'd1, "ack_epoch",
                      $sformatf("ACK for extent %0d at epoch %0d", x, m.epoch));
          a.extent = x;
          a.gnt_cycle = grant_cycle[x];
          a.ack_cycle = now;
          acked.push_back(a);
          grant_phase.delete(x);
          last_transfer[x] = now;
          count_grants++;
        end
      end
      MSG_WR_FWD: engine_forward(m, now);
      MSG_RD_REQ: engine_read_request(m, now);
      MSG_CTX_CREDIT: begin
        context_credits_returned += int'(m.credits);
        expect_true(context_credits_returned <= contexts_freeable(now), "ctx_credit_after_free",
                    $sformatf("CTX_CREDIT brings the returned contexts to %0d, only %0d can be free",
                              context_credits_returned, contexts_freeable(now)));
      end
      default: ;
    endcase
  endfunction

  // a context frees once its ACK has left; its released operations may still wait for the link
  function automatic int contexts_freeable(longint now);
    return contexts_resolved + acked.size();
  endfunction

  // Host writes that may have reached the bank after the extent's last transfer began, each by the cycle
  // from which it can count. A write fenced by that transfer and forwarded after it counts from the start.
  function automatic void counted_writes(input int x, output longint times[$]);
    times.delete();
    if (write_cycles.exists(x))
      foreach (write_cycles[x][i])
        if (!transfer_start.exists(x) || write_cycles[x][i] >= transfer_start[x] - 32) times.push_back(write_cycles[x][i]);
    if (late_forwards.exists(x)) repeat (late_forwards[x]) times.push_back(transfer_start[x]);
    times.sort();
  endfunction

  function automatic int writes_since(int x);
    longint times[$];
    counted_writes(x, times);
    return times.size();
  endfunction

  // the cycle from which the count can first have reached MIGRATE_THRESHOLD, before which no REQ can start
  function automatic longint threshold_cycle(int x);
    longint times[$];
    counted_writes(x, times);
    if (migrate_threshold == 0 || times.size() < migrate_threshold) return 0;
    return times[migrate_threshold - 1];
  endfunction

  function automatic bit recently_moved(int x, longint now);
    return pull_phase.exists(x) || (last_transfer.exists(x) && now - last_transfer[x] < 512);
  endfunction

  function automatic void engine_forward(message m, longint now);
    origin_t o;
    int x;
    x = int'(m.extent);
    expect_true(!forward_tags.exists(int'(m.tag)), "wr_fwd_tag_unique", $sformatf("WR_FWD tag %0d reused", m.tag));
    expect_true(forward_tags.size() < FWD_LIMIT, "wr_fwd_limit", "more than FWD_LIMIT WR_FWD without WR_ACK");
    expect_true(!engine_owns(x) || recently_moved(x, now), "wr_fwd_not_owned",
                $sformatf("WR_FWD of extent %0d, which the engine owns", x));
    o = decode_beat(m.data[0]);
    foreach (m.data[b])
      expect_true(m.data[b] == write_beat(o.serial, m.address() + 28'(b)), "wr_fwd_data",
                  $sformatf("WR_FWD at %h beat %0d carries %s", m.address(), b, show_beat(m.data[b])));
    forward_tags[int'(m.tag)] = -1;
    if (o.valid && !o.initial_value && writes.exists(o.serial) && writes[o.serial].source == 1'b0) begin
      host_command c;
      if (!by_serial.exists(o.serial)) begin
        fail($sformatf("WR_FWD of engine write %0d, which is not outstanding", o.serial));
        return;
      end
      c = by_serial[o.serial];
      expect_true(m.address() == c.addr && m.beats == c.beats, "wr_fwd_matches_command",
                  $sformatf("%s for %s", m.describe(), c.describe()));
      routed(c, m.first_cycle, "WR_FWD");
      if (transfer_start.exists(x) && c.accept_cycle < transfer_start[x] - 32 && m.first_cycle > transfer_start[x]) begin
        if (!late_forwards.exists(x)) late_forwards[x] = 0;
        late_forwards[x]++;
      end
      forward_tags[int'(m.tag)] = o.serial;
      count_writes_forwarded++;
      if (!fwd_unknown.exists(x)) begin
        entry_t e;
        e = mirror.get(x);
        if (e.fwd_count != 6'd63) e.fwd_count++;
        mirror.set(x, e);
      end
    end
  endfunction

  function automatic void engine_read_request(message m, longint now);
    int x;
    host_command host;
    x = int'(m.extent);
    expect_true(!read_tag_used.exists(int'(m.tag)), "rd_req_tag_unique",
                $sformatf("RD_REQ tag %0d reused before its RD_DATA", m.tag));
    expect_true(read_tag_used.size() < READ_REQUEST_LIMIT, "rd_req_limit", "more than 24 RD_REQ without RD_DATA");
    expect_true(!engine_owns(x) || recently_moved(x, now), "rd_req_not_owned",
                $sformatf("RD_REQ of extent %0d, which the engine owns", x));
    read_tag_used[int'(m.tag)] = 1'b1;
    host = null;
    if (unrouted.exists(x))
      foreach (unrouted[x][i])
        if (!unrouted[x][i].is_write() && unrouted[x][i].addr == m.address() && unrouted[x][i].beats == m.beats) begin
          host = unrouted[x][i];
          break;
        end
    if (host == null) begin
      host = bounced_read(m.address(), m.beats);
      // CNT_READS_LOCAL counts a DRAM read at its first kept beat, which a bounced read never had
      if (host != null) begin
        host.remote = 1'b1;
        count_reads_local--;
        reads_reissued++;
      end
    end
    if (host != null) begin
      if (!host.routed) routed(host, m.first_cycle, "RD_REQ");
      read_tags[int'(m.tag)] = host;
      count_reads_remote++;
    end else begin
      int found;
      found = -1;
      foreach (partner_reads[i])
        if (partner_reads[i].address() == m.address() && partner_reads[i].beats == m.beats) begin
          found = i;
          break;
        end
      if (found >= 0) partner_reads.delete(found);
      else begin
        found = -1;
        if (expired.exists(x))
          foreach (expired[x][i])
            if (expired[x][i].addr == m.address() && expired[x][i].beats == m.beats) begin
              found = i;
              break;
            end
        if (found >= 0) begin
          expired[x].delete(found);
          count_reads_remote++;
        end else fail($sformatf("%s that no command asked for", m.describe()));
      end
    end
  endfunction

  // messages delivered to the engine
  function automatic void partner_message(message m, longint now);
    int x;
    x = int'(m.extent);
    if (m.kind == MSG_LINK_RESET) begin
      partner_link_reset_pending = 1'b1;
      partner_link_reset_cycle = now;
      requests_held = 0;
      return;
    end
    if (partner_link_reset_pending && m.vc() == VC_REQUEST) hold_request(m);

    // from rst_n to the LINK_RESET_ACK the engine drops every response, which changes nothing
    if (m.vc() == VC_RESPONSE && dropping) begin
      if (m.kind == MSG_LINK_RESET_ACK) begin
        dropping = 1'b0;
        link_reset_acks_taken++;
      end else responses_dropped++;
      return;
    end
    if (m.kind == MSG_LINK_RESET_ACK) begin
      count_protocol_errors++;
      return;
    end
    case (m.kind)
      MSG_GNT: if (pull_phase.exists(x) && pull_phase[x] == PULL_REQ) begin
        pull_phase[x] = PULL_GNT;
        gnt_arrival[x] = now;
      end
      MSG_ACK: if (pull_phase.exists(x) && pull_phase[x] == PULL_INV) begin
        pull_phase.delete(x);
        last_transfer[x] = now;
        count_pulls++;
      end
      MSG_REQ: begin
        if (engine_owns(x) || pull_phase.exists(x)) begin
          fwd_unknown[x] = 1'b1;
          transfer_start[x] = now;
          late_forwards.delete(x);
          grant_phase[x] = GRANT_REQ;
          grant_epoch[x] = m.epoch;
          req_arrival[x] = now;
          void'(mirror.access(x));
        end
      end
      MSG_INV: begin
        if (grant_phase.exists(x) && grant_phase[x] == GRANT_GNT) begin
          entry_t e;
          e = mirror.get(x);
          e.owner = ~1'(engine_id);
          e.epoch = m.epoch;
          mirror.set(x, e);
          grant_phase[x] = GRANT_INV;
        end
      end
      MSG_RD_REQ: begin
        if (engine_owns(x) || pull_phase.exists(x) || grant_phase.exists(x)) partner_reads.push_back(m);
        void'(mirror.access(x));
      end
      MSG_WR_FWD: begin
        origin_t o;
        void'(mirror.access(x));
        o = decode_beat(m.data[0]);
        if (o.valid && writes.exists(o.serial) && writes[o.serial].source == 1'b0) returned[o.serial] = 1'b1;
      end
      MSG_WR_ACK: begin
        if (forward_tags.exists(int'(m.tag))) begin
          int s;
          s = forward_tags[int'(m.tag)];
          if (s >= 0 && by_serial.exists(s)) begin
            by_serial[s].evidence = 1'b1;
            by_serial[s].answer_cycle = now;
            by_serial[s].answer_err = m.err;
          end
          forward_tags.delete(int'(m.tag));
        end
      end
      MSG_RD_DATA: begin
        if (read_tags.exists(int'(m.tag))) begin
          read_tags[int'(m.tag)].answer_cycle = now;
          read_tags[int'(m.tag)].answer_err = m.err;
        end
        if (read_tag_used.exists(int'(m.tag))) begin
          read_tag_used.delete(int'(m.tag));
          read_tags.delete(int'(m.tag));
        end
      end
      MSG_CTX_CREDIT: begin
        engine_context_credits += int'(m.credits);
        expect_true(engine_context_credits <= TRACKER_ENTRIES, "context_credit_ceiling",
                    $sformatf("CTX_CREDIT taken by the engine raises its context credits to %0d", engine_context_credits));
      end
      default: ;
    endcase
  endfunction

  function automatic void hold_request(message m);
    origin_t o;
    requests_held++;
    case (m.kind)
      MSG_WR_FWD: begin
        o = decode_beat(m.data[0]);
        if (o.valid) held_writes[o.serial] = 1'b1;
      end
      MSG_RD_REQ: held_reads.push_back(m);
      MSG_REQ, MSG_INV: held_extents[int'(m.extent)] = 1'b1;
      default: ;
    endcase
  endfunction

  function automatic void release_held();
    held_writes.delete();
    held_reads.delete();
    held_extents.delete();
  endfunction

  function automatic bit read_held(message m);
    foreach (held_reads[i]) if (held_reads[i] == m) return 1'b1;
    return 1'b0;
  endfunction

  // firmware freed a failed transfer through XFER_RESOLVE
  function automatic void pull_resolved(int x);
    pull_phase.delete(x);
    last_transfer[x] = cycle;
  endfunction

  function automatic void grant_resolved(int x, longint now);
    acked_t a;
    a.extent = x;
    a.gnt_cycle = grant_cycle.exists(x) ? grant_cycle[x] : now;
    a.ack_cycle = now;
    acked.push_back(a);
    grant_phase.delete(x);
    last_transfer[x] = now;
  endfunction

  function automatic bit command_open(host_command c);
    return c != null && by_tag.exists(int'(c.tag)) && by_tag[int'(c.tag)] == c;
  endfunction

  // the partner was reset alone and PARTNER_RESET written: the tags of requests that timed out are free
  function automatic void partner_was_reset();
    int keys[$];
    foreach (forward_tags[t]) keys.push_back(t);
    foreach (keys[i]) begin
      int s;
      s = forward_tags[keys[i]];
      if (s < 0 || !by_serial.exists(s) || !command_open(by_serial[s])) forward_tags.delete(keys[i]);
    end
    keys.delete();
    foreach (read_tag_used[t]) keys.push_back(t);
    foreach (keys[i])
      if (!read_tags.exists(keys[i]) || !command_open(read_tags[keys[i]])) begin
        read_tag_used.delete(keys[i]);
        read_tags.delete(keys[i]);
      end
    engine_context_credits = TRACKER_ENTRIES;
    dropping = 1'b0;
  endfunction

  function automatic void partner_ops_lost();
    partner_expect.delete();
    partner_outstanding = 0;
  endfunction

  // engine commands whose answer may now be an error
  function automatic void remote_requests_either();
    foreach (by_tag[t]) if (!engine_owns(by_tag[t].extent())) by_tag[t].outcome = EXPECT_EITHER;
  endfunction

  function automatic bit fwd_known(int x);
    return !fwd_unknown.exists(x);
  endfunction

  // partner host operations
  function automatic void partner_op_issued(operation op, bit partner_owns, longint now);
    int x;
    int beats;
    int outcome;
    x = op.extent();
    beats = int'(op.beats) + 1;
    outcome = EXPECT_OKAY;
    if (op.forced) outcome = EXPECT_REJECTED;
    else if (partner_owns) begin
      if (covers(partner_error, op.addr, beats)) outcome = EXPECT_FAILED;
    end else if (!enabled) outcome = EXPECT_EITHER;
    else begin
      if (!mirror.usable(x)) outcome = EXPECT_REJECTED;
      else if (covers(dram_error, op.addr, beats)) outcome = EXPECT_FAILED;
    end
    partner_expect[op.serial] = outcome;
    partner_outstanding++;
    if (op.is_write() && outcome != EXPECT_REJECTED) register_writer(op.serial, now);
  endfunction

  function automatic void partner_op_either(operation op);
    if (partner_expect.exists(op.serial)) partner_expect[op.serial] = EXPECT_EITHER;
  endfunction

  function automatic void partner_op_done(operation op, bit err, logic [255:0] data[$], longint now);
    int outcome;
    outcome = partner_expect.exists(op.serial) ? partner_expect[op.serial] : EXPECT_EITHER;
    partner_expect.delete(op.serial);
    partner_outstanding--;
    if (outcome != EXPECT_EITHER)
      expect_true(err == (outcome != EXPECT_OKAY), "partner_response_err",
                  $sformatf("partner %s of %0d beats at %h answered err %0d, expected %0d",
                            op.is_write() ? "write" : "read", int'(op.beats) + 1, op.addr, err, outcome != EXPECT_OKAY));
    if (op.is_write()) begin
      if (writes.exists(op.serial) && outcome != EXPECT_REJECTED) begin
        writes[op.serial].resp = now;
        writes[op.serial].ok = !err;
      end
    end else if (!err) begin
      expect_true(data.size() == int'(op.beats) + 1, "partner_read_beats",
                  $sformatf("partner read at %h got %0d beats", op.addr, data.size()));
      foreach (data[b]) check_value("partner read", op.addr + 28'(b), data[b], op.accept_cycle, now);
      partner_reads_checked++;
    end
  endfunction

  // contents at the end: the cache that owns the extent, else the backing store
  function automatic void final_data_check();
    int checked;
    checked = 0;
    foreach (muskie_ote_tb.u_dram.store.members[x])
      expect_true(engine_owns(x), "engine_cache_owned_only",
                  $sformatf("the engine's DRAM cache holds extent %0d, which the partner owns", x));
    foreach (muskie_ote_tb.u_partner.store.members[x])
      expect_true(!engine_owns(x), "partner_cache_owned_only",
                  $sformatf("the partner's DRAM cache holds extent %0d, which the engine owns", x));
    foreach (writers[a]) begin
      logic [255:0] value;
      string why;
      if (!muskie_ote_tb.u_dram.store.peek(a, value))
        if (!muskie_ote_tb.u_partner.store.peek(a, value))
          value = shared_store().read(a);
      checked++;
      if (!allowed(a, value, 64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF, why))
        expect_true(1'b0, "final_content", why);
    end
    note("final_content");
    $display("final content: %0d beats compared", checked);
  endfunction

  function automatic bit idle();
    return by_tag.size() == 0 && partner_outstanding == 0;
  endfunction

  int reset_edges = 0;

  always @(posedge core_clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges == 5) engine_reset();
  end
endmodule
