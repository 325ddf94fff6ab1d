module ote_link_port
  import ote_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         enable,
  input  logic         partner_reset,

  // link pins
  output logic         link_tx_valid,
  output logic [255:0] link_tx_flit,
  output logic         link_tx_vc,
  input  logic [1:0]   link_tx_credit,
  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_flit,
  input  logic         link_rx_vc,
  output logic [1:0]   link_rx_credit,

  // request channel messages
  input  logic         tx_request_valid,
  output logic         tx_request_ready,
  output logic         tx_requests_held,
  input  link_header_t tx_request_header,
  input  logic         tx_request_from_staging,
  output logic         tx_request_sent,
  output logic         tx_request_sent_read,
  output logic [4:0]   tx_request_sent_tag,

  // response channel messages without data
  input  logic         tx_response_valid,
  output logic         tx_response_ready,
  input  link_header_t tx_response_header,

  // partner read data
  input  logic         partner_read_valid,
  output logic         partner_read_ready,
  input  logic [255:0] partner_read_data,
  input  logic         partner_read_last,
  input  logic         partner_read_err,
  input  logic [7:0]   partner_read_tag,
  input  logic [3:0]   partner_read_beats,
  input  logic [12:0]  partner_read_extent,
  input  logic         reserve_valid,
  output logic         reserve_ready,
  input  logic [4:0]   reserve_flits,

  // staging buffer beats of forwarded writes, requested in WR_FWD order by the dispatcher
  input  logic         staging_data_valid,
  output logic         staging_data_ready,
  input  logic [255:0] staging_data_data,
  input  logic         staging_data_last,

  // transfer buffer
  output logic         transfer_write_valid,
  output logic [4:0]   transfer_write_slot,
  output logic [3:0]   transfer_write_beat,
  output logic [255:0] transfer_write_data,
  input  logic         forward_alloc_valid,
  input  logic [4:0]   forward_alloc_slot,
  output logic         forward_alloc_take,

  // received headers
  output logic         rx_request_valid,
  input  logic         rx_request_ready,
  output link_header_t rx_request_header,
  output logic [4:0]   rx_request_slot,
  output logic         rx_request_slot_valid,
  output logic         rx_response_valid,
  input  logic         rx_response_ready,
  output link_header_t rx_response_header
);

  localparam int REQUEST_WIDTH  = 49;
  localparam int RESPONSE_WIDTH = 30;
  localparam int RESPONSE_DEPTH = 2;

  // receive pins
  logic         rx_valid;
  logic [255:0] rx_flit;
  logic         rx_vc;
  link_header_t rx_header;
  logic         rx_carries_data;
  logic         rx_header_flit;
  logic         rx_data_flit;

  // message assembly, one per channel
  logic [1:0]   collecting;
  logic [3:0]   collect_beat [2];
  logic [3:0]   collect_beats [2];
  logic [4:0]   collect_slot [2];
  logic         collect_slot_valid [2];
  link_header_t collect_header [2];
  logic [4:0]   arrival_slot;
  logic         arrival_slot_valid;
  logic         complete;
  link_header_t complete_header;
  logic [4:0]   complete_slot;
  logic         complete_slot_valid;
  logic [1:0]   queue_push;
  logic [1:0]   queue_open;
  logic [1:0]   queue_pop;
  logic         request_queue_valid;
  logic         response_queue_valid;
  logic [REQUEST_WIDTH-1:0]  request_queue_word;
  logic [RESPONSE_WIDTH-1:0] response_queue_word;
  logic [7:0]   complete_field;

  // link reset exchange
  logic         link_reset_owed;
  logic         link_reset_unsent;
  logic         requests_held;
  logic         responses_open;
  logic         collect_stale;
  logic         complete_stale;
  logic         stale_header;
  logic         head_link_reset;
  logic         request_hold;
  logic         link_reset_take;
  logic         request_counted;
  logic [7:0]   answers_sent;
  logic         partner_answered;
  logic [7:0]   answers_owed;
  logic         link_ack_due;
  logic         link_ack_queued;
  logic         link_ack_left;
  logic         response_push;
  logic         response_in_ready;
  logic         response_in_valid;
  link_header_t response_in_header;
  link_header_t link_reset_header;
  link_header_t link_ack_header;

  // receive credits
  logic         credits_given;
  logic [5:0]   owed [2];
  logic [1:0]   returned;

  // transmit credits and reservation
  logic [1:0]   tx_credit;
  logic [5:0]   credit [2];
  logic [5:0]   reserved;
  logic [5:0]   spend [2];
  logic [5:0]   reserve_add;
  logic [5:0]   reserve_drop;
  logic [5:0]   response_next;
  logic [5:0]   reserved_next;
  logic [6:0]   response_free;

  // transmit queues
  logic         request_in_ready;
  logic         request_valid;
  logic         request_push;
  logic         request_pop;
  logic         request_enters;
  logic         request_transfer;
  logic         place_in;
  logic         place_out;
  logic [1:0]   place_transfer;
  logic [1:0]   place_dropped;
  logic         head_dropped;
  link_header_t request_queue_header;
  logic         request_queue_staged;
  logic         head_valid;
  link_header_t request_header;
  logic         request_staged;
  logic         response_valid;
  logic         response_pop;
  link_header_t response_header;

  // transmit scheduler
  logic         response_active;
  logic         response_drop;
  logic         request_active;
  logic         request_turn;
  logic         request_taken;
  logic         response_turn;
  logic         response_ready_to_start;
  logic         partner_data;
  logic         start_partner;
  logic         start_response;
  logic         response_flit;
  logic         request_ready_to_start;
  logic         start_request;
  logic         request_flit;
  logic         send_response;
  logic         send_request;
  logic         partner_started;
  logic [5:0]   partner_flits;
  logic [5:0]   request_flits;
  link_header_t partner_header;
  logic         flit_valid;
  logic [255:0] flit_word;
  logic         flit_vc;

  // receive pin registers
  always_ff @(posedge clock) begin
    if (reset) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= link_rx_valid;
    end
  end

  always_ff @(posedge clock) begin
    rx_flit <= link_rx_flit;
    rx_vc   <= link_rx_vc;
  end

  // a flit is data while its channel collects a message, else a header
  assign rx_header       = link_header_t'(rx_flit[60:0]);
  assign rx_carries_data = rx_header.kind == MSG_WR_FWD || (rx_header.kind == MSG_RD_DATA && !rx_header.err);
  assign rx_data_flit    = rx_valid && collecting[rx_vc];
  assign rx_header_flit  = rx_valid && !collecting[rx_vc];

  // WR_FWD data goes to a slot of the pool, RD_DATA to the slot its tag names
  always_comb begin
    if (rx_header.kind == MSG_WR_FWD) begin
      arrival_slot       = forward_alloc_slot;
      arrival_slot_valid = forward_alloc_valid;
    end else begin
      arrival_slot       = rx_header.tag[4:0];
      arrival_slot_valid = rx_header.tag < 8'(XFER_READ_SLOTS);
    end
  end

  assign forward_alloc_take = rx_header_flit && rx_carries_data && rx_header.kind == MSG_WR_FWD && forward_alloc_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      collecting <= 2'b00;
    end else begin
      if (rx_header_flit && rx_carries_data) begin
        collecting[rx_vc] <= 1'b1;
      end
      if (rx_data_flit && collect_beat[rx_vc] == collect_beats[rx_vc]) begin
        collecting[rx_vc] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (rx_header_flit) begin
      collect_header[rx_vc]     <= rx_header;
      collect_beat[rx_vc]       <= 4'd0;
      collect_beats[rx_vc]      <= rx_header.beats;
      collect_slot[rx_vc]       <= arrival_slot;
      collect_slot_valid[rx_vc] <= arrival_slot_valid & ~stale_header;
    end else if (rx_data_flit) begin
      collect_beat[rx_vc] <= collect_beat[rx_vc] + 4'd1;
    end
  end

  // responses after rst_n are answers to requests from before it until LINK_RESET_ACK arrives, so they
  // are dropped with their data and their credits returned. PARTNER_RESET also ends the wait, for a
  // partner that was reset before it answered
  assign stale_header = rx_header_flit & (rx_vc == VC_RESPONSE) & ~responses_open;

  always_ff @(posedge clock) begin
    if (reset) begin
      responses_open <= 1'b0;
    end else if (stale_header && rx_header.kind == MSG_LINK_RESET_ACK) begin
      responses_open <= 1'b1;
    end else if (partner_reset) begin
      responses_open <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (rx_header_flit && rx_vc == VC_RESPONSE) begin
      collect_stale <= ~responses_open;
    end
  end

  assign complete_stale = (rx_vc == VC_RESPONSE) & (rx_header_flit ? ~responses_open : collect_stale);

  assign transfer_write_valid = rx_data_flit && collect_slot_valid[rx_vc];
  assign transfer_write_slot  = collect_slot[rx_vc];
  assign transfer_write_beat  = collect_beat[rx_vc];
  assign transfer_write_data  = rx_flit;

  // a header joins its queue once the message is complete
  assign complete = (rx_header_flit && !rx_carries_data)
                    || (rx_data_flit && collect_beat[rx_vc] == collect_beats[rx_vc]);

  always_comb begin
    if (rx_header_flit) begin
      complete_header     = rx_header;
      complete_slot       = 5'd0;
      complete_slot_valid = 1'b0;
    end else begin
      complete_header     = collect_header[rx_vc];
      complete_slot       = collect_slot[rx_vc];
      complete_slot_valid = collect_slot_valid[rx_vc];
    end
  end

  // only the fields a kind uses are kept: epoch, tag or credits share one byte
  always_comb begin
    case (complete_header.kind)
      MSG_REQ, MSG_GNT, MSG_INV, MSG_ACK: complete_field = complete_header.epoch;
      MSG_CTX_CREDIT:                     complete_field = complete_header.credits;
      default:                            complete_field = complete_header.tag;
    endcase
  end

  // the request queue holds as many headers as the channel has credits, so a full queue means a
  // partner that sent without a credit, and its header is dropped. The transfer engine takes a
  // response header every cycle, so two entries cover the response channel. A WR_FWD slot is one of
  // 24 to 31 and is kept as its low three bits
  assign queue_push[0] = complete && rx_vc == VC_REQUEST && queue_open[0];
  assign queue_push[1] = complete && rx_vc == VC_RESPONSE && queue_open[1] && !complete_stale;

  ote_fifo #(.WIDTH(REQUEST_WIDTH), .DEPTH(LINK_CREDITS)) u_rx_requests (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (queue_push[0]),
    .in_ready  (queue_open[0]),
    .in_data   ({complete_header.kind == MSG_LINK_RESET, complete_slot_valid, complete_slot[2:0],
                 complete_header.beats, complete_header.offset, complete_field, complete_header.extent,
                 complete_header.kind}),
    .out_valid (request_queue_valid),
    .out_ready ((rx_request_ready & ~request_hold) | link_reset_take),
    .out_data  (request_queue_word)
  );

  ote_fifo #(.WIDTH(RESPONSE_WIDTH), .DEPTH(RESPONSE_DEPTH)) u_rx_responses (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (queue_push[1]),
    .in_ready  (queue_open[1]),
    .in_data   ({complete_header.err, complete_header.beats, complete_field, complete_header.extent,
                 complete_header.kind}),
    .out_valid (response_queue_valid),
    .out_ready (rx_response_ready),
    .out_data  (response_queue_word)
  );

  assign queue_pop[0] = request_queue_valid && ((rx_request_ready && !request_hold) || link_reset_take);
  assign queue_pop[1] = response_queue_valid && rx_response_ready;

  // a partner's LINK_RESET holds the requests behind it until every request ahead of it has its answer
  // on the response channel and LINK_RESET_ACK has left. An answer is counted as it enters the transmit
  // queue, or as a partner read starts, and every count is registered, so the wait errs long
  assign head_link_reset = request_queue_word[48];
  assign request_hold    = head_link_reset | link_ack_due | link_ack_queued;
  assign link_reset_take = request_queue_valid & head_link_reset & ~link_ack_due & ~link_ack_queued
                           & (answers_owed == 8'd0) & ~request_counted;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_counted  <= 1'b0;
      answers_sent     <= '0;
      partner_answered <= 1'b0;
      answers_owed     <= '0;
      link_ack_due     <= 1'b0;
      link_ack_queued  <= 1'b0;
      link_ack_left    <= 1'b0;
    end else begin
      request_counted  <= queue_pop[0] && !head_link_reset
                          && (rx_request_header.kind == MSG_REQ || rx_request_header.kind == MSG_WR_FWD
                              || rx_request_header.kind == MSG_RD_REQ);
      partner_answered <= partner_started;
      link_ack_left    <= response_pop && response_header.kind == MSG_LINK_RESET_ACK;
      if (response_push && tx_response_header.kind == MSG_CTX_CREDIT) begin
        answers_sent <= tx_response_header.credits;
      end else if (response_push
                   && (tx_response_header.kind == MSG_WR_ACK || tx_response_header.kind == MSG_RD_DATA)) begin
        answers_sent <= 8'd1;
      end else begin
        answers_sent <= 8'd0;
      end
      answers_owed <= answers_owed + {7'd0, request_counted} - answers_sent - {7'd0, partner_answered};
      if (link_reset_take) begin
        link_ack_due <= 1'b1;
      end else if (response_in_ready) begin
        link_ack_due <= 1'b0;
      end
      if (link_ack_due && response_in_ready) begin
        link_ack_queued <= 1'b1;
      end else if (link_ack_left) begin
        link_ack_queued <= 1'b0;
      end
    end
  end

  // two places are enough only while the engine takes a response header in every cycle
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!response_queue_valid || rx_response_ready)
        else $error("response header not taken by the engine in the cycle after its arrival");
      assert (!(complete && rx_vc == VC_RESPONSE && !queue_open[1]))
        else $error("response header dropped: the queue of %0d headers is full", RESPONSE_DEPTH);
    end
  end

  assign rx_request_valid      = request_queue_valid & ~request_hold;
  assign rx_request_slot_valid = request_queue_word[47];
  assign rx_request_slot       = {2'b11, request_queue_word[46:44]};
  assign rx_response_valid     = response_queue_valid;

  always_comb begin
    rx_request_header        = '0;
    rx_request_header.kind   = msg_type_t'(request_queue_word[3:0]);
    rx_request_header.extent = request_queue_word[16:4];
    rx_request_header.offset = request_queue_word[39:25];
    rx_request_header.beats  = request_queue_word[43:40];
    case (rx_request_header.kind)
      MSG_REQ, MSG_GNT, MSG_INV, MSG_ACK: rx_request_header.epoch   = request_queue_word[24:17];
      MSG_CTX_CREDIT:                     rx_request_header.credits = request_queue_word[24:17];
      default:                            rx_request_header.tag     = request_queue_word[24:17];
    endcase
  end

  always_comb begin
    rx_response_header        = '0;
    rx_response_header.kind   = msg_type_t'(response_queue_word[3:0]);
    rx_response_header.extent = response_queue_word[16:4];
    rx_response_header.beats  = response_queue_word[28:25];
    rx_response_header.err    = response_queue_word[29];
    case (rx_response_header.kind)
      MSG_REQ, MSG_GNT, MSG_INV, MSG_ACK: rx_response_header.epoch   = response_queue_word[24:17];
      MSG_CTX_CREDIT:                     rx_response_header.credits = response_queue_word[24:17];
      default:                            rx_response_header.tag     = response_queue_word[24:17];
    endcase
  end

  // receive credits: data flits return theirs at once, headers when they leave the queue,
  // and the 32 of each channel are returned once, after the first enable
  always_ff @(posedge clock) begin
    if (reset) begin
      credits_given  <= 1'b0;
      owed[0]        <= 6'd0;
      owed[1]        <= 6'd0;
      link_rx_credit <= 2'b00;
    end else begin
      if (enable) begin
        credits_given <= 1'b1;
      end
      for (int v = 0; v < 2; v++) begin
        owed[v] <= owed[v] - {5'd0, returned[v]}
                   + {5'd0, rx_data_flit && rx_vc == 1'(v)} + {5'd0, queue_pop[v]}
                   + {5'd0, complete && complete_stale && v == 1}
                   + ((enable && !credits_given) ? 6'(LINK_CREDITS) : 6'd0);
      end
      link_rx_credit <= returned;
    end
  end

  assign returned[0] = owed[0] != 6'd0;
  assign returned[1] = owed[1] != 6'd0;

  // transmit credits
  always_ff @(posedge clock) begin
    if (reset) begin
      tx_credit <= 2'b00;
    end else begin
      tx_credit <= link_tx_credit;
    end
  end

  // transmit queues; the request queue is passed by while it is empty. LINK_RESET takes the request
  // queue's first place after rst_n, and LINK_RESET_ACK takes the response queue's next one
  always_comb begin
    link_reset_header      = '0;
    link_reset_header.kind = MSG_LINK_RESET;
    link_ack_header        = '0;
    link_ack_header.kind   = MSG_LINK_RESET_ACK;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      link_reset_owed <= 1'b1;
    end else if (request_in_ready) begin
      link_reset_owed <= 1'b0;
    end
  end

  // requests towards a partner in reset are held from PARTNER_RESET until its LINK_RESET arrives, and
  // the engine's are not taken meanwhile, so that their timers start only once they can leave. The
  // hold never applies to the own LINK_RESET, which is always the first request after rst_n
  always_ff @(posedge clock) begin
    if (reset) begin
      requests_held <= 1'b0;
    end else if (partner_reset) begin
      requests_held <= 1'b1;
    end else if (rx_header_flit && rx_vc == VC_REQUEST && rx_header.kind == MSG_LINK_RESET) begin
      requests_held <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      link_reset_unsent <= 1'b1;
    end else if (start_request) begin
      link_reset_unsent <= 1'b0;
    end
  end

  assign tx_request_ready = request_in_ready & ~link_reset_owed & ~requests_held;
  assign tx_requests_held = requests_held;
  assign head_valid       = request_valid ? ~head_dropped : (tx_request_valid & tx_request_ready);
  assign request_header   = request_valid ? request_queue_header : tx_request_header;
  assign request_staged   = request_valid ? request_queue_staged : tx_request_from_staging;
  assign request_push     = link_reset_owed | (tx_request_valid & ~requests_held & (request_valid | ~start_request));
  assign request_pop      = request_valid & (start_request | head_dropped);

  // A REQ or INV in the queue at PARTNER_RESET is dropped from the head instead of sent, since the reset
  // fails its pull entry. Each place keeps a flag, set at the reset, beside the queue's own pointers,
  // which these follow
  assign request_enters   = request_push & request_in_ready;
  assign request_transfer = ~link_reset_owed & (tx_request_header.kind == MSG_REQ || tx_request_header.kind == MSG_INV);
  assign head_dropped     = place_dropped[place_out];

  always_ff @(posedge clock) begin
    if (reset) begin
      place_in       <= 1'b0;
      place_out      <= 1'b0;
      place_transfer <= 2'b00;
      place_dropped  <= 2'b00;
    end else begin
      if (request_enters) begin
        place_in <= ~place_in;
      end
      if (request_pop) begin
        place_out <= ~place_out;
      end
      for (int k = 0; k < 2; k++) begin
        if (request_enters && place_in == 1'(k)) begin
          place_transfer[k] <= request_transfer;
          place_dropped[k]  <= request_transfer & partner_reset;
        end else if (partner_reset) begin
          place_dropped[k]  <= place_transfer[k];
        end
      end
    end
  end

  ote_fifo #(.WIDTH(62), .DEPTH(2)) u_tx_requests (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (request_push),
    .in_ready  (request_in_ready),
    .in_data   (link_reset_owed ? {1'b0, link_reset_header} : {tx_request_from_staging, tx_request_header}),
    .out_valid (request_valid),
    .out_ready (request_pop),
    .out_data  ({request_queue_staged, request_queue_header})
  );

  assign tx_response_ready  = response_in_ready & ~link_ack_due;
  assign response_push      = tx_response_valid & tx_response_ready;
  assign response_in_valid  = tx_response_valid | link_ack_due;
  assign response_in_header = link_ack_due ? link_ack_header : tx_response_header;

  ote_fifo #(.WIDTH(61), .DEPTH(2)) u_tx_responses (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (response_in_valid),
    .in_ready  (response_in_ready),
    .in_data   (response_in_header),
    .out_valid (response_valid),
    .out_ready (response_pop),
    .out_data  (response_header)
  );

  // scheduler: each channel sends one message at a time, and a message starts only with credits for
  // all of its flits. Of messages ready to start together, the response channel's goes first. On it a
  // partner's RD_DATA and the other responses take turns, so a GNT or ACK waits here for at most one
  // RD_DATA. A run of partner reads still delays a transfer, because the partner's REQ and INV are taken
  // behind its earlier requests and each RD_REQ among them waits for the response credits of its RD_DATA.
  // One request message may start during each RD_DATA, and in any cycle in which the open RD_DATA has no
  // flit ready, so that a run of RD_DATA cannot hold back the requests. The channels take turns flit by
  // flit while a WR_FWD is under way
  always_comb begin
    partner_header        = '0;
    partner_header.kind   = MSG_RD_DATA;
    partner_header.extent = partner_read_extent;
    partner_header.tag    = partner_read_tag;
    partner_header.beats  = partner_read_beats;
    partner_header.err    = partner_read_err;
  end

  assign partner_flits = partner_read_err ? 6'd1 : {2'd0, partner_read_beats} + 6'd2;
  assign request_flits = request_staged ? {2'd0, request_header.beats} + 6'd2 : 6'd1;

  assign partner_data   = response_active & ~response_drop & partner_read_valid;
  assign response_ready_to_start = enable & ~response_active & response_valid & (credit[1] > reserved);
  assign start_partner           = enable & ~response_active & partner_read_valid
                                   & ~(response_turn & response_ready_to_start);
  assign start_response          = response_ready_to_start & (~partner_read_valid | response_turn);
  assign response_flit  = partner_data | start_partner | start_response;

  assign request_ready_to_start = enable & ~request_active & head_valid & (credit[0] >= request_flits)
                                  & (~request_staged | staging_data_valid) & (~requests_held | link_reset_unsent);
  assign request_flit           = (request_active & staging_data_valid) | request_ready_to_start;

  always_comb begin
    send_response = response_flit;
    if (response_flit && request_flit) begin
      if (request_active) begin
        send_response = ~request_turn;
      end else if (response_active) begin
        send_response = request_taken;
      end
    end
  end

  assign send_request    = request_flit & ~send_response;
  assign start_request   = request_ready_to_start & ~send_response;
  assign partner_started = start_partner & send_response;
  assign response_pop    = start_response & send_response;

  assign staging_data_ready = request_active & send_request;
  assign partner_read_ready = response_active & (response_drop | send_response);

  always_comb begin
    flit_valid = send_request | send_response;
    flit_vc    = send_response ? VC_RESPONSE : VC_REQUEST;
    flit_word  = {195'd0, request_header};
    if (send_response) begin
      if (partner_data) begin
        flit_word = partner_read_data;
      end else if (start_partner) begin
        flit_word = {195'd0, partner_header};
      end else begin
        flit_word = {195'd0, response_header};
      end
    end else if (request_active) begin
      flit_word = staging_data_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      response_active <= 1'b0;
      response_drop   <= 1'b0;
      request_active  <= 1'b0;
      request_turn    <= 1'b0;
      request_taken   <= 1'b0;
      response_turn   <= 1'b0;
    end else begin
      if (partner_started) begin
        response_active <= 1'b1;
        response_drop   <= partner_read_err;
      end else if (partner_read_valid && partner_read_ready && partner_read_last) begin
        response_active <= 1'b0;
      end
      if (start_request && request_staged) begin
        request_active <= 1'b1;
      end else if (staging_data_valid && staging_data_ready && staging_data_last) begin
        request_active <= 1'b0;
      end
      if (send_response || send_request) begin
        request_turn <= send_response;
      end
      if (partner_started) begin
        request_taken <= 1'b0;
      end else if (start_request && response_active) begin
        request_taken <= 1'b1;
      end
      if (partner_started) begin
        response_turn <= 1'b1;
      end else if (response_pop) begin
        response_turn <= 1'b0;
      end
    end
  end

  // WR_FWD and RD_REQ headers, reported as they reach the pins
  always_ff @(posedge clock) begin
    if (reset) begin
      tx_request_sent <= 1'b0;
    end else begin
      tx_request_sent <= start_request && (request_header.kind == MSG_WR_FWD || request_header.kind == MSG_RD_REQ);
    end
  end

  always_ff @(posedge clock) begin
    if (start_request) begin
      tx_request_sent_read <= request_header.kind == MSG_RD_REQ;
      tx_request_sent_tag  <= request_header.tag[4:0];
    end
  end

  // credit accounting: a partner read spends the credits it reserved and returns the ones an error leaves unused
  assign spend[0]      = start_request ? request_flits : 6'd0;
  assign spend[1]      = partner_started ? partner_flits : (response_pop ? 6'd1 : 6'd0);
  assign reserve_add   = (reserve_valid && reserve_ready) ? {1'b0, reserve_flits} : 6'd0;
  assign reserve_drop  = partner_started ? {2'd0, partner_read_beats} + 6'd2 : 6'd0;
  assign response_next = credit[1] + {5'd0, tx_credit[1]} - spend[1];
  assign reserved_next = reserved + reserve_add - reserve_drop;

  // a reservation must leave room for a response that starts in the same cycle, so it takes 18 free
  // credits. The free count ignores whether a partner read starts, since that spends only reserved
  // credits, and counts a waiting response as sent, which keeps the arbitration off this path
  assign response_free = {1'b0, credit[1]} + {6'd0, tx_credit[1]} - {1'b0, reserved} - {1'b0, reserve_add}
                         - {6'd0, start_response};

  always_ff @(posedge clock) begin
    if (reset) begin
      credit[0]     <= 6'd0;
      credit[1]     <= 6'd0;
      reserved      <= 6'd0;
      reserve_ready <= 1'b0;
    end else begin
      credit[0]     <= credit[0] + {5'd0, tx_credit[0]} - spend[0];
      credit[1]     <= response_next;
      reserved      <= reserved_next;
      reserve_ready <= response_free >= 7'd18;
    end
  end

  // transmit pin registers
  always_ff @(posedge clock) begin
    if (reset) begin
      link_tx_valid <= 1'b0;
      link_tx_vc    <= VC_REQUEST;
    end else begin
      link_tx_valid <= flit_valid;
      if (flit_valid) begin
        link_tx_vc <= flit_vc;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (flit_valid) begin
      link_tx_flit <= flit_word;
    end
  end

endmodule
