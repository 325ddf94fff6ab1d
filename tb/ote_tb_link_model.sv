`timescale 1ns/1ps
module ote_tb_link_model (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         link_tx_valid,
  input  logic [255:0] link_tx_flit,
  input  logic         link_tx_vc,
  output logic [1:0]   link_tx_credit,
  output logic         link_rx_valid,
  output logic [255:0] link_rx_flit,
  output logic         link_rx_vc,
  input  logic [1:0]   link_rx_credit
);
  import ote_reference_model::*;
  import ote_tb_pkg::*;

  typedef struct {
    logic [255:0] flit;
    int vc;
    longint due;
    message m;
  } flit_t;

  typedef struct {
    longint due;
    int vc;
  } credit_t;

  int latency = 3;
  bit engine_enabled = 1'b0;
  bit partner_enabled = 1'b1;

  // engine to partner; engine_credits + credits on the way + tx_outstanding is LINK_CREDITS
  int engine_credits[2];
  int tx_outstanding[2];
  message arriving[2];
  flit_t to_partner[$];
  flit_t buffer[2][$];
  int owed[2];
  credit_t credit_line[$];
  bit stall_consume[2];
  bit withhold_credit[2];

  // partner to engine; partner_credits + credits on the way + rx_outstanding is LINK_CREDITS
  int partner_credits[2];
  int rx_outstanding[2];
  int engine_received[2];
  int engine_returned[2];
  int credits_dropped = 0;
  credit_t partner_credit_line[$];
  message sending[2];
  int sending_index[2];
  int last_vc = 0;
  flit_t to_engine[$];
  bit hold_vc[2];
  bit random_order = 1'b0;
  int gap_pct = 0;
  message on_pins = null;

  longint tx_flits = 0;
  longint rx_flits = 0;
  int tx_messages = 0;
  int tx_request_headers = 0;
  int rx_messages = 0;
  bit in_reset = 1'b0;
  int reset_edges = 0;

  // pins are judged only once a reset has acted, because a netlist starts from random state
  bit reset_seen = 1'b0;

  logic rx_valid_next = 1'b0;
  logic [255:0] rx_flit_next = '0;
  logic rx_vc_next = 1'b0;
  logic [1:0] credit_next = '0;
  message pins_next = null;

  initial begin
    for (int v = 0; v < 2; v++) begin
      engine_credits[v] = 0;
      tx_outstanding[v] = 0;
      arriving[v] = null;
      owed[v] = 0;
      stall_consume[v] = 1'b0;
      withhold_credit[v] = 1'b0;
      partner_credits[v] = 0;
      rx_outstanding[v] = LINK_CREDITS;
      engine_received[v] = 0;
      engine_returned[v] = 0;
      sending[v] = null;
      sending_index[v] = 0;
      hold_vc[v] = 1'b0;
    end
    link_tx_credit = '0;
    link_rx_valid = 1'b0;
    link_rx_flit = '0;
    link_rx_vc = 1'b0;
  end

  function automatic bit idle();
    return arriving[0] == null && arriving[1] == null && to_partner.size() == 0 && buffer[0].size() == 0 &&
           buffer[1].size() == 0 && sending[0] == null && sending[1] == null && to_engine.size() == 0 && !rx_valid_next;
  endfunction

  function automatic int credits_on_way(ref credit_t line[$], input int vc);
    int n;
    n = 0;
    foreach (line[i]) if (line[i].vc == vc) n++;
    return n;
  endfunction

  // the engine has set CTRL.ENABLE: it gets the credits of the partner's free buffer space
  function automatic void enable_engine();
    engine_enabled = 1'b1;
    for (int v = 0; v < 2; v++) begin
      owed[v] += LINK_CREDITS - engine_credits[v] - credits_on_way(credit_line, v) - owed[v] - tx_outstanding[v];
      engine_returned[v] = 0;
    end
  endfunction

  function automatic bit credits_restored();
    for (int v = 0; v < 2; v++)
      if (engine_credits[v] != LINK_CREDITS || partner_credits[v] != LINK_CREDITS) return 1'b0;
    return credit_line.size() == 0 && partner_credit_line.size() == 0;
  endfunction

  // the partner controller is reset alone: what was in flight towards it is lost
  function automatic void reset_partner();
    for (int v = 0; v < 2; v++) begin
      buffer[v].delete();
      if (sending[v] != null) rx_outstanding[v] -= sending[v].flits() - sending_index[v];
      sending[v] = null;
      partner_credits[v] = 0;
    end
    to_partner.delete();
    partner_credit_line.delete();
    partner_enabled = 1'b0;
  endfunction

  // after its re-initialization the partner returns its credits; the link forwards what the engine is owed
  function automatic void enable_partner();
    partner_enabled = 1'b1;
    for (int v = 0; v < 2; v++) begin
      owed[v] += tx_outstanding[v];
      tx_outstanding[v] = 0;
      partner_credits[v] = LINK_CREDITS - rx_outstanding[v];
    end
  endfunction

  always @(posedge core_clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 5) begin
      if (!in_reset) begin
        // only the flits towards the engine are lost, and what it sent before still reaches the partner
        muskie_ote_tb.u_partner.engine_reset();
        for (int v = 0; v < 2; v++) begin
          if (sending[v] != null) begin
            rx_outstanding[v] -= sending[v].flits() - sending_index[v];
            partner_credits[v] += sending[v].flits() - sending_index[v];
          end
          sending[v] = null;
          arriving[v] = null;
        end
      end
      in_reset = 1'b1;
      reset_seen = 1'b1;
      engine_enabled = 1'b0;
      for (int v = 0; v < 2; v++) begin
        engine_credits[v] = 0;
        owed[v] = 0;
        engine_received[v] = 0;
        engine_returned[v] = 0;
        rx_outstanding[v] = LINK_CREDITS - partner_credits[v] - credits_on_way(partner_credit_line, v);
      end
      credit_line.delete();
      to_engine.delete();
      on_pins = null;
      rx_valid_next = 1'b0;
      credit_next = '0;
      expect_true(!link_tx_valid && link_rx_credit == 2'b00, "link_quiet_in_reset",
                    "link_tx_valid or link_rx_credit during rst_n");
    end else if (rst_n || reset_seen) begin
      in_reset = 1'b0;

      // headers that reached the engine in the ending cycle
      if (link_rx_valid) begin
        rx_flits++;
        engine_received[int'(link_rx_vc)]++;
      end
      if (on_pins != null) begin
        trace($sformatf("link rx %s", on_pins.describe()));
        muskie_ote_tb.u_scoreboard.partner_message(on_pins, cycle);
      end

      // engine transmit, assembled per channel
      if (link_tx_valid) begin
        int vc;
        vc = int'(link_tx_vc);
        tx_flits++;
        if (!engine_enabled) fail("link_tx_valid before CTRL.ENABLE");
        if (engine_credits[vc] == 0) fail($sformatf("flit sent on channel %0d without a credit", vc));
        else begin
          engine_credits[vc]--;
          tx_outstanding[vc]++;
        end
        if (arriving[vc] != null) begin
          if (arriving[vc].kind == MSG_WR_FWD)
            muskie_ote_tb.u_scoreboard.forward_flit(arriving[vc], arriving[vc].data.size(), link_tx_flit);
          arriving[vc].data.push_back(link_tx_flit);
        end else begin
          message m;
          m = new();
          m.unpack(link_tx_flit);
          m.first_cycle = cycle;
          expect_true(link_tx_flit[255:61] == '0, "link_header_zero", $sformatf("header bits [255:61] set: %s", m.describe()));
          expect_true(channel_of(m.kind) == 2'(vc), "link_header_channel",
                      $sformatf("%s sent on channel %0d", m.describe(), vc));
          expect_true(engine_credits[vc] + 1 >= m.flits(), "link_credits_for_message",
                      $sformatf("%s started with %0d credits", m.describe(), engine_credits[vc] + 1));
          arriving[vc] = m;
          if (vc == VC_REQUEST) tx_request_headers++;
        end
        begin
          flit_t f;
          f.flit = link_tx_flit;
          f.vc = vc;
          f.due = cycle + latency;
          f.m = arriving[vc].data.size() == arriving[vc].data_flits() ? arriving[vc] : null;
          to_partner.push_back(f);
        end
        if (arriving[vc].data.size() == arriving[vc].data_flits()) begin
          tx_messages++;
          trace($sformatf("link tx %s, header in cycle %0d", arriving[vc].describe(), arriving[vc].first_cycle));
          muskie_ote_tb.u_scoreboard.engine_message(arriving[vc], cycle);
          arriving[vc] = null;
        end
      end

      // credits that reached the engine in the ending cycle
      for (int v = 0; v < 2; v++) if (link_tx_credit[v]) engine_credits[v]++;

      // partner receive buffers, one flit a cycle on each channel
      while (to_partner.size() > 0 && to_partner[0].due <= cycle) buffer[to_partner[0].vc].push_back(to_partner.pop_front());
      for (int v = 0; v < 2; v++) begin
        if (!partner_enabled) buffer[v].delete();
        if (partner_enabled && !stall_consume[v] && buffer[v].size() > 0) begin
          flit_t f;
          f = buffer[v].pop_front();
          tx_outstanding[v]--;
          if (engine_enabled) owed[v]++;
          if (f.m != null) muskie_ote_tb.u_partner.deliver(f.m);
        end
      end
      credit_next = '0;
      for (int v = 0; v < 2; v++) begin
        if (engine_enabled && !withhold_credit[v] && owed[v] > 0) begin
          credit_t c;
          c.due = cycle + latency;
          c.vc = v;
          credit_line.push_back(c);
          owed[v]--;
        end
      end
      while (credit_line.size() > 0 && credit_line[0].due <= cycle + 1) credit_next[credit_line.pop_front().vc] = 1'b1;

      // credits returned by the engine, forwarded up to what the partner is owed
      for (int v = 0; v < 2; v++) begin
        if (link_rx_credit[v]) begin
          if (!engine_enabled) fail($sformatf("link_rx_credit[%0d] before CTRL.ENABLE", v));
          engine_returned[v]++;
          expect_true(engine_returned[v] <= LINK_CREDITS + engine_received[v], "engine_credit_return",
                      $sformatf("the engine returned %0d credits on channel %0d after receiving %0d flits",
                                engine_returned[v], v, engine_received[v]));
          if (rx_outstanding[v] > 0) begin
            credit_t c;
            c.due = cycle + latency;
            c.vc = v;
            partner_credit_line.push_back(c);
            rx_outstanding[v]--;
          end else credits_dropped++;
        end
      end
      while (partner_credit_line.size() > 0 && partner_credit_line[0].due <= cycle) begin
        credit_t c;
        c = partner_credit_line.pop_front();
        if (partner_enabled) partner_credits[c.vc]++;
        else rx_outstanding[c.vc]++;
      end

      // partner transmit: each channel starts a message once it holds credit for every flit
      for (int v = 0; v < 2; v++) begin
        if (sending[v] == null && !hold_vc[v] && engine_enabled && partner_enabled &&
            muskie_ote_tb.u_partner.outbox[v].size() > 0 &&
            partner_credits[v] >= muskie_ote_tb.u_partner.outbox[v][0].flits()) begin
          sending[v] = muskie_ote_tb.u_partner.outbox[v].pop_front();
          sending_index[v] = 0;
          muskie_ote_tb.u_partner.brain.request_sent(sending[v]);
          if (sending[v].kind == MSG_LINK_RESET_ACK) muskie_ote_tb.u_partner.link_reset_ack_sent();
          partner_credits[v] -= sending[v].flits();
          rx_outstanding[v] += sending[v].flits();
        end
      end

      // the channels take turns flit by flit while both have a message under way
      begin
        int v;
        v = -1;
        if (sending[0] != null && sending[1] != null) v = random_order ? $urandom_range(0, 1) : 1 - last_vc;
        else if (sending[0] != null) v = 0;
        else if (sending[1] != null) v = 1;
        if (v >= 0 && sending_index[v] > 0 && gap_pct > 0 && $urandom_range(0, 99) < gap_pct) v = -1;
        if (v >= 0) begin
          flit_t f;
          f.vc = v;
          f.flit = sending_index[v] == 0 ? sending[v].header() : sending[v].data[sending_index[v] - 1];
          f.due = cycle + latency;
          f.m = sending_index[v] == 0 ? sending[v] : null;
          to_engine.push_back(f);
          last_vc = v;
          sending_index[v]++;
          if (sending_index[v] == sending[v].flits()) begin
            rx_messages++;
            sending[v] = null;
          end
        end
      end
      rx_valid_next = 1'b0;
      pins_next = null;
      if (to_engine.size() > 0 && to_engine[0].due <= cycle + 1) begin
        flit_t f;
        f = to_engine.pop_front();
        rx_valid_next = 1'b1;
        rx_flit_next = f.flit;
        rx_vc_next = 1'(f.vc);
        pins_next = f.m;
      end
      on_pins = pins_next;
    end
  end

  always @(negedge core_clk) begin
    link_rx_valid = rx_valid_next;
    link_rx_flit = rx_valid_next ? rx_flit_next : '0;
    link_rx_vc = rx_vc_next;
    link_tx_credit = credit_next;
  end
endmodule
