module ote_xfer_fence_pool
  import ote_pkg::*;
#(
  parameter int WIDTH    = 39,
  parameter int KEY_LSB  = 26,
  parameter int KEY_BITS = 13
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,

  // allocation
  output logic             alloc_valid,
  output logic [7:0]       alloc_node,
  input  logic             alloc_take,
  output logic [8:0]       free_count,

  // append: payload of the new node and the link from the old tail, written a cycle later
  input  logic             write_valid,
  input  logic [7:0]       write_node,
  input  logic [WIDTH-1:0] write_payload,
  input  logic             write_waiting,
  input  logic             link_valid,
  input  logic [7:0]       link_node,
  output logic             pending_link_valid,
  output logic [7:0]       pending_link_node,
  output logic [7:0]       pending_link_next,

  // nodes of the partner's DRAM read wait list, marked as they are written, and a search of their extents
  input  logic             write_mark,
  input  logic [EXTENT_BITS-1:0] match_extent,
  output logic             match_found,

  // reads to be decided again: nodes that either search finds are flagged until their release
  input  logic             write_flaggable,
  input  logic             query_flag,
  input  logic             match_flag,
  output logic             read_flag,
  output logic             flag_any,

  // head read and release
  input  logic [15:0]      read_high,
  input  logic [15:0]      read_low,
  output logic [WIDTH-1:0] read_payload,
  output logic [7:0]       read_next,
  input  logic             release_valid,
  input  logic [7:0]       release_node,

  // search of the wait lists' nodes by key, answered two cycles later
  input  logic [KEY_BITS-1:0] query_key,
  output logic                query_hit
);

  localparam int GROUPS = FENCE_ENTRIES / 16;

  logic [WIDTH-1:0]         payload [FENCE_ENTRIES];
  logic [7:0]               next [FENCE_ENTRIES];
  logic [FENCE_ENTRIES-1:0] read_select;
  logic                     write_pending;
  logic [7:0]               write_pending_node;
  logic [WIDTH-1:0]         write_pending_payload;
  logic [FENCE_ENTRIES-1:0] payload_enable;
  logic [FENCE_ENTRIES-1:0] next_enable;
  (* keep *) logic [WIDTH-1:0] group_payload [GROUPS];
  (* keep *) logic [7:0]       group_next [GROUPS];

  logic [FENCE_ENTRIES-1:0] free_map;
  logic [FENCE_ENTRIES-1:0] free_map_next;
  logic [GROUPS-1:0]        group_any;
  logic [3:0]               group_first [GROUPS];
  logic [3:0]               pick_group;
  logic                     pick;
  logic [7:0]               pick_node;
  logic [1:0]               queue_count;
  logic                     release_pending;
  logic [7:0]               queue_node [2];
  logic                     write_pending_mark;
  logic [FENCE_ENTRIES-1:0] marked;
  logic [FENCE_ENTRIES-1:0] row_match;
  logic [GROUPS-1:0]        group_match;

  logic                     write_pending_waiting;
  logic [FENCE_ENTRIES-1:0] waiting;
  logic [KEY_BITS-1:0]      group_key [GROUPS];
  logic [GROUPS-1:0]        group_hit;
  logic [FENCE_ENTRIES-1:0] key_match;
  logic [FENCE_ENTRIES-1:0] extent_match;

  logic                     write_pending_flaggable;
  logic [FENCE_ENTRIES-1:0] flaggable;
  logic [FENCE_ENTRIES-1:0] flagged;
  logic [FENCE_ENTRIES-1:0] flagged_next;
  logic [GROUPS-1:0]        group_query_flag;
  (* keep *) logic [GROUPS-1:0] group_flag;
  logic                     query_flag_compare;
  logic                     flag_search_seen;
  logic                     flag_held;

  // write stage
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pending           <= 1'b0;
      write_pending_mark      <= 1'b0;
      write_pending_flaggable <= 1'b0;
      pending_link_valid      <= 1'b0;
    end else begin
      write_pending           <= write_valid;
      write_pending_mark      <= write_valid & write_mark;
      write_pending_flaggable <= write_valid & write_flaggable;
      pending_link_valid      <= write_valid & link_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (write_valid) begin
      write_pending_node    <= write_node;
      write_pending_payload <= write_payload;
      write_pending_waiting <= write_waiting;
      pending_link_node     <= link_node;
    end
  end

  assign pending_link_next = write_pending_node;

  // rows, each behind its own clock gates
  for (genvar r = 0; r < FENCE_ENTRIES; r++) begin : g_row
    logic             payload_clock;
    logic             next_clock;
    logic [WIDTH-1:0] payload_row;
    logic [7:0]       next_row;

    assign payload_enable[r] = write_pending & (write_pending_node == 8'(r));
    assign next_enable[r]    = pending_link_valid & (pending_link_node == 8'(r));

    ote_clock_gate u_payload_gate (
      .clock       (clock),
      .enable      (payload_enable[r]),
      .scan_en     (scan_en),
      .gated_clock (payload_clock)
    );

    ote_clock_gate u_next_gate (
      .clock       (clock),
      .enable      (next_enable[r]),
      .scan_en     (scan_en),
      .gated_clock (next_clock)
    );

    always_ff @(posedge payload_clock) begin
      payload_row <= write_pending_payload;
    end

    always_ff @(posedge next_clock) begin
      next_row <= write_pending_node;
    end

    assign payload[r] = payload_row;
    assign next[r]    = next_row;
  end

  // read port as an and-or of a row address predecoded a cycle earlier, which maps smaller and
  // shallower than a mux tree
  always_comb begin
    for (int n = 0; n < FENCE_ENTRIES; n++) begin
      read_select[n] = read_high[n / 16] & read_low[n % 16];
    end
  end

  // The and-or is split at the 16 rows that share a high address bit, and the group results are
  // kept, so that synthesis cannot pair rows of different groups and each group's first level
  // stays beside its rows in the placed array.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_payload[g] = '0;
      group_next[g]    = '0;
      for (int n = 16 * g; n < 16 * g + 16; n++) begin
        group_payload[g] = group_payload[g] | ({WIDTH{read_select[n]}} & payload[n]);
        group_next[g]    = group_next[g] | ({8{read_select[n]}} & next[n]);
      end
    end
  end

  always_comb begin
    read_payload = '0;
    read_next    = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_payload = read_payload | group_payload[g];
      read_next    = read_next | group_next[g];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_flag[g] = |(read_select[16*g +: 16] & flagged[16*g +: 16]);
    end
  end

  assign read_flag = |group_flag;

  // nodes of the wait lists, marked from their write to their release
  always_ff @(posedge clock) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      for (int n = 0; n < FENCE_ENTRIES; n++) begin
        if (payload_enable[n]) begin
          waiting[n] <= write_pending_waiting | write_pending_flaggable;
        end else if (release_valid && release_node == 8'(n)) begin
          waiting[n] <= 1'b0;
        end
      end
    end
  end

  // the key is registered for each group of 16 rows, which compare their nodes beside the rows
  always_comb begin
    for (int n = 0; n < FENCE_ENTRIES; n++) begin
      key_match[n] = payload[n][KEY_LSB +: KEY_BITS] == group_key[n / 16];
    end
  end

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_key[g]        <= query_key;
      group_query_flag[g] <= query_flag;
      group_hit[g]        <= |(waiting[16*g +: 16] & ~marked[16*g +: 16] & key_match[16*g +: 16]);
    end
  end

  assign query_hit = |group_hit;

  // marked nodes whose extent, the top bits of the payload, equals match_extent
  // The search is split at the groups of 16 rows and registered there, so match_found answers a
  // cycle late for the state of the cycle before.
  always_ff @(posedge clock) begin
    for (int n = 0; n < FENCE_ENTRIES; n++) begin
      if (reset || (release_valid && release_node == 8'(n))) begin
        marked[n] <= 1'b0;
      end else if (payload_enable[n]) begin
        marked[n] <= write_pending_mark | write_pending_flaggable;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < FENCE_ENTRIES; n++) begin
      extent_match[n] = payload[n][WIDTH-1 -: EXTENT_BITS] == match_extent;
      row_match[n]    = marked[n] & ~waiting[n] & extent_match[n];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      group_match <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_match[g] <= |row_match[16*g +: 16];
      end
    end
  end

  assign match_found = |group_match;

  // flags, set where a search with its flag raised meets a flaggable node
  // A flaggable node is both waiting and marked, which no other node is, so it needs no bit of its
  // own. A flag set in this cycle reaches read_flag in the next.
  assign flaggable = waiting & marked;

  always_comb begin
    for (int n = 0; n < FENCE_ENTRIES; n++) begin
      flagged_next[n] = flagged[n] | (flaggable[n] & ((group_query_flag[n / 16] & key_match[n])
                                                    | (match_flag & extent_match[n])));
      if (payload_enable[n] || (release_valid && release_node == 8'(n))) begin
        flagged_next[n] = 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flagged <= '0;
    end else begin
      flagged <= flagged_next;
    end
  end

  // flag_any may be high while nothing is flagged, never the reverse
  // The OR of 256 flags is taken from the flag registers, a cycle late, and a search with its flag
  // raised stands in for the flags that it may set, to keep the OR off the search's compare path.
  always_ff @(posedge clock) begin
    if (reset) begin
      query_flag_compare <= 1'b0;
      flag_search_seen   <= 1'b0;
      flag_held          <= 1'b0;
    end else begin
      query_flag_compare <= query_flag;
      flag_search_seen   <= query_flag_compare | match_flag;
      flag_held          <= |flagged;
    end
  end

  assign flag_any = flag_held | flag_search_seen;

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (flag_any || !(|flagged))
        else $error("fence pool flag_any low while a node is flagged");
    end
  end

  // free nodes, searched in groups of 16 a cycle ahead of the pick
  // The search reads the map as it will be after this cycle's pick and release, so the node
  // picked now is never offered again and a group can give a node every cycle.
  always_comb begin
    free_map_next = free_map;
    for (int n = 0; n < FENCE_ENTRIES; n++) begin
      if ((pick && pick_node == 8'(n)) || (release_valid && release_node == 8'(n))) begin
        free_map_next[n] = release_valid && release_node == 8'(n);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      free_map  <= '1;
      group_any <= '0;
    end else begin
      free_map <= free_map_next;
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |free_map_next[16*g +: 16];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] <= '0;
      for (int b = 15; b >= 0; b--) begin
        if (free_map_next[16*g + b]) begin
          group_first[g] <= 4'(b);
        end
      end
    end
  end

  assign pick = (queue_count != 2'd2) & (group_any != '0);

  always_comb begin
    pick_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_group = 4'(g);
      end
    end
  end

  assign pick_node = {pick_group, group_first[pick_group]};

  // two picked nodes wait for appends
  assign alloc_valid = queue_count != 2'd0;
  assign alloc_node  = queue_node[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(pick) - 2'(alloc_take);
    end
  end

  always_ff @(posedge clock) begin
    if (alloc_take) begin
      queue_node[0] <= (queue_count == 2'd2) ? queue_node[1] : pick_node;
    end else if (queue_count == 2'd0) begin
      queue_node[0] <= pick_node;
    end
    if (alloc_take ? queue_count == 2'd2 : queue_count == 2'd1) begin
      queue_node[1] <= pick_node;
    end
  end

  // the count follows the registered write and release a cycle late, which errs by one node at most
  always_ff @(posedge clock) begin
    if (reset) begin
      free_count      <= 9'(FENCE_ENTRIES);
      release_pending <= 1'b0;
    end else begin
      free_count      <= free_count + 9'(release_pending) - 9'(write_pending);
      release_pending <= release_valid;
    end
  end

endmodule
