module ote_xfer_request_table #(
  parameter int ENTRIES = 8,
  parameter bit READS   = 1'b0
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               scan_en,

  // timer
  input  logic               tick,
  input  logic [15:0]        tick_next,
  input  logic [15:0]        deadline,
  input  logic               timer_on,

  // allocation, and the timer armed when the message leaves for the link
  input  logic               arm,
  input  logic [4:0]         arm_index,
  input  logic               allocate,
  input  logic [4:0]         allocate_index,
  input  logic [7:0]         allocate_tag,
  input  logic [3:0]         allocate_beats,
  output logic [ENTRIES-1:0] free_entries,

  // the message's header at the link pins
  input  logic               sent,
  input  logic [4:0]         sent_index,

  // WR_ACK or RD_DATA
  input  logic               response_valid,
  input  logic [7:0]         response_tag,
  input  logic               response_err,
  output logic               response_unexpected,

  input  logic               partner_reset,

  // host completions
  output logic               done_valid,
  input  logic               done_ready,
  output logic               done_read_out,
  output logic [7:0]         done_tag,
  output logic               done_err,
  output logic [4:0]         done_index,
  output logic [3:0]         done_beats,
  output logic               done_timed_out,

  // read slots to give back to the transfer buffer
  output logic [ENTRIES-1:0] release_pending,
  input  logic [ENTRIES-1:0] released
);

  typedef enum logic [2:0] {
    REQUEST_FREE    = 3'd0,
    REQUEST_WAIT    = 3'd1,
    REQUEST_REPORT  = 3'd2,
    REQUEST_LATE    = 3'd3,
    REQUEST_DATA    = 3'd4,
    REQUEST_RELEASE = 3'd5
  } request_state_t;

  // where an entry goes once its completion has been sent
  typedef enum logic [1:0] {
    AFTER_FREE    = 2'd0,
    AFTER_LATE    = 2'd1,
    AFTER_RELEASE = 2'd2
  } after_t;

  localparam after_t AFTER_ANSWER = READS ? AFTER_RELEASE : AFTER_FREE;

  request_state_t state [ENTRIES];
  request_state_t state_next [ENTRIES];
  after_t         after [ENTRIES];
  after_t         after_next [ENTRIES];
  logic           err [ENTRIES];
  logic           err_next [ENTRIES];
  logic           timed [ENTRIES];
  logic           timed_next [ENTRIES];
  logic           armed [ENTRIES];
  logic           header_sent [ENTRIES];
  logic           lost [ENTRIES];
  logic           partner_reset_late;
  logic [15:0]    entry_deadline [ENTRIES];
  logic [7:0]     entry_tag [ENTRIES];
  logic [3:0]     entry_beats [ENTRIES];

  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] pick;
  logic               load;
  logic [ENTRIES-1:0] answered;
  logic [ENTRIES-1:0] expected;
  logic               response_known;
  logic [4:0]         response_index;

  assign response_index = response_tag[4:0];
  assign response_known = (response_tag[7:5] == 3'd0) & (32'(response_index) < ENTRIES);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_entries[i]    = state[i] == REQUEST_FREE;
      pending[i]         = (state[i] == REQUEST_REPORT) | (state[i] == REQUEST_DATA);
      release_pending[i] = state[i] == REQUEST_RELEASE;
      answered[i]        = response_valid & response_known & (response_index == 5'(i));
      expected[i]        = (state[i] == REQUEST_WAIT) | (state[i] == REQUEST_LATE)
                         | ((state[i] == REQUEST_REPORT) & (after[i] == AFTER_LATE));
    end
  end

  assign response_unexpected = response_valid & ~(|(answered & expected));

  // completions in turn, through an output register; an entry moves on when its completion is loaded
  assign load = (~done_valid | done_ready) & (|pending);

  ote_xfer_arbiter #(
    .WIDTH (ENTRIES)
  ) u_done_pick (
    .clock   (clock),
    .reset   (reset),
    .request (pending),
    .advance (load),
    .grant   (pick)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else if (~done_valid | done_ready) begin
      done_valid <= |pending;
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      done_read_out  <= 1'b0;
      done_tag       <= '0;
      done_err       <= 1'b0;
      done_index     <= '0;
      done_beats     <= '0;
      done_timed_out <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pick[i]) begin
          done_read_out  <= state[i] == REQUEST_DATA;
          done_tag       <= entry_tag[i];
          done_err       <= err[i];
          done_index     <= 5'(i);
          done_beats     <= entry_beats[i];
          done_timed_out <= timed[i];
        end
      end
    end
  end

  // entries; a completion sent and a response in one cycle apply in that order
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      state_next[i] = state[i];
      after_next[i] = after[i];
      err_next[i]   = err[i];
      timed_next[i] = timed[i];

      if (load && pick[i]) begin
        case (state[i])
          REQUEST_REPORT: begin
            case (after[i])
              AFTER_LATE:    state_next[i] = REQUEST_LATE;
              AFTER_RELEASE: state_next[i] = REQUEST_RELEASE;
              default:       state_next[i] = REQUEST_FREE;
            endcase
          end
          default: begin
            state_next[i] = REQUEST_FREE;
          end
        endcase
      end

      // a partner reset alone ends every request whose header has left, as an answer with err would.
      // A request still in the engine or the link port keeps its entry and leaves later under its tag.
      // A header that started in the cycle of the write is reported a cycle after it, and is lost too
      lost[i] = (partner_reset & header_sent[i])
              | ((partner_reset | partner_reset_late) & sent & (sent_index == 5'(i)));

      if (answered[i] || lost[i]) begin
        case (state_next[i])
          REQUEST_WAIT: begin
            if (READS && answered[i] && !response_err) begin
              state_next[i] = REQUEST_DATA;
            end else begin
              state_next[i] = REQUEST_REPORT;
              after_next[i] = AFTER_ANSWER;
              err_next[i]   = ~answered[i] | response_err;
            end
          end
          // an answer after the deadline is discarded, and the timeout's completion stands
          REQUEST_REPORT: begin
            if (after_next[i] == AFTER_LATE) begin
              after_next[i] = AFTER_ANSWER;
            end
          end
          REQUEST_LATE: begin
            state_next[i] = READS ? REQUEST_RELEASE : REQUEST_FREE;
          end
          default: begin
          end
        endcase
      end

      if (state_next[i] == REQUEST_WAIT && tick && armed[i] && entry_deadline[i] == tick_next) begin
        state_next[i] = REQUEST_REPORT;
        after_next[i] = AFTER_LATE;
        err_next[i]   = 1'b1;
        timed_next[i] = 1'b1;
      end

      if (released[i] && state[i] == REQUEST_RELEASE) begin
        state_next[i] = REQUEST_FREE;
      end

      if (allocate && allocate_index == 5'(i)) begin
        state_next[i] = REQUEST_WAIT;
        err_next[i]   = 1'b0;
        timed_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      partner_reset_late <= 1'b0;
    end else begin
      partner_reset_late <= partner_reset;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        state[i]       <= REQUEST_FREE;
        armed[i]       <= 1'b0;
        header_sent[i] <= 1'b0;
      end else begin
        state[i] <= state_next[i];
        if (allocate && allocate_index == 5'(i)) begin
          armed[i] <= 1'b0;
        end else if (arm && arm_index == 5'(i)) begin
          armed[i] <= timer_on;
        end
        if (allocate && allocate_index == 5'(i)) begin
          header_sent[i] <= 1'b0;
        end else if (sent && sent_index == 5'(i)) begin
          header_sent[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      after[i] <= after_next[i];
      err[i]   <= err_next[i];
      timed[i] <= timed_next[i];
    end
  end

  // what an entry keeps from its allocation sits behind a clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        allocate_clock;
    logic        arm_clock;
    logic [15:0] deadline_row;
    logic [7:0]  tag_row;
    logic [3:0]  beats_row;

    ote_clock_gate u_allocate_gate (
      .clock       (clock),
      .enable      (allocate && allocate_index == 5'(i)),
      .scan_en     (scan_en),
      .gated_clock (allocate_clock)
    );

    ote_clock_gate u_arm_gate (
      .clock       (clock),
      .enable      (arm && arm_index == 5'(i)),
      .scan_en     (scan_en),
      .gated_clock (arm_clock)
    );

    always_ff @(posedge allocate_clock) begin
      tag_row   <= allocate_tag;
      beats_row <= allocate_beats;
    end

    always_ff @(posedge arm_clock) begin
      deadline_row <= deadline;
    end

    assign entry_deadline[i] = deadline_row;
    assign entry_tag[i]      = tag_row;
    assign entry_beats[i]    = beats_row;
  end

endmodule
