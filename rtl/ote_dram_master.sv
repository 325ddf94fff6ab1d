module ote_dram_master
  import ote_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         enable,

  // write requests
  input  logic         write_request_valid,
  output logic         write_request_ready,
  input  write_kind_t  write_request_kind,
  input  logic         write_request_invalidate,      // kind 2, decoded early for the AW address
  input  logic [27:0]  write_request_addr,
  input  logic [3:0]   write_request_beats,
  input  logic [7:0]   write_request_tag,

  // read requests
  input  logic         read_request_valid,
  output logic         read_request_ready,
  input  logic         read_request_kind,
  input  logic [27:0]  read_request_addr,
  input  logic [3:0]   read_request_beats,
  input  logic [7:0]   read_request_tag,
  input  logic         read_request_reserved,

  // write completions
  output logic         completion_valid,
  input  logic         completion_ready,
  output write_kind_t  completion_kind,
  output logic [12:0]  completion_extent,
  output logic [7:0]   completion_tag,
  output logic         completion_err,

  // host read data; the first beat of a burst keeps or drops the whole burst by the room that the
  // dispatcher reports for each size, bit b for b + 1 beats
  output logic         host_read_valid,
  input  logic [15:0]  host_read_space,
  input  logic         host_read_retry,
  output logic         host_read_first,
  output logic [255:0] host_read_data,
  output logic [7:0]   host_read_tag,
  output logic         host_read_last,
  output logic         host_read_err,
  output logic [3:0]   host_read_beats,
  output logic         host_read_reserved,

  // host reads whose beats were dropped, handed back to the engine
  output logic         bounce_valid,
  input  logic         bounce_ready,
  output logic [27:0]  bounce_addr,
  output logic [3:0]   bounce_beats,
  output logic [7:0]   bounce_tag,

  // partner read data
  output logic         partner_read_valid,
  input  logic         partner_read_ready,
  output logic [255:0] partner_read_data,
  output logic         partner_read_last,
  output logic         partner_read_err,
  output logic [7:0]   partner_read_tag,
  output logic [3:0]   partner_read_beats,
  output logic [12:0]  partner_read_extent,

  // response credit reservation
  output logic         reserve_valid,
  input  logic         reserve_ready,
  output logic [4:0]   reserve_flits,

  // read-busy and write-busy queries
  input  logic [12:0]  busy_extent,
  output logic         read_busy,
  output logic         write_busy,

  // staging buffer data of host writes, requested by the dispatcher as it hands the write over
  input  logic         staging_data_valid,
  output logic         staging_data_ready,
  input  logic [255:0] staging_data_data,
  input  logic         staging_data_last,

  // transfer buffer data of partner writes, requested by the dispatcher as it hands the write over
  input  logic         transfer_data_valid,
  output logic         transfer_data_ready,
  input  logic [255:0] transfer_data_data,
  input  logic         transfer_data_last,

  // dram pins
  output logic         dram_awvalid,
  input  logic         dram_awready,
  output logic [5:0]   dram_awid,
  output logic [33:0]  dram_awaddr,
  output logic [7:0]   dram_awlen,
  output logic [2:0]   dram_awsize,
  output logic [1:0]   dram_awburst,
  output logic         dram_awlock,
  output logic [3:0]   dram_awcache,
  output logic [2:0]   dram_awprot,
  output logic [3:0]   dram_awqos,
  output logic         dram_wvalid,
  input  logic         dram_wready,
  output logic [255:0] dram_wdata,
  output logic [31:0]  dram_wstrb,
  output logic         dram_wlast,
  input  logic         dram_bvalid,
  output logic         dram_bready,
  input  logic [5:0]   dram_bid,
  input  logic [1:0]   dram_bresp,
  output logic         dram_arvalid,
  input  logic         dram_arready,
  output logic [5:0]   dram_arid,
  output logic [33:0]  dram_araddr,
  output logic [7:0]   dram_arlen,
  output logic [2:0]   dram_arsize,
  output logic [1:0]   dram_arburst,
  output logic         dram_arlock,
  output logic [3:0]   dram_arcache,
  output logic [2:0]   dram_arprot,
  output logic [3:0]   dram_arqos,
  input  logic         dram_rvalid,
  output logic         dram_rready,
  input  logic [5:0]   dram_rid,
  input  logic [255:0] dram_rdata,
  input  logic [1:0]   dram_rresp,
  input  logic         dram_rlast
);

  localparam int WRITE_ENTRIES = 32;
  localparam int WRITE_INDEX   = 5;
  localparam int READ_ENTRIES  = 32;
  localparam int READ_INDEX    = 5;

  // id and length bits of an AW or AR word
  localparam logic [43:0] ADDRESS_CLEAR = {6'h3f, 34'd0, 4'hf};

  logic         enabled;

  // write intake
  logic         write_fire;
  logic         write_table_fire;
  logic [12:0]  write_extent;
  logic         aw_in_ready;
  logic [43:0]  aw_in_word;
  logic [43:0]  aw_out_word;
  logic         job_in_ready;
  logic         job_valid;
  logic         job_pop;
  logic [14:0]  job_word;

  // write table
  logic [WRITE_ENTRIES-1:0] write_free;
  logic                     write_offer_valid;
  logic [WRITE_INDEX-1:0]   write_offer;
  logic [WRITE_ENTRIES-1:0] write_offer_mask;
  logic                     write_found;
  logic [WRITE_INDEX-1:0]   write_found_index;
  write_kind_t              write_kind [WRITE_ENTRIES];
  logic [5:0]               write_id [WRITE_ENTRIES];
  logic [6:0]               write_extent_high [WRITE_ENTRIES];
  logic [7:0]               write_tag [WRITE_ENTRIES];
  logic [WRITE_INDEX-1:0]   write_next [WRITE_ENTRIES];
  logic [WRITE_ENTRIES-1:0] write_head;
  logic [WRITE_ENTRIES-1:0] write_tail;
  logic [WRITE_ENTRIES-1:0] head_next;
  logic [WRITE_ENTRIES-1:0] tail_next;
  logic [WRITE_ENTRIES-1:0] link_match;
  logic [WRITE_ENTRIES-1:0] head_match;
  logic [WRITE_INDEX-1:0]   head_index;
  logic                     linked;
  write_kind_t              table_kind;
  logic [6:0]               table_extent;
  logic [7:0]               table_tag;
  logic                     append_valid;
  logic                     discard_release;
  logic [5:0]               append_id;
  logic [WRITE_INDEX-1:0]   append_index;

  // write data
  logic [3:0]   aw_ahead;
  logic         aw_sent;
  logic         job_open;
  write_kind_t  job_source;
  logic [12:0]  job_extent;
  logic         w_in_valid;
  logic         w_in_ready;
  logic [255:0] w_in_data;
  logic         w_in_last;
  logic         w_push;
  logic         w_done;

  // write responses
  logic         b_valid;
  logic         b_pop;
  logic [7:0]   b_word;
  logic [5:0]   b_id;
  logic         b_same;
  logic [WRITE_INDEX-1:0] b_index;
  logic         retire_valid;
  logic [5:0]   retire_id;
  logic [WRITE_INDEX-1:0] retire_index;
  logic         retire_err;
  logic         retire_fire;
  logic         retire_last;
  logic         completion_in_ready;
  logic [1:0]   completion_kind_bits;

  // read intake
  logic [1:0]   read_count;
  logic         read_head_valid;
  logic [41:0]  read_entry [2];
  logic         read_entry_valid [2];
  logic         read_in_slot;
  logic         read_out_slot;
  logic [41:0]  read_head;
  logic         read_head_partner;
  logic         read_issue;
  logic         read_push;
  logic         ar_in_ready;
  logic [43:0]  ar_in_word;
  logic [43:0]  ar_out_word;

  // read table
  logic [READ_ENTRIES-1:0]  read_free;
  logic                     read_offer_valid;
  logic [READ_INDEX-1:0]    read_offer;
  logic [READ_ENTRIES-1:0]  read_offer_mask;
  logic                     read_found;
  logic [READ_INDEX-1:0]    read_found_index;
  logic [READ_ENTRIES-1:0]  read_partner;
  logic [7:0]               read_tag [READ_ENTRIES];
  logic [3:0]               read_beats [READ_ENTRIES];
  logic [12:0]              read_extent [READ_ENTRIES];
  logic [14:0]              read_offset [READ_ENTRIES];
  logic [READ_ENTRIES-1:0]  read_reserved;
  logic [READ_ENTRIES-1:0]  read_returning;
  logic [READ_ENTRIES-1:0]  read_match;
  logic [WRITE_ENTRIES-1:0] write_match;

  // read data
  logic [5:0]   r_route_in;
  logic         r_valid;
  logic         r_ready;
  logic [270:0] r_word;
  logic [READ_INDEX-1:0] r_id;
  logic         r_partner;
  logic         r_err;
  logic         r_done;
  logic         r_returning;
  logic         r_first;
  logic         r_keep;
  logic         burst_open;
  logic         burst_kept;

  // bounced host reads
  logic                     bounce_found;
  logic [READ_INDEX-1:0]    bounce_found_index;
  logic [READ_INDEX-1:0]    bounce_index;
  logic [READ_ENTRIES-1:0]  bounce_mask;
  logic                     bounce_take;
  logic                     bounce_release;
  logic [READ_INDEX-1:0]    bounce_release_index;

  // lowest set bit, as two levels so that the search stays shallow
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    casez (bits)
      8'b???????1: return 3'd0;
      8'b??????10: return 3'd1;
      8'b?????100: return 3'd2;
      8'b????1000: return 3'd3;
      8'b???10000: return 3'd4;
      8'b??100000: return 3'd5;
      8'b?1000000: return 3'd6;
      default:     return 3'd7;
    endcase
  endfunction

  function automatic logic [5:0] lowest_of_32(input logic [31:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    group_any = '0;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = bits[g*8 +: 8] != 8'd0;
    end
    group = lowest_of_eight(group_any);
    return {group_any != 8'd0, group[1:0], lowest_of_eight(bits[group[1:0]*8 +: 8])};
  endfunction

  // CTRL.ENABLE is registered here, because it comes from the register block at the west edge
  always_ff @(posedge clock) begin
    if (reset) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable;
    end
  end

  // write intake: every resource must be free so that ready never depends on the request itself
  assign write_request_ready = enabled && write_offer_valid && aw_in_ready && job_in_ready;
  assign write_fire          = write_request_valid && write_request_ready;
  assign write_table_fire    = write_fire && write_request_kind != WRITE_DISCARD;
  assign write_extent        = write_request_addr[27:15];

  always_comb begin
    if (write_request_invalidate) begin
      aw_in_word = {write_extent[5:0], 1'b1, 15'd0, write_extent, 5'd0, 4'd0};
    end else begin
      aw_in_word = {write_extent[5:0], 1'b0, write_request_addr, 5'd0, write_request_beats};
    end
  end

  // ids and lengths read zero while nothing is offered, which keeps them known from reset on
  ote_skid_buffer #(.WIDTH(44), .CLEAR(ADDRESS_CLEAR)) u_aw (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (write_table_fire),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_word),
    .out_valid (dram_awvalid),
    .out_ready (dram_awready),
    .out_data  (aw_out_word)
  );

  assign dram_awid    = aw_out_word[43:38];
  assign dram_awaddr  = aw_out_word[37:4];
  assign dram_awlen   = {4'd0, aw_out_word[3:0]};
  assign dram_awsize  = 3'd5;
  assign dram_awburst = 2'd1;
  assign dram_awlock  = 1'b0;
  assign dram_awcache = 4'b0011;
  assign dram_awprot  = 3'b000;
  assign dram_awqos   = 4'd0;

  // w jobs in address order; a discard is queued too and leaves at the head without data
  ote_fifo #(.WIDTH(15), .DEPTH(4)) u_jobs (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (write_fire),
    .in_ready  (job_in_ready),
    .in_data   ({write_request_kind, write_extent}),
    .out_valid (job_valid),
    .out_ready (job_pop),
    .out_data  (job_word)
  );

  // write table allocation: the next offer is found apart from the current one. A discard takes the
  // offered entry too and gives it back a cycle later, so that the offer never waits for the kind
  assign {write_found, write_found_index} = lowest_of_32(write_free & ~write_offer_mask);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_free        <= '1;
      write_offer_valid <= 1'b0;
      write_offer       <= '0;
      write_offer_mask  <= '0;
    end else begin
      if (!write_offer_valid || write_fire) begin
        write_offer_valid <= write_found;
        write_offer       <= write_found_index;
        write_offer_mask  <= write_found ? WRITE_ENTRIES'(1) << write_found_index : '0;
      end
      if (write_fire) begin
        write_free[write_offer] <= 1'b0;
      end
      if (discard_release) begin
        write_free[append_index] <= 1'b1;
      end
      if (retire_fire) begin
        write_free[retire_index] <= 1'b1;
      end
    end
  end

  // the table entry is written with the list append, a cycle after the request, which keeps the
  // request off the table's write enables; its B response comes three cycles later at the earliest
  always_ff @(posedge clock) begin
    table_kind   <= write_request_kind;
    table_extent <= write_extent[12:6];
    table_tag    <= write_request_tag;
  end

  // per-id order: every entry holds its id and the index of the next write of that id, and flags
  // the oldest and youngest writes of each id. A tail that retires in the cycle of an append is
  // not linked to, and the new write becomes the oldest of its id instead
  assign retire_last = write_tail[retire_index];

  always_comb begin
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      link_match[j] = write_tail[j] && write_id[j] == append_id
                    && !(retire_fire && retire_index == WRITE_INDEX'(j));
    end
  end

  assign linked = link_match != '0;

  always_comb begin
    head_next = write_head;
    tail_next = write_tail;
    if (retire_fire) begin
      head_next[retire_index] = 1'b0;
      tail_next[retire_index] = 1'b0;
      if (!retire_last) begin
        head_next[write_next[retire_index]] = 1'b1;
      end
    end
    if (append_valid) begin
      tail_next               = tail_next & ~link_match;
      tail_next[append_index] = 1'b1;
      head_next[append_index] = !linked;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      append_valid    <= 1'b0;
      discard_release <= 1'b0;
      write_head      <= '0;
      write_tail      <= '0;
    end else begin
      append_valid    <= write_table_fire;
      discard_release <= write_fire && write_request_kind == WRITE_DISCARD;
      write_head      <= head_next;
      write_tail      <= tail_next;
    end
  end

  always_ff @(posedge clock) begin
    append_id    <= write_extent[5:0];
    append_index <= write_offer;
    if (append_valid) begin
      write_kind[append_index]        <= table_kind;
      write_id[append_index]          <= append_id;
      write_extent_high[append_index] <= table_extent;
      write_tag[append_index]         <= table_tag;
      for (int j = 0; j < WRITE_ENTRIES; j++) begin
        if (link_match[j]) begin
          write_next[j] <= append_index;
        end
      end
    end
  end

  // write data: a job sends only after its address has left the pins
  assign aw_sent    = dram_awvalid && dram_awready;
  assign job_open   = job_valid && aw_ahead != 4'd0;
  assign job_source = write_kind_t'(job_word[14:13]);
  assign job_extent = job_word[12:0];

  always_comb begin
    case (job_source)
      WRITE_HOST: begin
        w_in_valid = job_open && staging_data_valid;
        w_in_data  = staging_data_data;
        w_in_last  = staging_data_last;
      end
      WRITE_PARTNER: begin
        w_in_valid = job_open && transfer_data_valid;
        w_in_data  = transfer_data_data;
        w_in_last  = transfer_data_last;
      end
      WRITE_DISCARD: begin
        w_in_valid = 1'b0;
        w_in_data  = transfer_data_data;
        w_in_last  = 1'b1;
      end
      default: begin
        w_in_valid = job_open;
        w_in_data  = {224'd0, 8'h01, 11'd0, job_extent};
        w_in_last  = 1'b1;
      end
    endcase
  end

  assign w_push              = w_in_valid && w_in_ready;
  assign w_done              = w_push && w_in_last;
  assign job_pop             = w_done || (job_valid && job_source == WRITE_DISCARD);
  assign staging_data_ready  = job_open && job_source == WRITE_HOST && w_in_ready;
  assign transfer_data_ready = job_open && job_source == WRITE_PARTNER && w_in_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      aw_ahead <= 4'd0;
    end else begin
      aw_ahead <= aw_ahead + {3'd0, aw_sent} - {3'd0, w_done};
    end
  end

  // W leaves straight from the output register, so dram_wready reaches the load enables of its
  // 257 bits. The input path has the clock tree's insertion delay in hand and the output path
  // loses it, so the fanout costs less there than a multiplexer in front of the pins.
  ote_skid_buffer #(.WIDTH(257), .CLEAR({1'b1, 256'd0})) u_w (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   ({w_in_last, w_in_data}),
    .out_valid (dram_wvalid),
    .out_ready (dram_wready),
    .out_data  ({dram_wlast, dram_wdata})
  );

  assign dram_wstrb = '1;

  // write responses: the oldest write of the id retires, and a second response of the same id
  // takes the successor of the one retiring ahead of it
  ote_skid_buffer #(.WIDTH(8)) u_b (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (dram_bvalid),
    .in_ready  (dram_bready),
    .in_data   ({dram_bid, dram_bresp}),
    .out_valid (b_valid),
    .out_ready (b_pop),
    .out_data  (b_word)
  );

  assign b_id        = b_word[7:2];
  assign b_same      = retire_valid && retire_id == b_id;

  always_comb begin
    head_index = '0;
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      head_match[j] = write_head[j] && write_id[j] == b_id;
      head_index    = head_index | (head_match[j] ? WRITE_INDEX'(j) : '0);
    end
  end

  assign b_index     = b_same ? write_next[retire_index] : head_index;
  assign retire_fire = retire_valid && completion_in_ready;
  assign b_pop       = !retire_valid || retire_fire;

  always_ff @(posedge clock) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else if (b_pop) begin
      retire_valid <= b_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (b_pop) begin
      retire_id    <= b_id;
      retire_index <= b_index;
      retire_err   <= b_word[1:0] != 2'd0;
    end
  end

  ote_fifo #(.WIDTH(24), .DEPTH(2)) u_completions (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (retire_valid),
    .in_ready  (completion_in_ready),
    .in_data   ({write_kind[retire_index], write_extent_high[retire_index], retire_id,
                 write_tag[retire_index], retire_err}),
    .out_valid (completion_valid),
    .out_ready (completion_ready),
    .out_data  ({completion_kind_bits, completion_extent, completion_tag, completion_err})
  );

  assign completion_kind = write_kind_t'(completion_kind_bits);

  // read intake: two entries, visible to the read-busy query
  assign read_request_ready = enabled && read_count != 2'd2;
  assign read_push          = read_request_valid && read_request_ready;
  assign read_head_valid    = read_count != 2'd0;
  assign read_head          = read_entry[read_out_slot];
  assign read_head_partner  = read_head[40];
  assign reserve_valid      = read_head_valid && read_head_partner && read_offer_valid && ar_in_ready;
  assign reserve_flits      = {1'b0, read_head[11:8]} + 5'd2;
  assign read_issue         = read_head_valid && read_offer_valid && ar_in_ready && (!read_head_partner || reserve_ready);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_count          <= 2'd0;
      read_in_slot        <= 1'b0;
      read_out_slot       <= 1'b0;
      read_entry_valid[0] <= 1'b0;
      read_entry_valid[1] <= 1'b0;
    end else begin
      read_count <= read_count + {1'b0, read_push} - {1'b0, read_issue};
      if (read_push) begin
        read_in_slot                   <= !read_in_slot;
        read_entry_valid[read_in_slot] <= 1'b1;
      end
      if (read_issue) begin
        read_out_slot                   <= !read_out_slot;
        read_entry_valid[read_out_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_push) begin
      read_entry[read_in_slot] <= {read_request_reserved, read_request_kind, read_request_addr, read_request_beats,
                                   read_request_tag};
    end
  end

  assign ar_in_word = {6'(read_offer), 1'b0, read_head[39:12], 5'd0, read_head[11:8]};

  ote_skid_buffer #(.WIDTH(44), .CLEAR(ADDRESS_CLEAR)) u_ar (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (read_issue),
    .in_ready  (ar_in_ready),
    .in_data   (ar_in_word),
    .out_valid (dram_arvalid),
    .out_ready (dram_arready),
    .out_data  (ar_out_word)
  );

  assign dram_arid    = ar_out_word[43:38];
  assign dram_araddr  = ar_out_word[37:4];
  assign dram_arlen   = {4'd0, ar_out_word[3:0]};
  assign dram_arsize  = 3'd5;
  assign dram_arburst = 2'd1;
  assign dram_arlock  = 1'b0;
  assign dram_arcache = 4'b0011;
  assign dram_arprot  = 3'b000;
  assign dram_arqos   = 4'd0;

  // read table allocation
  assign {read_found, read_found_index} = lowest_of_32(read_free & ~read_offer_mask);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_free        <= '1;
      read_offer_valid <= 1'b0;
      read_offer       <= '0;
      read_offer_mask  <= '0;
    end else begin
      if (!read_offer_valid || read_issue) begin
        read_offer_valid <= read_found;
        read_offer       <= read_found_index;
        read_offer_mask  <= read_found ? READ_ENTRIES'(1) << read_found_index : '0;
      end
      if (read_issue) begin
        read_free[read_offer] <= 1'b0;
      end
      if (r_done && !r_returning) begin
        read_free[r_id] <= 1'b1;
      end
      if (bounce_release) begin
        read_free[bounce_release_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_issue) begin
      read_partner[read_offer] <= read_head_partner;
      read_tag[read_offer]     <= read_head[7:0];
      read_beats[read_offer]   <= read_head[11:8];
      read_extent[read_offer]  <= read_head[39:27];
      read_offset[read_offer]  <= read_head[26:12];
      read_reserved[read_offer] <= read_head[41];
    end
  end

  // read-busy query
  always_comb begin
    for (int i = 0; i < READ_ENTRIES; i++) begin
      read_match[i] = !read_free[i] && read_extent[i] == busy_extent;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_busy <= 1'b0;
    end else begin
      read_busy <= read_match != '0
                   || (read_entry_valid[0] && read_entry[0][39:27] == busy_extent)
                   || (read_entry_valid[1] && read_entry[1][39:27] == busy_extent)
                   || (read_request_valid && read_request_addr[27:15] == busy_extent);
    end
  end

  // write-busy query: every write of the extent that holds a table entry, taken from the append
  // registers in the cycle before its entry is written. A discard's entry can match for that cycle,
  // which only delays the answer
  always_comb begin
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      write_match[j] = !write_free[j] && {write_extent_high[j], write_id[j]} == busy_extent;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_busy <= 1'b0;
    end else begin
      write_busy <= write_match != '0 || (append_valid && {table_extent, append_id} == busy_extent);
    end
  end

  // read data, routed by the kind of its table entry. The kind, size and reservation of the read are
  // looked up by dram_rid as the beat enters the queue, so that the route and the dispatcher's keep
  // decision start from the queue's registers. The lookup is a 6-bit select behind the pin, which the
  // port's input delay leaves room for; the tag only travels with the data and is looked up at the exit.
  assign r_route_in = {read_partner[dram_rid[READ_INDEX-1:0]], read_reserved[dram_rid[READ_INDEX-1:0]],
                       read_beats[dram_rid[READ_INDEX-1:0]]};

  ote_fifo #(.WIDTH(271), .DEPTH(2)) u_r (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (dram_rvalid),
    .in_ready  (dram_rready),
    .in_data   ({r_route_in, dram_rid, dram_rresp, dram_rlast, dram_rdata}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  (r_word)
  );

  assign r_partner   = r_word[270];
  assign r_id        = r_word[259 +: READ_INDEX];
  assign r_err       = r_word[258:257] != 2'd0;
  assign r_ready     = !r_partner || partner_read_ready;
  assign r_done      = r_valid && r_ready && r_word[256];

  // A first beat is kept with room for its burst beyond the largest bounced read in the engine, and
  // dropped in a cycle in which the dispatcher reserves room for a bounced read, so that the room of a
  // read that the engine has let go is never taken from it. A reserved burst is always kept.
  assign r_first     = !burst_open;
  assign r_keep      = r_first ? r_word[269] || (host_read_space[r_word[268:265]] && !host_read_retry) : burst_kept;
  assign r_returning = !r_partner && !r_keep;

  always_ff @(posedge clock) begin
    if (reset) begin
      burst_open <= 1'b0;
      burst_kept <= 1'b0;
    end else if (r_valid && r_ready) begin
      burst_open <= !r_word[256];
      burst_kept <= r_keep;
    end
  end

  assign host_read_valid     = r_valid && !r_partner && r_keep;
  assign host_read_first     = r_first;
  assign host_read_data      = r_word[255:0];
  assign host_read_tag       = read_tag[r_id];
  assign host_read_last      = r_word[256];
  assign host_read_err       = r_err;
  assign host_read_beats     = r_word[268:265];
  assign host_read_reserved  = r_word[269];
  assign partner_read_valid  = r_valid && r_partner;
  assign partner_read_data   = r_word[255:0];
  assign partner_read_last   = r_word[256];
  assign partner_read_err    = r_err;
  assign partner_read_tag    = read_tag[r_id];
  assign partner_read_beats  = read_beats[r_id];
  assign partner_read_extent = read_extent[r_id];

  // bounced host reads keep their table entry, and so their place in the read-busy query, until the
  // engine has listed them. The entry is freed a cycle after the handover, because the fence pool
  // writes and marks the node a cycle after it takes it.
  assign {bounce_found, bounce_found_index} = lowest_of_32(read_returning & ~bounce_mask);
  assign bounce_take = bounce_valid && bounce_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_returning <= '0;
      bounce_valid   <= 1'b0;
      bounce_index   <= '0;
      bounce_mask    <= '0;
      bounce_release <= 1'b0;
    end else begin
      if (r_done && r_returning) begin
        read_returning[r_id] <= 1'b1;
      end
      if (bounce_take) begin
        read_returning[bounce_index] <= 1'b0;
      end
      if (!bounce_valid || bounce_take) begin
        bounce_valid <= bounce_found;
        bounce_index <= bounce_found_index;
        bounce_mask  <= bounce_found ? READ_ENTRIES'(1) << bounce_found_index : '0;
      end
      bounce_release <= bounce_take;
    end
  end

  always_ff @(posedge clock) begin
    bounce_release_index <= bounce_index;
    if (!bounce_valid || bounce_take) begin
      bounce_addr  <= {read_extent[bounce_found_index], read_offset[bounce_found_index]};
      bounce_beats <= read_beats[bounce_found_index];
      bounce_tag   <= read_tag[bounce_found_index];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(r_done && r_returning && read_returning[r_id]))
        else $error("host read bounced twice in one table entry");
      assert (!(r_valid && !r_partner && host_read_reserved && !r_keep))
        else $error("host read with reserved room dropped");
    end
  end

endmodule
