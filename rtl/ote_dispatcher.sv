module ote_dispatcher
  import ote_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset,

  // bank decisions
  input  logic [BANKS-1:0]            decision_valid,
  output logic [BANKS-1:0]            decision_ready,
  input  bank_decision_t [BANKS-1:0]  decision,
  input  logic [BANKS-1:0]            ecc_valid,
  input  logic [BANKS-1:0][3:0]       ecc_corrected,
  input  logic [BANKS-1:0][3:0]       ecc_uncorrectable,
  input  logic [BANKS-1:0][7:0]       ecc_word,

  // dram requests
  output logic                        dram_write_valid,
  input  logic                        dram_write_ready,
  output write_kind_t                 dram_write_kind,
  output logic                        dram_write_invalidate,
  output logic [27:0]                 dram_write_addr,
  output logic [3:0]                  dram_write_beats,
  output logic [7:0]                  dram_write_tag,
  output logic                        dram_read_valid,
  input  logic                        dram_read_ready,
  output logic                        dram_read_kind,
  output logic [27:0]                 dram_read_addr,
  output logic [3:0]                  dram_read_beats,
  output logic [7:0]                  dram_read_tag,
  output logic                        dram_read_reserved,

  // dram write completions
  input  logic                        completion_valid,
  output logic                        completion_ready,
  input  write_kind_t                 completion_kind,
  input  logic [12:0]                 completion_extent,
  input  logic [7:0]                  completion_tag,
  input  logic                        completion_err,

  // transfer engine
  output logic                        engine_decision_valid,
  input  logic                        engine_decision_ready,
  output bank_decision_t              engine_decision,
  input  logic [12:0]                 busy_extent,
  output logic                        read_busy,
  output logic                        write_busy,
  input  logic                        held_read_valid,
  output logic                        held_read_ready,
  input  logic                        held_read_partner,
  input  logic                        held_read_error,
  input  logic [27:0]                 held_read_addr,
  input  logic [3:0]                  held_read_beats,
  input  logic [7:0]                  held_read_tag,
  input  logic                        held_read_bounced,
  output logic [17:0]                 host_read_room,
  input  logic                        held_read_dropped,
  input  logic                        held_read_dropped_large,
  input  logic                        bounce_listed,
  input  logic                        bounce_listed_large,
  input  logic                        engine_invalidate_valid,
  output logic                        engine_invalidate_ready,
  input  logic [12:0]                 engine_invalidate_extent,
  input  logic [7:0]                  engine_invalidate_tag,
  output logic                        engine_completion_valid,
  input  logic                        engine_completion_ready,
  output write_kind_t                 engine_completion_kind,
  output logic [7:0]                  engine_completion_tag,
  output logic                        engine_completion_err,
  input  logic                        engine_wresp_valid,
  output logic                        engine_wresp_ready,
  input  logic [7:0]                  engine_wresp_tag,
  input  logic                        engine_wresp_err,
  output logic                        wresp_park_valid,
  input  logic                        wresp_park_ready,
  output logic [7:0]                  wresp_park_tag,
  output logic                        wresp_park_err,
  input  logic                        engine_rerror_valid,
  output logic                        engine_rerror_ready,
  input  logic [7:0]                  engine_rerror_tag,
  input  logic                        engine_forward_open,
  input  logic                        engine_forward_valid,
  output logic                        engine_forward_room,
  input  logic [7:0]                  engine_forward_granule,
  input  logic [1:0]                  engine_forward_bank,
  input  logic [3:0]                  engine_forward_beats,

  // staging reads of host writes, issued as the write is handed to the dram master
  output logic                        staging_request_valid,
  input  logic                        staging_request_ready,
  output logic [7:0]                  staging_request_granule,
  output logic [1:0]                  staging_request_bank,
  output logic [3:0]                  staging_request_beats,
  output logic                        staging_request_discard,

  // transfer buffer reads of partner writes, issued likewise
  output logic                        transfer_request_valid,
  input  logic                        transfer_request_ready,
  output logic [4:0]                  transfer_request_slot,
  output logic [3:0]                  transfer_request_beats,

  // staging link reads of forwarded writes, in the order the engine sends them
  output logic                        forward_request_valid,
  input  logic                        forward_request_ready,
  output logic [7:0]                  forward_request_granule,
  output logic [1:0]                  forward_request_bank,
  output logic [3:0]                  forward_request_beats,

  // host read data from dram and from the transfer buffer
  input  logic                        dram_rdata_valid,
  input  logic                        dram_rdata_first,
  output logic [15:0]                 dram_rdata_space,
  output logic                        dram_rdata_retry,
  input  logic [255:0]                dram_rdata_data,
  input  logic [7:0]                  dram_rdata_tag,
  input  logic                        dram_rdata_last,
  input  logic                        dram_rdata_err,
  input  logic [3:0]                  dram_rdata_beats,
  input  logic                        dram_rdata_reserved,
  input  logic                        xfer_rdata_valid,
  output logic                        xfer_rdata_ready,
  input  logic [255:0]                xfer_rdata_data,
  input  logic [7:0]                  xfer_rdata_tag,
  input  logic                        xfer_rdata_last,

  // host port
  output logic                        host_rdata_valid,
  input  logic                        host_rdata_ready,
  output logic [255:0]                host_rdata_data,
  output logic [7:0]                  host_rdata_tag,
  output logic                        host_rdata_last,
  output logic                        host_rdata_err,
  output logic                        host_wresp_valid,
  input  logic                        host_wresp_ready,
  output logic [7:0]                  host_wresp_tag,
  output logic                        host_wresp_err,

  // command router
  output logic [1:0]                  write_credit_return,
  output logic                        done_valid,
  input  logic                        done_ready,
  output logic [12:0]                 done_extent,
  output logic                        write_response_sent,

  // registers
  output logic                        dir_reply_valid,
  output dir_entry_t                  dir_reply_data,
  output logic [31:0]                 dir_reply_raw,
  output logic                        count_writes_local,
  output logic                        count_writes_forwarded,
  output logic                        count_reads_local,
  output logic [1:0]                  count_error_responses,
  output logic [3:0]                  count_ecc_corrected,
  output logic                        ecc_uncorrectable_valid,
  output logic [12:0]                 ecc_uncorrectable_extent
);

  localparam int ROUTES = 4;
  localparam int ROUTE_DRAM_WRITE = 0;
  localparam int ROUTE_DRAM_READ  = 1;
  localparam int ROUTE_ENGINE     = 2;
  localparam int ROUTE_ERROR      = 3;

  typedef struct packed {
    logic                   partner;
    logic                   discard;
    logic [EXTENT_BITS-1:0] extent;
    logic [OFFSET_BITS-1:0] offset;
    logic [3:0]             beats;
    logic [7:0]             tag;
    logic [7:0]             granule;
    logic [1:0]             start_bank;
    logic [4:0]             slot;
  } write_entry_t;

  typedef struct packed {
    logic                   partner;
    logic                   reserved;
    logic [EXTENT_BITS-1:0] extent;
    logic [OFFSET_BITS-1:0] offset;
    logic [3:0]             beats;
    logic [7:0]             tag;
  } read_entry_t;

  // lowest request above the last grant, else the lowest request
  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request,
                                                   input logic [BANKS-1:0] last);
    logic [BANKS-1:0] above;
    logic [BANKS-1:0] upper;
    above = ~((last << 1) - 1'b1);
    upper = request & above;
    if (upper != '0) begin
      return upper & (~upper + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  logic [BANKS-1:0]             want_csr;
  logic [BANKS-1:0]             forward_bank;
  logic [BANKS-1:0]             want_drop;
  logic [BANKS-1:0]             want_read;
  logic [BANKS-1:0]             want_read_error;
  logic [BANKS-1:0]             want [ROUTES];
  logic [BANKS-1:0]             pick [ROUTES];
  logic [BANKS-1:0]             grant [ROUTES];
  logic [BANKS-1:0]             last_grant [ROUTES];
  logic [ROUTES-1:0]            route_ready;
  logic [ROUTES-1:0]            route_push;
  write_entry_t                 write_entry [BANKS];
  read_entry_t                  read_entry [BANKS];

  write_entry_t                 dram_write_in;
  read_entry_t                  dram_read_in;
  bank_decision_t               engine_in;
  logic [7:0]                   error_in;
  logic                         error_valid;
  logic                         error_ready;
  logic [7:0]                   error_tag;
  logic                         error_room;
  logic                         error_open;
  logic                         error_push;

  write_entry_t                 write_head;
  write_entry_t                 write_queue_head;
  write_entry_t                 write_queue [WRITE_QUEUE_DEPTH];
  logic [WRITE_QUEUE_DEPTH-1:0] write_queue_valid;
  logic [WRITE_QUEUE_DEPTH-1:0] write_queue_busy;
  logic [WRITE_QUEUE_DEPTH-1:0] write_queue_invalidate;
  logic [3:0]                   write_queue_in;
  logic [3:0]                   write_queue_out;
  logic                         write_queued;
  logic                         write_queue_room;
  logic                         write_queue_push;
  logic                         write_queue_pop;
  logic                         invalidate_held;
  logic                         invalidate_offered;
  logic                         write_room;
  logic                         write_offered;
  logic                         write_go;
  logic                         write_handoff;
  logic                         engine_write;
  logic                         invalidate_go;
  logic                         forward_room;
  logic                         forward_push;
  logic                         forward_queue_push;
  logic                         write_last_head;
  logic                         write_error_push;
  logic                         write_error_room;
  logic                         write_error_valid;
  logic                         write_error_ready;
  logic [7:0]                   write_error_tag;
  read_entry_t                  read_head;
  read_entry_t                  read_queue [2];
  logic [1:0]                   read_queue_valid;
  logic                         read_in_slot;
  logic                         read_out_slot;
  logic                         read_pop;
  logic                         read_push;
  read_entry_t                  read_push_entry;
  read_entry_t                  held_entry;
  logic                         read_open;
  logic                         read_held;
  logic [7:0]                   reads_held;
  logic [7:0]                   reads_held_next;
  logic                         engine_read;
  logic                         held_large_read;
  logic [7:0]                   large_reads_held;
  logic [7:0]                   large_reads_held_next;
  logic                         held_host_read;
  logic                         held_retry;
  logic [1:0]                   stall_count;
  logic                         host_stalled;

  logic                         fresh_reserve;
  logic                         data_push;
  logic                         data_room;
  logic                         data_valid;
  logic                         data_pop;
  logic [255:0]                 data_data;
  logic [7:0]                   data_tag;
  logic                         data_last;
  logic                         data_err;
  logic [5:0]                   data_count;
  logic [5:0]                   data_reserve;
  logic [5:0]                   free_beats;
  logic [5:0]                   free_base;
  logic [5:0]                   free_kept;
  logic [5:0]                   free_beats_next;
  logic [32:1]                  free_at_least;
  logic [32:1]                  base_at_least;
  logic [32:1]                  kept_at_least;
  logic [32:1]                  free_at_least_next;
  logic [16:0]                  base_room;
  logic [16:0]                  kept_room;
  logic [16:0]                  host_beat_room;
  logic [16:0]                  host_beat_room_next;

  logic                         done_push;
  logic                         done_room;
  logic                         completion_wresp;
  logic                         completion_write_done;
  logic                         completion_clear;
  logic                         completion_host;
  logic                         park_completion;
  logic                         park_error;
  logic [2:0]                   wresp_request;
  logic [2:0]                   wresp_pick;
  logic [1:0]                   wresp_last;
  logic [1:0]                   wresp_first;
  logic [1:0]                   wresp_second;

  logic [1:0]                   read_source;
  logic [1:0]                   read_pick;
  logic [1:0]                   read_owner;
  logic                         read_locked;
  logic [3:0]                   read_request;
  logic [1:0]                   read_last;

  logic                         read_error_sent;
  logic                         write_error_sent;
  logic [2:0]                   ecc_bank_count [BANKS];
  logic [4:0]                   ecc_half_next [2];
  logic [4:0]                   ecc_half [2];
  logic [5:0]                   ecc_total;
  logic [5:0]                   ecc_backlog;
  logic [3:0]                   ecc_out;
  logic                         ecc_found;
  logic [12:0]                  ecc_extent;

  // routes by outcome
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      want_csr[b]  = decision_valid[b] & (decision[b].outcome == DO_DIR_REPLY);
      want_drop[b] = decision_valid[b]
                   & ((decision[b].op.kind == OP_INIT) | (decision[b].op.kind == OP_WRITE_DONE));
      want[ROUTE_DRAM_WRITE][b] = decision_valid[b]
                                & ((decision[b].outcome == DO_DRAM_WRITE)
                                | ((decision[b].op.kind == OP_HOST_WRITE) & (decision[b].outcome == DO_ERROR)));
      want_read[b]              = decision_valid[b] & (decision[b].outcome == DO_DRAM_READ);
      want[ROUTE_DRAM_READ][b]  = want_read[b] & read_open & ((decision[b].op.kind == OP_PART_READ) | ~host_stalled);
      want_read_error[b]        = decision_valid[b]
                                & (decision[b].op.kind == OP_HOST_READ) & (decision[b].outcome == DO_ERROR);
      want[ROUTE_ERROR][b]      = want_read_error[b] & error_open;
      want[ROUTE_ENGINE][b]     = decision_valid[b] & ~want_csr[b] & ~want_drop[b]
                                & ~want[ROUTE_DRAM_WRITE][b] & ~want[ROUTE_DRAM_READ][b] & ~want[ROUTE_ERROR][b];
      write_entry[b].partner    = decision[b].op.kind == OP_PART_WRITE;
      write_entry[b].discard    = decision[b].outcome == DO_ERROR;
      write_entry[b].extent     = decision[b].op.extent;
      write_entry[b].offset     = decision[b].op.offset;
      write_entry[b].beats      = decision[b].op.beats;
      write_entry[b].tag        = decision[b].op.tag;
      write_entry[b].granule    = decision[b].op.granule;
      write_entry[b].start_bank = decision[b].op.start_bank;
      write_entry[b].slot       = decision[b].op.slot;
      read_entry[b].partner     = decision[b].op.kind == OP_PART_READ;
      read_entry[b].reserved    = 1'b0;
      read_entry[b].extent      = decision[b].op.extent;
      read_entry[b].offset      = decision[b].op.offset;
      read_entry[b].beats       = decision[b].op.beats;
      read_entry[b].tag         = decision[b].op.tag;
      forward_bank[b]           = decision[b].outcome == DO_WR_FWD;
    end
  end

  // one bank a cycle for each route; the pick is offered before the route is ready
  for (genvar r = 0; r < ROUTES; r++) begin : g_route
    assign pick[r]       = round_robin(want[r], last_grant[r]);
    assign grant[r]      = route_ready[r] ? pick[r] : '0;
    assign route_push[r] = |grant[r];

    always_ff @(posedge clock) begin
      if (reset) begin
        last_grant[r] <= {1'b1, {(BANKS-1){1'b0}}};
      end else if (route_push[r]) begin
        last_grant[r] <= grant[r];
      end
    end
  end

  assign decision_ready = want_csr | want_drop | grant[ROUTE_DRAM_WRITE] | grant[ROUTE_DRAM_READ]
                        | grant[ROUTE_ENGINE] | grant[ROUTE_ERROR];

  always_comb begin
    dram_write_in = '0;
    dram_read_in  = '0;
    engine_in     = '0;
    error_in      = '0;
    for (int b = 0; b < BANKS; b++) begin
      dram_write_in = dram_write_in | ({$bits(write_entry_t){pick[ROUTE_DRAM_WRITE][b]}} & write_entry[b]);
      dram_read_in  = dram_read_in | ({$bits(read_entry_t){pick[ROUTE_DRAM_READ][b]}} & read_entry[b]);
      engine_in     = engine_in | ({$bits(bank_decision_t){pick[ROUTE_ENGINE][b]}} & decision[b]);
      error_in      = error_in | ({8{pick[ROUTE_ERROR][b]}} & decision[b].op.tag);
    end
    engine_in.raw = '0;
  end

  // dram writes go from the bank to the dram master in the cycle of the decision, and the write asks
  // the staging or transfer buffer for its beats in the same cycle, so that AW and the read of beat 0
  // start a cycle earlier. The engine's invalidate commands take turns with them, but never pass a
  // write of their extent in the write queue, and a discarded write answers the host as soon as its
  // beats are handed over. A write that the dram master cannot take waits in the write queue with the
  // decisions after it. The router's write credits keep a place free for every write decision, so no
  // bank waits for the write table.
  assign write_head    = write_queued ? write_queue_head : dram_write_in;
  assign write_room    = write_error_room & staging_request_ready & transfer_request_ready;
  assign write_offered = write_queued | (|want[ROUTE_DRAM_WRITE]);
  assign write_go      = write_offered & write_room;
  assign invalidate_held    = |(write_queue_valid & write_queue_invalidate);
  assign invalidate_offered = engine_invalidate_valid & ~invalidate_held;
  assign invalidate_go      = invalidate_offered & (~write_go | write_last_head);
  assign write_handoff = write_go & dram_write_ready & ~invalidate_go;

  assign route_ready[ROUTE_DRAM_WRITE] = 1'b1;

  assign write_queue_push = route_push[ROUTE_DRAM_WRITE] & (write_queued | ~write_handoff);
  assign write_queue_pop  = write_queued & write_handoff;

  // write queue, with its extents compared for the invalidate and the write-busy query
  assign write_queued     = write_queue_valid[write_queue_out];
  assign write_queue_head = write_queue[write_queue_out];
  assign write_queue_room = ~write_queue_valid[write_queue_in];

  always_ff @(posedge clock) begin
    if (reset) begin
      write_queue_valid <= '0;
      write_queue_in    <= '0;
      write_queue_out   <= '0;
    end else begin
      if (write_queue_push) begin
        write_queue_valid[write_queue_in] <= 1'b1;
        write_queue_in                    <= (write_queue_in == 4'(WRITE_QUEUE_DEPTH - 1)) ? '0 : write_queue_in + 4'd1;
      end
      if (write_queue_pop) begin
        write_queue_valid[write_queue_out] <= 1'b0;
        write_queue_out                    <= (write_queue_out == 4'(WRITE_QUEUE_DEPTH - 1)) ? '0 : write_queue_out + 4'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (write_queue_push) begin
      write_queue[write_queue_in] <= dram_write_in;
    end
  end

  always_comb begin
    for (int q = 0; q < WRITE_QUEUE_DEPTH; q++) begin
      write_queue_invalidate[q] = write_queue[q].extent == engine_invalidate_extent;
      write_queue_busy[q]       = write_queue[q].extent == busy_extent;
    end
  end

  // write-busy query: writes in the queue and the write a bank hands over in this cycle, which the
  // dram master sees only from the next
  always_ff @(posedge clock) begin
    if (reset) begin
      write_busy <= 1'b0;
    end else begin
      write_busy <= |(write_queue_valid & write_queue_busy)
                  | (route_push[ROUTE_DRAM_WRITE] & (dram_write_in.extent == busy_extent));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!write_queue_push || write_queue_room)
        else $error("write decision pushed into a full write queue");
    end
  end

  assign staging_request_valid   = write_handoff & ~write_head.partner;
  assign staging_request_granule = write_head.granule;
  assign staging_request_bank    = write_head.start_bank;
  assign staging_request_beats   = write_head.beats;
  assign staging_request_discard = write_head.discard;
  assign transfer_request_valid  = write_handoff & write_head.partner;
  assign transfer_request_slot   = write_head.slot;
  assign transfer_request_beats  = write_head.beats;

  assign dram_write_valid        = write_go | invalidate_offered;
  assign dram_write_invalidate   = invalidate_go;
  assign engine_invalidate_ready = dram_write_ready & invalidate_go;
  assign write_error_push        = write_handoff & write_head.discard;

  // write credits go back as a write leaves for the dram master or a write operation other than a
  // fence takes the engine's route; the engine gives back the credit of a fence that it lists
  assign engine_write = (engine_in.op.kind == OP_HOST_WRITE) | (engine_in.op.kind == OP_PART_WRITE);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_credit_return <= '0;
    end else begin
      write_credit_return[0] <= write_handoff;
      write_credit_return[1] <= route_push[ROUTE_ENGINE] & engine_write & (engine_in.outcome != DO_FENCE);
    end
  end

  always_comb begin
    dram_write_kind    = WRITE_HOST;
    dram_write_addr    = {write_head.extent, write_head.offset};
    dram_write_beats   = write_head.beats;
    dram_write_tag     = write_head.tag;
    if (invalidate_go) begin
      dram_write_kind  = WRITE_INVALIDATE;
      dram_write_addr  = {engine_invalidate_extent, 15'd0};
      dram_write_beats = '0;
      dram_write_tag   = engine_invalidate_tag;
    end else if (write_head.discard) begin
      dram_write_kind = WRITE_DISCARD;
    end else if (write_head.partner) begin
      dram_write_kind = WRITE_PARTNER;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_last_head <= 1'b0;
    end else if (dram_write_valid & dram_write_ready) begin
      write_last_head <= ~invalidate_go;
    end
  end

  // dram reads; the queue's extents answer the read-busy query, because a read still here was decided
  // before an invalidate of its bank and must hold the invalidate command back like a read in u_dram.
  // A read that finds the queue taken, or a host read decided while the host port is stalled, goes to
  // the engine, which keeps it in a wait list in the fence pool and hands it back through held_read.
  // Later reads follow it until every held read is back, so a bank never waits for the read table or
  // for the host. A host read answered with err takes the same way when the error queue is full.
  assign read_open  = ~read_held & ~read_queue_valid[read_in_slot];
  assign error_open = ~read_held & error_room;

  // a bounced host read comes back with its room reserved as it enters the read queue, so it is kept
  assign held_host_read               = held_read_valid & ~held_read_partner & ~held_read_error;
  assign route_ready[ROUTE_DRAM_READ] = 1'b1;
  assign route_ready[ROUTE_ERROR]     = 1'b1;
  assign held_read_ready              = held_read_error ? error_room
                                      : ~read_queue_valid[read_in_slot]
                                      & (held_read_partner | ~held_read_bounced | free_at_least[5'(held_read_beats) + 5'd1]);
  assign held_retry                   = held_host_read & held_read_bounced & ~read_queue_valid[read_in_slot]
                                      & free_at_least[5'(held_read_beats) + 5'd1];
  assign dram_read_valid              = read_queue_valid[read_out_slot];
  assign read_head                    = read_queue[read_out_slot];
  assign read_pop                     = dram_read_valid & dram_read_ready;

  always_comb begin
    held_entry.partner  = held_read_partner;
    held_entry.reserved = held_read_bounced & ~held_read_partner;
    held_entry.extent   = held_read_addr[27:15];
    held_entry.offset   = held_read_addr[14:0];
    held_entry.beats    = held_read_beats;
    held_entry.tag      = held_read_tag;
  end

  assign read_push       = route_push[ROUTE_DRAM_READ] | (held_read_valid & ~held_read_error & held_read_ready);
  assign read_push_entry = held_read_valid ? held_entry : dram_read_in;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_queue_valid <= '0;
      read_in_slot     <= 1'b0;
      read_out_slot    <= 1'b0;
    end else begin
      if (read_push) begin
        read_queue_valid[read_in_slot] <= 1'b1;
        read_in_slot                   <= ~read_in_slot;
      end
      if (read_pop) begin
        read_queue_valid[read_out_slot] <= 1'b0;
        read_out_slot                   <= ~read_out_slot;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_push) begin
      read_queue[read_in_slot] <= read_push_entry;
    end
  end

  // reads on their way through the engine, bounced host reads included; held_read is valid only while
  // some are
  assign engine_read      = (engine_in.outcome == DO_DRAM_READ)
                         | ((engine_in.op.kind == OP_HOST_READ) & (engine_in.outcome == DO_ERROR));
  assign reads_held_next = reads_held + 8'(route_push[ROUTE_ENGINE] & engine_read) + 8'(bounce_listed)
                         - 8'(held_read_valid & held_read_ready) - 8'(held_read_dropped);

  always_ff @(posedge clock) begin
    if (reset) begin
      reads_held <= '0;
      read_held  <= 1'b0;
    end else begin
      reads_held <= reads_held_next;
      read_held  <= reads_held_next != 8'd0;
    end
  end

  // host read beats from dram. A host read is issued without room in the read data queue. The dram
  // master keeps or drops each burst at its first beat by dram_rdata_space, a register, and hands only
  // kept beats over. A dropped read goes back to the engine, which issues it again with its room
  // reserved as it enters the read queue (held_retry). Every R beat is taken at once, so R never
  // waits for the host.
  assign dram_rdata_space = host_beat_room[16:1];
  assign dram_rdata_retry = held_retry;
  assign data_push        = dram_rdata_valid;
  assign fresh_reserve    = dram_rdata_valid & dram_rdata_first & ~dram_rdata_reserved;

  // free places of the read data queue; a kept burst reserves its beats at its first beat, a bounced
  // read as it enters the read queue, and each beat frees its place as it leaves for the host. The
  // thresholds are found for both outcomes of the keep decision, which only selects between them.
  assign data_reserve = (read_push & read_push_entry.reserved) ? 6'(read_push_entry.beats) + 6'd1 : 6'd0;
  assign free_base    = free_beats - data_reserve + 6'(data_pop);
  assign free_kept    = free_base - 6'(dram_rdata_beats) - 6'd1;

  always_comb begin
    for (int j = 1; j <= READ_DATA_BEATS; j++) begin
      base_at_least[j] = free_base >= 6'(j);
      kept_at_least[j] = free_kept >= 6'(j);
    end
  end

  // host_read_room tells the engine when it may hand back a host read, whose size it learns only as the
  // read leaves its list. Bit k holds while the free beats cover the largest bounced host read in the
  // engine beyond k beats, which a bounced read in held_read reserves in this cycle, and the error queue
  // has a place. Bit 17 stands for an error read in held_read, which takes the error queue's other
  // place. The largest read is counted as 16 beats while a bounced read of more than one beat is in
  // the engine, and as one beat otherwise.
  assign held_large_read       = (held_host_read & held_read_bounced & held_read_ready & (held_read_beats != 4'd0))
                               | held_read_dropped_large;
  assign large_reads_held_next = large_reads_held + 8'(bounce_listed_large) - 8'(held_large_read);

  always_comb begin
    for (int k = 0; k <= 16; k++) begin
      base_room[k] = (large_reads_held_next != 8'd0) ? base_at_least[16 + k] : base_at_least[1 + k];
      kept_room[k] = (large_reads_held_next != 8'd0) ? kept_at_least[16 + k] : kept_at_least[1 + k];
    end
  end

  assign free_beats_next     = fresh_reserve ? free_kept : free_base;
  assign free_at_least_next  = fresh_reserve ? kept_at_least : base_at_least;
  assign host_beat_room_next = fresh_reserve ? kept_room : base_room;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_beats       <= 6'(READ_DATA_BEATS);
      free_at_least    <= '1;
      large_reads_held <= '0;
      host_beat_room   <= '1;
    end else begin
      free_beats       <= free_beats_next;
      free_at_least    <= free_at_least_next;
      large_reads_held <= large_reads_held_next;
      host_beat_room   <= host_beat_room_next;
    end
  end

  // the host port counts as stalled once read data has waited at host_rdata for four cycles, and no
  // host read is then issued or handed back. The reads already in flight are bounced, so the stall
  // costs dram bandwidth for no more than the reads of those four cycles.
  always_ff @(posedge clock) begin
    if (reset) begin
      stall_count  <= '0;
      host_stalled <= 1'b0;
    end else if (host_rdata_valid & ~host_rdata_ready) begin
      stall_count  <= (stall_count == 2'd3) ? stall_count : stall_count + 2'd1;
      host_stalled <= stall_count == 2'd3;
    end else begin
      stall_count  <= '0;
      host_stalled <= 1'b0;
    end
  end

  assign host_read_room = {host_beat_room[0] & ~error_valid & ~host_stalled,
                           host_beat_room & {17{error_room & ~host_stalled}}};

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!held_read_valid || read_held)
        else $error("held dram read returned with none counted");
      assert (!(held_host_read && held_read_bounced) || free_at_least[5'(held_read_beats) + 5'd1])
        else $error("bounced host read held without room in the read data queue");
      assert (!(held_read_valid && held_read_error) || error_room)
        else $error("held host read answered with err without a place in the error queue");
      assert ({1'b0, free_beats} + 7'(data_pop) >= {1'b0, data_reserve} + 7'(fresh_reserve ? 6'(dram_rdata_beats) + 6'd1 : 6'd0))
        else $error("read data queue reserved beyond its %0d beats", READ_DATA_BEATS);
      assert (7'(data_count) + 7'(free_beats) <= 7'(READ_DATA_BEATS))
        else $error("read data queue holds more beats than were reserved");
      assert (!data_push || data_room)
        else $error("kept host read beat found the read data queue full");
    end
  end

  assign dram_read_kind  = read_head.partner;
  assign dram_read_addr  = {read_head.extent, read_head.offset};
  assign dram_read_beats = read_head.beats;
  assign dram_read_tag   = read_head.tag;
  assign dram_read_reserved = read_head.reserved;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= (read_queue_valid[0] & (read_queue[0].extent == busy_extent))
                 | (read_queue_valid[1] & (read_queue[1].extent == busy_extent));
    end
  end

  ote_fifo #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_write_error_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (write_error_push),
    .in_ready  (write_error_room),
    .in_data   (write_head.tag),
    .out_valid (write_error_valid),
    .out_ready (write_error_ready),
    .out_data  (write_error_tag)
  );

  // engine decisions go straight into the engine's input register. A forwarded write that finds
  // engine_forward_open high also asks the staging buffer for its data here, so the beats wait at the
  // link port before the WR_FWD header. Any other forwarded write waits in the engine, which asks for
  // its data as it sends the header. The two never meet in one cycle, and the engine sends its WR_FWDs
  // in decision order.
  assign route_ready[ROUTE_ENGINE] = engine_decision_ready & forward_room;
  assign engine_decision_valid     = (|want[ROUTE_ENGINE]) & forward_room;
  assign engine_decision           = engine_in;
  assign forward_push              = |(grant[ROUTE_ENGINE] & forward_bank) & engine_forward_open;
  assign forward_queue_push        = forward_push | engine_forward_valid;
  assign engine_forward_room       = forward_room;

  ote_fifo #(
    .WIDTH (14),
    .DEPTH (2)
  ) u_forward_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (forward_queue_push),
    .in_ready  (forward_room),
    .in_data   (engine_forward_valid ? {engine_forward_granule, engine_forward_bank, engine_forward_beats}
                                     : {engine_in.op.granule, engine_in.op.start_bank, engine_in.op.beats}),
    .out_valid (forward_request_valid),
    .out_ready (forward_request_ready),
    .out_data  ({forward_request_granule, forward_request_bank, forward_request_beats})
  );

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(forward_push && engine_forward_valid))
        else $error("direct and listed WR_FWD staging requests in one cycle");
      assert (!forward_queue_push || forward_room)
        else $error("WR_FWD staging request pushed into a full forward queue");
    end
  end

  assign error_push = route_push[ROUTE_ERROR] | (held_read_valid & held_read_error & held_read_ready);

  ote_fifo #(
    .WIDTH (8),
    .DEPTH (2)
  ) u_error_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (error_push),
    .in_ready  (error_room),
    .in_data   (held_read_valid ? held_read_tag : error_in),
    .out_valid (error_valid),
    .out_ready (error_ready),
    .out_data  (error_tag)
  );

  // directory replies, one outstanding at a time
  always_ff @(posedge clock) begin
    if (reset) begin
      dir_reply_valid <= 1'b0;
    end else begin
      dir_reply_valid <= |want_csr;
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < BANKS; b++) begin
      if (want_csr[b]) begin
        dir_reply_data <= decision[b].entry;
        dir_reply_raw  <= decision[b].raw;
      end
    end
  end

  // dram write completions
  assign completion_wresp      = completion_kind == WRITE_HOST;
  assign completion_write_done = (completion_kind == WRITE_HOST) | (completion_kind == WRITE_PARTNER);
  assign completion_clear      = ~completion_write_done | done_room;

  assign engine_completion_valid  = completion_valid & ~completion_wresp & completion_clear;
  assign engine_completion_kind   = completion_kind;
  assign engine_completion_tag    = completion_tag;
  assign engine_completion_err    = completion_err;

  assign completion_ready = completion_clear
                          & (completion_wresp ? (wresp_pick[0] & host_wresp_ready) | (park_completion & wresp_park_ready)
                                              : engine_completion_ready);
  assign done_push        = completion_valid & completion_ready & completion_write_done;

  ote_fifo #(
    .WIDTH (13),
    .DEPTH (2)
  ) u_done_queue (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (done_push),
    .in_ready  (done_room),
    .in_data   (completion_extent),
    .out_valid (done_valid),
    .out_ready (done_ready),
    .out_data  (done_extent)
  );

  // host write responses: dram completions, the engine's and discarded writes, in turn. A completion or
  // discarded write that the host does not take at once is parked in the engine, which keeps it in the
  // fence pool, so that neither a completion, with the write table entry and B response behind it,
  // nor the write route waits for host_wresp_ready
  assign completion_host = completion_valid & completion_wresp & completion_clear;
  assign wresp_request   = {write_error_valid, engine_wresp_valid, completion_host};

  assign wresp_first  = (wresp_last == 2'd2) ? 2'd0 : wresp_last + 2'd1;
  assign wresp_second = (wresp_first == 2'd2) ? 2'd0 : wresp_first + 2'd1;

  always_comb begin
    wresp_pick = '0;
    if (wresp_request[wresp_first]) begin
      wresp_pick[wresp_first] = 1'b1;
    end else if (wresp_request[wresp_second]) begin
      wresp_pick[wresp_second] = 1'b1;
    end else if (wresp_request[wresp_last]) begin
      wresp_pick[wresp_last] = 1'b1;
    end
  end

  assign host_wresp_valid   = |wresp_request;
  assign host_wresp_tag     = wresp_pick[0] ? completion_tag : wresp_pick[1] ? engine_wresp_tag : write_error_tag;
  assign host_wresp_err     = wresp_pick[0] ? completion_err : wresp_pick[1] ? engine_wresp_err : 1'b1;
  assign engine_wresp_ready = wresp_pick[1] & host_wresp_ready;

  assign park_completion   = completion_host & ~(wresp_pick[0] & host_wresp_ready);
  assign park_error        = write_error_valid & ~(wresp_pick[2] & host_wresp_ready) & ~park_completion;
  assign wresp_park_valid  = park_completion | park_error;
  assign wresp_park_tag    = park_completion ? completion_tag : write_error_tag;
  assign wresp_park_err    = park_completion ? completion_err : 1'b1;
  assign write_error_ready = (wresp_pick[2] & host_wresp_ready) | (park_error & wresp_park_ready);

  always_ff @(posedge clock) begin
    if (reset) begin
      wresp_last          <= 2'd2;
      write_response_sent <= 1'b0;
    end else begin
      if (host_wresp_valid & host_wresp_ready) begin
        wresp_last <= wresp_pick[2] ? 2'd2 : {1'b0, wresp_pick[1]};
      end
      write_response_sent <= host_wresp_valid & host_wresp_ready;
    end
  end

  // host read data from dram, kept beats only
  ote_fifo #(
    .WIDTH (266),
    .DEPTH (READ_DATA_BEATS)
  ) u_read_data (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (data_push),
    .in_ready  (data_room),
    .in_data   ({dram_rdata_err, dram_rdata_last, dram_rdata_tag, dram_rdata_data}),
    .out_valid (data_valid),
    .out_ready (data_pop),
    .out_data  ({data_err, data_last, data_tag, data_data})
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      data_count <= '0;
    end else begin
      data_count <= data_count + 6'(data_push) - 6'(data_pop);
    end
  end

  // host read data; the beats of one read stay together
  assign read_request = {engine_rerror_valid, error_valid, xfer_rdata_valid, data_valid};

  always_comb begin
    read_pick = read_last;
    for (int step = 4; step >= 1; step--) begin
      if (read_request[2'(read_last + 2'(step))]) begin
        read_pick = 2'(read_last + 2'(step));
      end
    end
  end

  assign read_source = read_locked ? read_owner : read_pick;

  always_comb begin
    host_rdata_valid = read_request[read_source];
    host_rdata_data  = '0;
    host_rdata_tag   = engine_rerror_tag;
    host_rdata_last  = 1'b1;
    host_rdata_err   = 1'b1;
    case (read_source)
      2'd0: begin
        host_rdata_data = data_data;
        host_rdata_tag  = data_tag;
        host_rdata_last = data_last;
        host_rdata_err  = data_err;
      end
      2'd1: begin
        host_rdata_data = xfer_rdata_data;
        host_rdata_tag  = xfer_rdata_tag;
        host_rdata_last = xfer_rdata_last;
        host_rdata_err  = 1'b0;
      end
      2'd2: begin
        host_rdata_tag = error_tag;
      end
      default: begin
      end
    endcase
  end

  assign data_pop            = data_valid & host_rdata_ready & (read_source == 2'd0);
  assign xfer_rdata_ready    = host_rdata_ready & (read_source == 2'd1);
  assign error_ready         = host_rdata_ready & (read_source == 2'd2);
  assign engine_rerror_ready = host_rdata_ready & (read_source == 2'd3);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_locked <= 1'b0;
      read_owner  <= 2'd0;
      read_last   <= 2'd3;
    end else if (host_rdata_valid & host_rdata_ready) begin
      read_locked <= ~host_rdata_last;
      read_owner  <= read_source;
      read_last   <= read_source;
    end
  end

  // event counts
  assign read_error_sent  = host_rdata_valid & host_rdata_ready & host_rdata_last & host_rdata_err;
  assign write_error_sent = host_wresp_valid & host_wresp_ready & host_wresp_err;

  always_ff @(posedge clock) begin
    if (reset) begin
      count_writes_local     <= 1'b0;
      count_writes_forwarded <= 1'b0;
      count_reads_local      <= 1'b0;
      count_error_responses  <= '0;
    end else begin
      count_writes_local     <= write_handoff & ~write_head.partner & ~write_head.discard;
      count_writes_forwarded <= forward_queue_push;
      count_reads_local      <= dram_rdata_valid & dram_rdata_first;
      count_error_responses  <= {1'b0, read_error_sent} + {1'b0, write_error_sent};
    end
  end

  // ecc events; eight banks can correct up to 32 entries at once, against 15 a cycle at the
  // registers, so the excess waits in a backlog
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ecc_bank_count[b] = 3'(ecc_corrected[b][0]) + 3'(ecc_corrected[b][1])
                        + 3'(ecc_corrected[b][2]) + 3'(ecc_corrected[b][3]);
      if (!ecc_valid[b]) begin
        ecc_bank_count[b] = '0;
      end
    end
    for (int h = 0; h < 2; h++) begin
      ecc_half_next[h] = (5'(ecc_bank_count[4*h]) + 5'(ecc_bank_count[4*h+1]))
                       + (5'(ecc_bank_count[4*h+2]) + 5'(ecc_bank_count[4*h+3]));
    end
    ecc_total = ecc_backlog + 6'(ecc_half[0]) + 6'(ecc_half[1]);
    ecc_out   = (ecc_total > 6'd15) ? 4'd15 : ecc_total[3:0];
  end

  always_comb begin
    ecc_found  = 1'b0;
    ecc_extent = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      for (int j = 3; j >= 0; j--) begin
        if (ecc_valid[b] && ecc_uncorrectable[b][j]) begin
          ecc_found  = 1'b1;
          ecc_extent = {ecc_word[b], 2'(j), 3'(b)};
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ecc_half                <= '{default: '0};
      ecc_backlog             <= '0;
      count_ecc_corrected     <= '0;
      ecc_uncorrectable_valid <= 1'b0;
    end else begin
      ecc_half                <= ecc_half_next;
      ecc_backlog             <= ecc_total - 6'(ecc_out);
      count_ecc_corrected     <= ecc_out;
      ecc_uncorrectable_valid <= ecc_found;
    end
  end

  always_ff @(posedge clock) begin
    if (ecc_found) begin
      ecc_uncorrectable_extent <= ecc_extent;
    end
  end

endmodule
