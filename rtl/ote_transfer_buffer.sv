module ote_transfer_buffer (
  input  logic         clock,
  input  logic         reset,

  // link receive data
  input  logic         write_valid,
  input  logic [4:0]   write_slot,
  input  logic [3:0]   write_beat,
  input  logic [255:0] write_data,

  // slot allocation
  output logic         read_alloc_valid,
  output logic [4:0]   read_alloc_slot,
  input  logic         read_alloc_take,
  output logic         forward_alloc_valid,
  output logic [4:0]   forward_alloc_slot,
  input  logic         forward_alloc_take,
  input  logic         free_valid,
  input  logic [4:0]   free_slot,

  // host read-out
  input  logic         host_request_valid,
  output logic         host_request_ready,
  input  logic [4:0]   host_request_slot,
  input  logic [3:0]   host_request_beats,
  input  logic [7:0]   host_request_tag,
  input  logic         host_request_release,
  output logic         host_data_valid,
  input  logic         host_data_ready,
  output logic [255:0] host_data_data,
  output logic [7:0]   host_data_tag,
  output logic         host_data_last,

  // dram read-out
  input  logic         dram_request_valid,
  output logic         dram_request_ready,
  input  logic [4:0]   dram_request_slot,
  input  logic [3:0]   dram_request_beats,
  input  logic         dram_request_release,
  output logic         dram_data_valid,
  input  logic         dram_data_ready,
  output logic [255:0] dram_data_data,
  output logic         dram_data_last
);

  localparam int PORTS = 2;
  localparam int HOST  = 0;
  localparam int DRAM  = 1;

  // slot maps, one bit a free slot
  logic [23:0]  read_free;
  logic [7:0]   forward_free;
  logic [23:0]  read_candidates;
  logic [7:0]   forward_candidates;
  logic         read_found;
  logic [2:0]   read_group_any;
  logic [1:0]   read_group;
  logic [23:0]  read_offer_mask;
  logic [7:0]   forward_offer_mask;
  logic [4:0]   read_found_slot;
  logic         forward_found;
  logic [2:0]   forward_found_slot;
  logic [31:0]  freed;

  // read ports
  logic         request_valid [PORTS];
  logic         request_ready [PORTS];
  logic [17:0]  request_word [PORTS];
  logic         queue_valid [PORTS];
  logic         queue_pop [PORTS];
  logic [17:0]  queue_word [PORTS];
  logic         load [PORTS];
  logic         active [PORTS];
  logic [4:0]   slot [PORTS];
  logic [3:0]   beat [PORTS];
  logic [3:0]   beats [PORTS];
  logic [7:0]   tag [PORTS];
  logic         release_request [PORTS];
  logic         release_slot [PORTS];
  logic         credit [PORTS];
  logic         want [PORTS];
  logic         go [PORTS];
  logic         finishing [PORTS];
  logic         flight_valid [PORTS];
  logic         flight_bank [PORTS];
  logic         flight_last [PORTS];
  logic [7:0]   flight_tag [PORTS];
  logic [264:0] flight_word [PORTS];
  logic [1:0]   held_count [PORTS];
  logic         held_write [PORTS];
  logic         held_read [PORTS];
  logic [264:0] held [PORTS][2];
  logic         held_push [PORTS];
  logic         held_pop [PORTS];
  logic         out_valid [PORTS];
  logic         out_ready [PORTS];
  logic [264:0] out_word [PORTS];

  // banks
  logic         host_first;
  logic         clash;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [255:0] bank_data [2];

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

  // slot allocation: the offered slot stays until taken, and the next one is found apart from it
  always_comb begin
    read_candidates = read_free & ~read_offer_mask;
    for (int g = 0; g < 3; g++) begin
      read_group_any[g] = read_candidates[g*8 +: 8] != 8'd0;
    end
    read_group      = read_group_any[0] ? 2'd0 : (read_group_any[1] ? 2'd1 : 2'd2);
    read_found      = read_group_any != 3'd0;
    read_found_slot = {read_group, lowest_of_eight(read_candidates[read_group*8 +: 8])};
  end

  assign forward_candidates = forward_free & ~forward_offer_mask;
  assign forward_found      = forward_candidates != 8'd0;
  assign forward_found_slot = lowest_of_eight(forward_candidates);

  always_comb begin
    freed = 32'd0;
    if (free_valid) begin
      freed[free_slot] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (release_slot[p]) begin
        freed[slot[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_free           <= '1;
      forward_free        <= '1;
      read_alloc_valid    <= 1'b0;
      read_alloc_slot     <= 5'd0;
      forward_alloc_valid <= 1'b0;
      forward_alloc_slot  <= 5'd24;
      read_offer_mask     <= 24'd0;
      forward_offer_mask  <= 8'd0;
    end else begin
      read_free    <= (read_free & ~((read_alloc_valid && read_alloc_take) ? 24'd1 << read_alloc_slot : 24'd0))
                      | freed[23:0];
      forward_free <= (forward_free & ~((forward_alloc_valid && forward_alloc_take) ? 8'd1 << forward_alloc_slot[2:0] : 8'd0))
                      | freed[31:24];
      if (!read_alloc_valid || read_alloc_take) begin
        read_alloc_valid <= read_found;
        read_alloc_slot  <= read_found_slot;
        read_offer_mask  <= read_found ? 24'd1 << read_found_slot : 24'd0;
      end
      if (!forward_alloc_valid || forward_alloc_take) begin
        forward_alloc_valid <= forward_found;
        forward_alloc_slot  <= {2'b11, forward_found_slot};
        forward_offer_mask  <= forward_found ? 8'd1 << forward_found_slot : 8'd0;
      end
    end
  end

  // read ports
  assign request_valid[HOST] = host_request_valid;
  assign request_word[HOST]  = {host_request_release, host_request_tag, host_request_beats, host_request_slot};
  assign host_request_ready  = request_ready[HOST];
  assign request_valid[DRAM] = dram_request_valid;
  assign request_word[DRAM]  = {dram_request_release, 8'd0, dram_request_beats, dram_request_slot};
  assign dram_request_ready  = request_ready[DRAM];

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    ote_fifo #(.WIDTH(18), .DEPTH(2)) u_requests (
      .clock     (clock),
      .reset     (reset),
      .in_valid  (request_valid[p]),
      .in_ready  (request_ready[p]),
      .in_data   (request_word[p]),
      .out_valid (queue_valid[p]),
      .out_ready (queue_pop[p]),
      .out_data  (queue_word[p])
    );

    assign queue_pop[p] = !active[p] || finishing[p];
    assign load[p]      = queue_pop[p] && queue_valid[p];
    assign credit[p]    = ({1'b0, held_count[p]} + {2'd0, flight_valid[p]}) < 3'd2;
    assign want[p]      = active[p] && credit[p];
    assign finishing[p]    = go[p] && beat[p] == beats[p];
    assign release_slot[p] = finishing[p] && release_request[p];

    always_ff @(posedge clock) begin
      if (reset) begin
        active[p]       <= 1'b0;
        beat[p]         <= 4'd0;
        flight_valid[p] <= 1'b0;
      end else begin
        flight_valid[p] <= go[p];
        if (load[p]) begin
          active[p] <= 1'b1;
          beat[p]   <= 4'd0;
        end else if (go[p]) begin
          active[p] <= !finishing[p];
          beat[p]   <= beat[p] + 4'd1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (load[p]) begin
        slot[p]  <= queue_word[p][4:0];
        beats[p] <= queue_word[p][8:5];
        tag[p]             <= queue_word[p][16:9];
        release_request[p] <= queue_word[p][17];
      end
      flight_bank[p] <= beat[p][0];
      flight_last[p] <= beat[p] == beats[p];
      flight_tag[p]  <= tag[p];
    end

    // output: the macro word goes straight out when nothing is held
    assign flight_word[p] = {flight_tag[p], flight_last[p], bank_data[flight_bank[p]]};
    assign out_valid[p]   = held_count[p] != 2'd0 || flight_valid[p];
    assign out_word[p]    = held_count[p] != 2'd0 ? held[p][held_read[p]] : flight_word[p];
    assign held_pop[p]    = held_count[p] != 2'd0 && out_ready[p];
    assign held_push[p]   = flight_valid[p] && (held_count[p] != 2'd0 || !out_ready[p]);

    always_ff @(posedge clock) begin
      if (reset) begin
        held_count[p] <= 2'd0;
        held_write[p] <= 1'b0;
        held_read[p]  <= 1'b0;
      end else begin
        held_count[p] <= held_count[p] + {1'b0, held_push[p]} - {1'b0, held_pop[p]};
        if (held_push[p]) begin
          held_write[p] <= ~held_write[p];
        end
        if (held_pop[p]) begin
          held_read[p] <= ~held_read[p];
        end
      end
    end

    always_ff @(posedge clock) begin
      if (held_push[p]) begin
        held[p][held_write[p]] <= flight_word[p];
      end
    end

  end

  // bank arbitration: the link write never waits, two reads of one bank take turns
  assign clash = want[HOST] && want[DRAM] && beat[HOST][0] == beat[DRAM][0];
  assign go[HOST] = want[HOST] && !(write_valid && write_beat[0] == beat[HOST][0]) && !(clash && !host_first);
  assign go[DRAM] = want[DRAM] && !(write_valid && write_beat[0] == beat[DRAM][0]) && !(clash && host_first);

  always_ff @(posedge clock) begin
    if (reset) begin
      host_first <= 1'b0;
    end else if (clash && !(write_valid && write_beat[0] == beat[HOST][0])) begin
      host_first <= !host_first;
    end
  end

  assign out_ready[HOST] = host_data_ready;
  assign out_ready[DRAM] = dram_data_ready;
  assign host_data_valid = out_valid[HOST];
  assign {host_data_tag, host_data_last, host_data_data} = out_word[HOST];
  assign dram_data_valid = out_valid[DRAM];
  assign dram_data_last  = out_word[DRAM][256];
  assign dram_data_data  = out_word[DRAM][255:0];

  // macros
  for (genvar k = 0; k < 2; k++) begin : g_bank
    assign bank_write[k]  = write_valid && write_beat[0] == 1'(k);
    assign bank_enable[k] = bank_write[k] || (go[HOST] && beat[HOST][0] == 1'(k)) || (go[DRAM] && beat[DRAM][0] == 1'(k));

    always_comb begin
      if (bank_write[k]) begin
        bank_address[k] = {write_slot, write_beat[3:1]};
      end else if (go[HOST] && beat[HOST][0] == 1'(k)) begin
        bank_address[k] = {slot[HOST], beat[HOST][3:1]};
      end else begin
        bank_address[k] = {slot[DRAM], beat[DRAM][3:1]};
      end
    end

    ote_sram_256x128 u_ram_lo (
      .clock      (clock),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (write_data[127:0]),
      .read_data  (bank_data[k][127:0])
    );

    ote_sram_256x128 u_ram_hi (
      .clock      (clock),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (write_data[255:128]),
      .read_data  (bank_data[k][255:128])
    );
  end

endmodule
