module ote_staging_buffer (
  input  logic         clock,
  input  logic         reset,

  // allocation
  output logic         alloc_valid,
  output logic [7:0]   alloc_granule,
  output logic [1:0]   alloc_bank,
  input  logic         alloc_take,
  input  logic [3:0]   alloc_beats,

  // host write data
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [255:0] write_data,

  // dram read port
  input  logic         dram_request_valid,
  output logic         dram_request_ready,
  input  logic [7:0]   dram_request_granule,
  input  logic [1:0]   dram_request_bank,
  input  logic [3:0]   dram_request_beats,
  input  logic         dram_request_discard,
  output logic         dram_data_valid,
  input  logic         dram_data_ready,
  output logic [255:0] dram_data_data,
  output logic         dram_data_last,

  // link read port
  input  logic         link_request_valid,
  output logic         link_request_ready,
  input  logic [7:0]   link_request_granule,
  input  logic [1:0]   link_request_bank,
  input  logic [3:0]   link_request_beats,
  input  logic         link_request_discard,
  output logic         link_data_valid,
  input  logic         link_data_ready,
  output logic [255:0] link_data_data,
  output logic         link_data_last
);

  localparam int PORTS      = 2;
  localparam int DRAM       = 0;
  localparam int LINK       = 1;
  localparam int SLICES     = 8;
  localparam int SLICE_BITS = 32;

  // granule state
  logic [255:0] free_map;
  logic [255:0] next_valid;
  logic [255:0] write_started;
  logic [7:0]   next_granule [256];

  // group allocator
  logic [15:0]  group_free;
  logic [3:0]   current_group;
  logic [15:0]  current_bits;
  logic         next_loaded;
  logic [3:0]   next_group;
  logic [15:0]  next_bits;
  logic         load_recent;
  logic [3:0]   load_recent_group;
  logic [15:0]  load_candidates;
  logic         load_any;
  logic [3:0]   load_group;
  logic [15:0]  load_bits;
  logic         pick_valid;
  logic [3:0]   pick_bit;
  logic [15:0]  pick_mask;
  logic [7:0]   pick_granule;
  logic         pick_taken;
  logic [15:0]  current_left;

  // reservation
  logic [8:0]   spare;
  logic         spare_one;
  logic         spare_four;
  logic         spare_seven;
  logic [1:0]   take_extra;
  logic         refill;
  logic         offer_valid;
  logic         offer_ready;
  logic         offer_next;

  // write descriptors
  logic         descriptor_in_ready;
  logic         descriptor_valid;
  logic         descriptor_pop;
  logic [7:0]   descriptor_granule;
  logic [3:0]   descriptor_beats;

  // writer
  logic         writer_active;
  logic [7:0]   writer_first;
  logic [7:0]   writer_granule;
  logic [3:0]   writer_beat;
  logic [3:0]   writer_beats;
  logic [1:0]   writer_bank;
  logic         writer_link_valid;
  logic [7:0]   writer_link;
  logic         writer_boundary;
  logic         writer_need_link;
  logic         writer_pop;
  logic         accept;
  logic         accept_last;
  logic [7:0]   accept_granule;
  logic         writer_reload;

  // bank writes
  logic         pending_valid;
  logic [7:0]   pending_granule;
  logic [1:0]   pending_bank;
  logic [3:0]   pending_beat;
  logic         pending_last;
  logic [7:0]   pending_first;
  logic [255:0] pending_data;
  logic         direct_block;
  logic         commit_valid;
  logic [7:0]   commit_granule;
  logic [1:0]   commit_bank;
  logic [3:0]   commit_beat;
  logic         commit_last;
  logic [7:0]   commit_first;
  logic [255:0] commit_data;
  logic         write_busy_valid;
  logic [1:0]   write_busy_bank;

  // write progress
  logic         progress_active;
  logic [7:0]   progress_first;
  logic [4:0]   progress_count;
  logic         commit_start;

  // macros
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [255:0] bank_data [4];

  // read ports
  logic         request_valid [PORTS];
  logic         request_ready [PORTS];
  logic [14:0]  request_word [PORTS];
  logic         queue_in_valid [PORTS];
  logic         queue_valid [PORTS];
  logic         queue_pop [PORTS];
  logic [14:0]  queue_word [PORTS];
  logic [14:0]  source_word [PORTS];
  logic         source_valid [PORTS];
  logic         bypass [PORTS];
  logic         load_open [PORTS];
  logic         load [PORTS];
  logic         first_started [PORTS];
  logic         first_current [PORTS];
  logic         write_done [PORTS];

  logic         active [PORTS];
  logic         discard [PORTS];
  logic [7:0]   first [PORTS];
  logic [7:0]   granule [PORTS];
  logic [1:0]   bank [PORTS];
  logic [3:0]   beat [PORTS];
  logic [3:0]   beats [PORTS];
  logic         finished [PORTS];
  logic         follow_known [PORTS];
  logic [7:0]   follow [PORTS];
  logic         lookup_port;
  logic [7:0]   lookup_granule;
  logic [7:0]   lookup_next;
  logic         lookup_valid;
  logic         lookup_turn [PORTS];
  logic         at_boundary [PORTS];
  logic         at_last [PORTS];
  logic         available [PORTS];
  logic         want [PORTS];
  logic         go [PORTS];
  logic         reading [PORTS];
  logic         finishing [PORTS];
  logic         release_granule [PORTS];
  logic         freeing [PORTS];
  logic [7:0]   freeing_granule [PORTS];
  logic         credit [PORTS];

  logic         flight_valid [PORTS];
  logic         flight_last [PORTS];
  logic [256:0] flight_word [PORTS];
  logic [1:0]   held_count [PORTS];
  logic         held_write [PORTS];
  logic         held_read [PORTS];
  logic [256:0] held [PORTS][2];
  logic         out_valid [PORTS];
  logic         out_ready [PORTS];
  logic [256:0] out_word [PORTS];
  logic         held_push [PORTS];
  logic         held_pop [PORTS];
  logic [1:0]   held_count_next [PORTS];
  logic         held_read_next [PORTS];

  // group allocator: the current group hands out one granule per cycle while the next group is loaded behind it
  always_comb begin
    pick_valid = 1'b0;
    pick_bit   = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (current_bits[i]) begin
        pick_valid = 1'b1;
        pick_bit   = 4'(i);
      end
    end
  end

  assign pick_mask    = 16'd1 << pick_bit;
  assign pick_granule = {current_group, pick_bit};
  assign pick_taken   = writer_pop | refill;
  assign current_left = current_bits & ~(pick_taken ? pick_mask : 16'd0);

  // group_free lags the map by one cycle, so the group loaded last is masked
  always_comb begin
    load_candidates = group_free;
    if (load_recent) begin
      load_candidates[load_recent_group] = 1'b0;
    end
    load_any   = 1'b0;
    load_group = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (load_candidates[i]) begin
        load_any   = 1'b1;
        load_group = 4'(i);
      end
    end
  end

  assign load_bits = free_map[load_group*16 +: 16];

  always_ff @(posedge clock) begin
    if (reset) begin
      current_group     <= 4'd0;
      current_bits      <= 16'd0;
      next_loaded       <= 1'b0;
      next_group        <= 4'd0;
      next_bits         <= 16'd0;
      load_recent       <= 1'b0;
      load_recent_group <= 4'd0;
      group_free        <= 16'd0;
    end else begin
      if (current_left == 16'd0) begin
        current_group <= next_group;
        current_bits  <= next_loaded ? next_bits : 16'd0;
      end else begin
        current_bits  <= current_left;
      end
      if (!next_loaded || current_left == 16'd0) begin
        next_loaded <= 1'b0;
      end
      if (!next_loaded && load_any) begin
        next_loaded <= load_bits != 16'd0;
        next_group  <= load_group;
        next_bits   <= load_bits;
      end
      load_recent       <= !next_loaded && load_any;
      load_recent_group <= load_group;
      for (int g = 0; g < 16; g++) begin
        group_free[g] <= free_map[g*16 +: 16] != 16'd0;
      end
    end
  end

  // reservation: a take reserves every granule of its write, so the writer never runs out
  assign take_extra  = alloc_beats[3:2];
  assign spare_one   = spare != 9'd0;
  assign spare_four  = spare >= 9'd4;
  assign spare_seven = spare >= 9'd7;
  assign refill      = pick_valid && !writer_pop && (offer_valid ? (alloc_take && spare_four) : spare_one);
  assign offer_next  = refill || (offer_valid && !alloc_take);

  always_ff @(posedge clock) begin
    if (reset) begin
      spare       <= 9'd256;
      offer_valid <= 1'b0;
      offer_ready <= 1'b0;
      alloc_bank  <= 2'd0;
    end else begin
      spare       <= spare - (alloc_take ? {7'd0, take_extra} : 9'd0) - {8'd0, refill}
                     + {8'd0, freeing[DRAM]} + {8'd0, freeing[LINK]};
      offer_valid <= offer_next;
      offer_ready <= offer_next && spare_seven;
      if (alloc_take) begin
        alloc_bank <= alloc_bank + alloc_beats[1:0] + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (refill) begin
      alloc_granule <= pick_granule;
    end
  end

  assign alloc_valid = offer_ready && descriptor_in_ready;

  // write descriptors in command order
  ote_fifo #(.WIDTH(12), .DEPTH(8)) u_descriptors (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (alloc_take),
    .in_ready  (descriptor_in_ready),
    .in_data   ({alloc_granule, alloc_beats}),
    .out_valid (descriptor_valid),
    .out_ready (descriptor_pop),
    .out_data  ({descriptor_granule, descriptor_beats})
  );

  // writer: takes the next granule of a write from the allocator ahead of the beat that needs it
  assign writer_boundary  = writer_beat[1:0] == 2'd0 && writer_beat != 4'd0;
  assign write_ready      = writer_active && (!writer_boundary || writer_link_valid);
  assign accept           = write_valid && write_ready;
  assign accept_last      = writer_beat == writer_beats;
  assign accept_granule   = writer_boundary ? writer_link : writer_granule;
  assign writer_need_link = writer_active && !writer_link_valid
                            && (writer_boundary || writer_beat[3:2] != writer_beats[3:2]);
  assign writer_pop       = writer_need_link && pick_valid;
  assign writer_reload    = !writer_active || (accept && accept_last);
  assign descriptor_pop   = writer_reload;

  always_ff @(posedge clock) begin
    if (reset) begin
      writer_active     <= 1'b0;
      writer_link_valid <= 1'b0;
      writer_bank       <= 2'd0;
      writer_beat       <= 4'd0;
    end else begin
      if (accept) begin
        writer_bank <= writer_bank + 2'd1;
        writer_beat <= writer_beat + 4'd1;
      end
      if (accept && writer_boundary) begin
        writer_link_valid <= 1'b0;
      end
      if (writer_pop) begin
        writer_link_valid <= 1'b1;
      end
      if (writer_reload) begin
        writer_active     <= descriptor_valid;
        writer_beat       <= 4'd0;
        writer_link_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (writer_reload && descriptor_valid) begin
      writer_first   <= descriptor_granule;
      writer_granule <= descriptor_granule;
      writer_beats   <= descriptor_beats;
    end else if (accept && writer_boundary) begin
      writer_granule <= writer_link;
    end
    if (writer_pop) begin
      writer_link <= pick_granule;
    end
  end

  // bank writes: a host beat that meets a link read goes one cycle later from the pending register, and the
  // link read yields to the pending register, so the host never waits and a link message never slips twice
  assign direct_block = go[LINK] && !discard[LINK] && bank[LINK] == writer_bank;
  assign commit_valid = pending_valid || (accept && !direct_block);

  always_comb begin
    if (pending_valid) begin
      commit_granule = pending_granule;
      commit_bank    = pending_bank;
      commit_beat    = pending_beat;
      commit_last    = pending_last;
      commit_first   = pending_first;
      commit_data    = pending_data;
    end else begin
      commit_granule = accept_granule;
      commit_bank    = writer_bank;
      commit_beat    = writer_beat;
      commit_last    = accept_last;
      commit_first   = writer_first;
      commit_data    = write_data;
    end
  end

  assign write_busy_valid = pending_valid || accept;
  assign write_busy_bank  = pending_valid ? pending_bank : writer_bank;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= accept && (pending_valid || direct_block);
    end
  end

  always_ff @(posedge clock) begin
    if (accept && (pending_valid || direct_block)) begin
      pending_granule <= accept_granule;
      pending_bank    <= writer_bank;
      pending_beat    <= writer_beat;
      pending_last    <= accept_last;
      pending_first   <= writer_first;
      pending_data    <= write_data;
    end
  end

  // write progress: only the write that holds the progress registers can be partly written
  assign commit_start = commit_valid && commit_beat == 4'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      progress_active <= 1'b0;
      progress_first  <= 8'd0;
      progress_count  <= 5'd0;
    end else if (commit_valid) begin
      progress_active <= !commit_last;
      progress_first  <= commit_first;
      progress_count  <= {1'b0, commit_beat} + 5'd1;
    end
  end

  // granule tables; a granule is freed one cycle after its last read to keep the free path short
  always_ff @(posedge clock) begin
    for (int p = 0; p < PORTS; p++) begin
      freeing_granule[p] <= granule[p];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        freeing[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        freeing[p] <= release_granule[p];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      free_map   <= '1;
      next_valid <= '0;
      write_started <= '0;
    end else begin
      if (!next_loaded && load_any) begin
        free_map[load_group*16 +: 16] <= 16'd0;
      end
      if (accept && writer_boundary) begin
        next_valid[writer_granule] <= 1'b1;
      end
      if (commit_start) begin
        write_started[commit_first] <= 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (freeing[p]) begin
          free_map[freeing_granule[p]]      <= 1'b1;
          next_valid[freeing_granule[p]]    <= 1'b0;
          write_started[freeing_granule[p]] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept && writer_boundary) begin
      next_granule[writer_granule] <= writer_link;
    end
  end

  // chain lookup, shared by the read ports in alternate cycles to halve the 256-way multiplexers. A port
  // needs the next granule only at the fourth beat of a granule, so the wait of one cycle never slips it
  assign lookup_granule = granule[lookup_port];
  assign lookup_next    = next_granule[lookup_granule];
  assign lookup_valid   = next_valid[lookup_granule];

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_port <= 1'b0;
    end else begin
      lookup_port <= ~lookup_port;
    end
  end

  // read ports
  assign request_valid[DRAM] = dram_request_valid;
  assign request_word[DRAM]  = {dram_request_discard, dram_request_beats, dram_request_bank, dram_request_granule};
  assign dram_request_ready  = request_ready[DRAM];
  assign request_valid[LINK] = link_request_valid;
  assign request_word[LINK]  = {link_request_discard, link_request_beats, link_request_bank, link_request_granule};
  assign link_request_ready  = request_ready[LINK];

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // request queue, bypassed when empty
    assign bypass[p]         = !queue_valid[p] && request_valid[p] && request_ready[p];
    assign source_valid[p]   = queue_valid[p] || bypass[p];
    assign source_word[p]    = queue_valid[p] ? queue_word[p] : request_word[p];
    assign load_open[p]      = !active[p] || finishing[p];
    assign load[p]           = load_open[p] && source_valid[p];
    assign queue_in_valid[p] = request_valid[p] && !(bypass[p] && load_open[p]);
    assign queue_pop[p]      = load_open[p];

    ote_fifo #(.WIDTH(15), .DEPTH(2)) u_requests (
      .clock     (clock),
      .reset     (reset),
      .in_valid  (queue_in_valid[p]),
      .in_ready  (request_ready[p]),
      .in_data   (request_word[p]),
      .out_valid (queue_valid[p]),
      .out_ready (queue_pop[p]),
      .out_data  (queue_word[p])
    );

    // a write that has started and no longer holds the progress registers is complete; the state is
    // read from registers in the cycle of the read, so a request can read in the cycle after it loads.
    // Completion is latched, because the first granule is freed after its fourth beat is read and may
    // then start another write
    assign first_started[p] = write_started[first[p]];
    assign first_current[p] = progress_active && progress_first == first[p];
    assign finished[p]      = write_done[p] || (first_started[p] && !first_current[p]);

    always_ff @(posedge clock) begin
      if (reset || load[p]) begin
        write_done[p] <= 1'b0;
      end else if (finished[p] || (commit_valid && commit_last && commit_first == first[p])) begin
        write_done[p] <= 1'b1;
      end
    end

    // issue
    assign lookup_turn[p]     = lookup_port == 1'(p);
    assign at_boundary[p]     = beat[p][1:0] == 2'd3 && beat[p] != beats[p];
    assign at_last[p]         = beat[p] == beats[p];
    assign available[p]       = finished[p] || (first_current[p] && {1'b0, beat[p]} < progress_count);
    assign credit[p]          = discard[p] || ({1'b0, held_count[p]} + {2'd0, flight_valid[p]}) < 3'd2;
    assign want[p]            = active[p] && available[p] && credit[p] && (!at_boundary[p] || follow_known[p]);
    assign reading[p]         = go[p] && !discard[p];
    assign finishing[p]       = go[p] && at_last[p];
    assign release_granule[p] = go[p] && (beat[p][1:0] == 2'd3 || at_last[p]);

    always_ff @(posedge clock) begin
      if (reset) begin
        active[p]       <= 1'b0;
        follow_known[p] <= 1'b0;
        beat[p]         <= 4'd0;
        flight_valid[p] <= 1'b0;
      end else begin
        flight_valid[p] <= reading[p];
        if (load[p]) begin
          active[p]       <= 1'b1;
          beat[p]         <= 4'd0;
          follow_known[p] <= 1'b0;
        end else begin
          if (finishing[p]) begin
            active[p] <= 1'b0;
          end
          if (go[p]) begin
            beat[p] <= beat[p] + 4'd1;
          end
          if (go[p] && at_boundary[p]) begin
            follow_known[p] <= 1'b0;
          end else if (!follow_known[p] && accept && writer_boundary && writer_granule == granule[p]) begin
            follow_known[p] <= 1'b1;
          end else if (!follow_known[p] && lookup_turn[p] && beat[p][3:2] != beats[p][3:2]) begin
            follow_known[p] <= lookup_valid;
          end
        end
      end
    end

    always_ff @(posedge clock) begin
      if (load[p]) begin
        granule[p] <= source_word[p][7:0];
        first[p]   <= source_word[p][7:0];
        bank[p]    <= source_word[p][9:8];
        beats[p]   <= source_word[p][13:10];
        discard[p] <= source_word[p][14];
      end else if (go[p]) begin
        bank[p] <= bank[p] + 2'd1;
        if (at_boundary[p]) begin
          granule[p] <= follow[p];
        end
      end
      if (!follow_known[p] && accept && writer_boundary && writer_granule == granule[p]) begin
        follow[p] <= writer_link;
      end else if (!follow_known[p] && lookup_turn[p]) begin
        follow[p] <= lookup_next;
      end
      flight_last[p] <= at_last[p];
    end

    // output: the macro word goes straight out when nothing is held, else it queues behind the held words
    assign out_valid[p]         = held_count[p] != 2'd0 || flight_valid[p];
    assign held_pop[p]          = held_count[p] != 2'd0 && out_ready[p];
    assign held_push[p]         = flight_valid[p] && (held_count[p] != 2'd0 || !out_ready[p]);
    assign held_count_next[p]   = held_count[p] + {1'b0, held_push[p]} - {1'b0, held_pop[p]};
    assign held_read_next[p]    = held_pop[p] ? ~held_read[p] : held_read[p];
    assign flight_word[p][256]  = flight_last[p];
    assign out_word[p][256]     = held_count[p] != 2'd0 ? held[p][held_read[p]][256] : flight_last[p];

    // the selects of the 256-bit output multiplexers are copied for each slice of 32 bits, so that no
    // single register fans out to the whole word; the copies must not be merged by synthesis
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic [1:0] slice_bank;
      logic       slice_held;
      logic       slice_read;

      (* keep *) always_ff @(posedge clock) begin
        if (reset) begin
          slice_held <= 1'b0;
          slice_read <= 1'b0;
        end else begin
          slice_held <= held_count_next[p] != 2'd0;
          slice_read <= held_read_next[p];
        end
        slice_bank <= bank[p];
      end

      assign flight_word[p][s*SLICE_BITS +: SLICE_BITS] = bank_data[slice_bank][s*SLICE_BITS +: SLICE_BITS];
      assign out_word[p][s*SLICE_BITS +: SLICE_BITS]    = slice_held ? held[p][slice_read][s*SLICE_BITS +: SLICE_BITS]
                                                                     : flight_word[p][s*SLICE_BITS +: SLICE_BITS];
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        held_count[p] <= 2'd0;
        held_write[p] <= 1'b0;
        held_read[p]  <= 1'b0;
      end else begin
        held_count[p] <= held_count_next[p];
        held_read[p]  <= held_read_next[p];
        if (held_push[p]) begin
          held_write[p] <= ~held_write[p];
        end
      end
    end

    always_ff @(posedge clock) begin
      if (held_push[p]) begin
        held[p][held_write[p]] <= flight_word[p];
      end
    end

  end

  // bank arbitration: pending write, then link read, then host write, then dram read
  assign go[LINK] = want[LINK] && (discard[LINK] || !(pending_valid && pending_bank == bank[LINK]));
  assign go[DRAM] = want[DRAM] && (discard[DRAM]
                    || (!(write_busy_valid && write_busy_bank == bank[DRAM])
                        && !(reading[LINK] && bank[LINK] == bank[DRAM])));

  assign out_ready[DRAM] = dram_data_ready;
  assign out_ready[LINK] = link_data_ready;
  assign dram_data_valid = out_valid[DRAM];
  assign {dram_data_last, dram_data_data} = out_word[DRAM];
  assign link_data_valid = out_valid[LINK];
  assign {link_data_last, link_data_data} = out_word[LINK];

  // macros
  for (genvar k = 0; k < 4; k++) begin : g_bank
    assign bank_write[k]  = commit_valid && commit_bank == 2'(k);
    assign bank_enable[k] = bank_write[k] || (reading[LINK] && bank[LINK] == 2'(k))
                            || (reading[DRAM] && bank[DRAM] == 2'(k));

    always_comb begin
      if (bank_write[k]) begin
        bank_address[k] = commit_granule;
      end else if (reading[LINK] && bank[LINK] == 2'(k)) begin
        bank_address[k] = granule[LINK];
      end else begin
        bank_address[k] = granule[DRAM];
      end
    end

    ote_sram_256x128 u_ram_lo (
      .clock      (clock),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (commit_data[127:0]),
      .read_data  (bank_data[k][127:0])
    );

    ote_sram_256x128 u_ram_hi (
      .clock      (clock),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (commit_data[255:128]),
      .read_data  (bank_data[k][255:128])
    );
  end

endmodule
