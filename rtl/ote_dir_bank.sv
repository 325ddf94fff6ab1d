module ote_dir_bank
  import ote_pkg::*;
  import ote_secded::*;
#(
  parameter int FENCE_LISTS = 64
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   phase,
  input  logic                   controller_id,
  input  logic                   pull_enable,
  input  logic [5:0]             pull_threshold,
  input  logic [1:0]             init_pattern,
  input  logic [31:0]            dir_value,

  input  logic                   op_valid,
  output logic                   op_ready,
  input  bank_op_t               op,

  input  logic [FENCE_LISTS-1:0] fence_nonempty,
  input  logic                   fence_taken,
  input  logic                   fence_hold,

  output logic                   decision_valid,
  input  logic                   decision_ready,
  output bank_decision_t         decision,

  output logic                   ecc_valid,
  output logic [3:0]             ecc_corrected,
  output logic [3:0]             ecc_uncorrectable,
  output logic [7:0]             ecc_word
);

  logic           issue;
  logic           reading;
  logic           decide;
  logic           raw_write;
  logic           held_valid;
  bank_op_t       held;
  logic [1:0]     held_entry;
  logic [127:0]   macro_read_data;
  secded_result_t decoded [4];

  logic [127:0]   read_word;
  logic [3:0]     read_corrected;
  logic [3:0]     read_uncorrectable;
  logic [31:0]    read_raw;
  logic           bypass;
  logic [127:0]   fence_lists;
  logic [3:0]     fence_count;
  logic           fence_busy;

  logic           write_pending;
  logic [7:0]     write_address;
  logic [127:0]   write_word;
  logic [3:0]     write_uncorrectable;
  dir_entry_t     write_own_data;
  logic           write_own_encode;
  logic [1:0]     write_own_entry;
  logic [31:0]    write_own_codeword;
  logic [127:0]   written_word;
  logic [31:0]    written_entry [4];
  logic           own_from_data;

  logic [127:0]   entry_word;
  logic [3:0]     entry_corrected;
  logic [3:0]     entry_uncorrectable;
  logic [31:0]    own_codeword;
  logic [31:0]    own_stored;
  logic [31:0]    own_raw;
  logic           own_uncorrectable;
  dir_entry_t     current;
  logic           invalid;
  logic           stable;
  logic           settled;
  logic           owned;
  logic           acting;
  logic           overwrite;
  logic [7:0]     inflight_up;
  logic [7:0]     inflight_down;
  logic [5:0]     forward_up;
  dir_entry_t     init_entry;
  logic [31:0]    init_codeword;

  dir_entry_t     next_entry;
  outcome_t       outcome;
  logic           pull_candidate;
  logic           keep_raw;
  logic [31:0]    raw_value;
  logic [3:0]     take_new;
  logic [3:0]     report;
  logic [127:0]   next_word;
  logic [31:0]    next_entry_word [4];
  logic [3:0]     next_uncorrectable;

  bank_op_t       decision_op;
  outcome_t       decision_outcome;
  logic           decision_pull_candidate;
  logic           decision_uncorrectable;
  logic [31:0]    decision_raw;

  // Entries are picked by case and words assembled by concatenation, because Yosys built the
  // variable part-selects of this file wrongly and an access damaged the other entries of its word.
  function automatic logic [31:0] word_entry(input logic [127:0] word, input logic [1:0] index);
    case (index)
      2'd0:    return word[31:0];
      2'd1:    return word[63:32];
      2'd2:    return word[95:64];
      default: return word[127:96];
    endcase
  endfunction

  // read and decide on even cycles, write on odd cycles
  assign decide    = held_valid & ~phase & ~decision_valid;
  assign raw_write = (held.kind == OP_DIR_RAW) | (held.kind == OP_DIR_INJECT);
  assign issue     = op_valid & op_ready;

  // the operation after a raw write reads the macro only once that write has landed, because the
  // bypass takes every entry of the write register as clean or flagged uncorrectable
  assign op_ready = ~phase & (~held_valid | decide) & ~(decide & raw_write);

  always_ff @(posedge clock) begin
    if (reset) begin
      reading       <= 1'b0;
      held_valid    <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      reading       <= issue;
      held_valid    <= issue | (held_valid & ~decide);
      write_pending <= decide;
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      held <= op;
    end
  end

  assign held_entry = held.extent[4:3];

  // macro
  ote_sram_256x128 u_ram (
    .clock      (clock),
    .enable     (issue | write_pending),
    .write      (write_pending),
    .address    (write_pending ? write_address : op.extent[12:5]),
    .write_data (written_word),
    .read_data  (macro_read_data)
  );

  // read data decoded beside the macro
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      decoded[j] = secded_decode(macro_read_data[32*j +: 32]);
    end
  end

  always_ff @(posedge clock) begin
    if (reading) begin
      read_word          <= {decoded[3].codeword, decoded[2].codeword, decoded[1].codeword, decoded[0].codeword};
      read_corrected     <= {decoded[3].corrected, decoded[2].corrected, decoded[1].corrected, decoded[0].corrected};
      read_uncorrectable <= {decoded[3].uncorrectable, decoded[2].uncorrectable, decoded[1].uncorrectable,
                             decoded[0].uncorrectable};
      read_raw      <= word_entry(macro_read_data, held_entry);
      bypass        <= write_pending & (write_address == held.extent[12:5]);
      own_from_data <= write_pending & (write_address == held.extent[12:5])
                     & write_own_encode & (write_own_entry == held_entry);
    end
  end

  // fence lists, sampled a cycle ahead of the decision
  assign fence_lists = 128'(fence_nonempty);

  always_ff @(posedge clock) begin
    if (reset) begin
      fence_count <= '0;
    end else begin
      fence_count <= fence_count + 4'(decide & (outcome == DO_FENCE)) - 4'(fence_taken);
    end
  end

  always_ff @(posedge clock) begin
    fence_busy <= (fence_count != 4'd0) | fence_lists[held.entry];
  end

  // the own entry of an operation stays decoded in the write register and is encoded on its way
  // into the macro, which keeps the encoder out of the loop through the update bypass
  assign write_own_codeword = secded_encode(write_own_data);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      written_entry[j] = (write_own_encode && write_own_entry == 2'(j)) ? write_own_codeword
                                                                        : write_word[32*j +: 32];
    end
  end

  assign written_word = {written_entry[3], written_entry[2], written_entry[1], written_entry[0]};

  // update bypass
  assign entry_word          = bypass ? written_word : read_word;
  assign entry_uncorrectable = bypass ? write_uncorrectable : read_uncorrectable;
  assign entry_corrected     = bypass ? 4'b0000 : read_corrected;

  assign own_codeword      = word_entry(entry_word, held_entry);
  assign own_stored        = bypass ? word_entry(write_word, held_entry) : word_entry(read_word, held_entry);
  assign own_uncorrectable = entry_uncorrectable[held_entry];
  assign own_raw           = bypass ? own_codeword : read_raw;
  assign current           = own_from_data ? write_own_data : dir_entry_t'(secded_data(own_stored));

  // entry state
  assign invalid = current.state == ST_INVALID;
  assign stable  = current.state == ST_STABLE;
  assign owned   = current.owner == controller_id;
  // until the engine closes a failed transfer of the extent, a rewritten STABLE entry fences new
  // operations and starts no pull, as a transfer state does
  assign settled = stable & ~fence_hold;
  assign acting  = settled | held.released;

  assign overwrite = (held.kind == OP_DIR_WRITE) | raw_write | (held.kind == OP_INIT);

  assign inflight_up   = current.inflight + 8'd1;
  assign inflight_down = current.inflight - 8'd1;
  assign forward_up    = (&current.fwd_count) ? current.fwd_count : current.fwd_count + 6'd1;

  always_comb begin
    init_entry       = '0;
    init_entry.state = ST_STABLE;
    init_entry.owner = init_pattern[1] ? held.extent[0] ^ init_pattern[0] : init_pattern[0];
  end

  assign init_codeword = secded_encode(init_entry);

  // decide and modify
  always_comb begin
    next_entry     = current;
    outcome        = DO_NOTHING;
    pull_candidate = 1'b0;
    keep_raw       = 1'b0;
    raw_value      = own_raw;
    if (own_uncorrectable && !overwrite) begin
      keep_raw = 1'b1;
      outcome  = (held.kind == OP_DIR_READ) ? DO_DIR_REPLY : DO_ERROR;
    end else if (held.error) begin
      outcome = DO_ERROR;
    end else begin
      case (held.kind)
        OP_HOST_WRITE: begin
          if (invalid) begin
            outcome = DO_ERROR;
          end else if (!acting) begin
            outcome = DO_FENCE;
          end else if (owned) begin
            next_entry.inflight = inflight_up;
            outcome             = DO_DRAM_WRITE;
          end else begin
            next_entry.fwd_count = forward_up;
            outcome              = DO_WR_FWD;
            pull_candidate       = settled & pull_enable & (current.fwd_count >= pull_threshold);
          end
        end
        OP_HOST_READ: begin
          if (invalid) begin
            outcome = DO_ERROR;
          end else if (!acting) begin
            outcome = DO_FENCE;
          end else if (owned) begin
            outcome = DO_DRAM_READ;
          end else begin
            outcome = DO_RD_REQ;
          end
        end
        OP_PART_WRITE: begin
          if (invalid) begin
            outcome = DO_ERROR;
          end else if (!acting) begin
            outcome = DO_FENCE;
          end else if (owned) begin
            next_entry.inflight = inflight_up;
            outcome             = DO_DRAM_WRITE;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_PART_READ: begin
          if (invalid) begin
            outcome = DO_ERROR;
          end else if (!acting) begin
            outcome = DO_FENCE;
          end else if (owned) begin
            outcome = DO_DRAM_READ;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_PART_REQ: begin
          if (invalid) begin
            outcome = DO_ERROR;
          end else if (!acting) begin
            outcome = DO_FENCE;
          end else if (owned) begin
            next_entry.state = ST_GRANTING;
            outcome          = DO_GRANT;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_PULL_BEGIN: begin
          if (settled && !owned) begin
            next_entry.state = ST_PULLING;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_GRANT_COMMIT: begin
          if (current.state == ST_PULLING) begin
            next_entry.owner     = controller_id;
            next_entry.epoch     = held.epoch + 8'd1;
            next_entry.state     = ST_INVALIDATING;
            next_entry.inflight  = '0;
            next_entry.fwd_count = '0;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_INV_APPLY: begin
          if (current.state == ST_GRANTING) begin
            next_entry.owner     = ~controller_id;
            next_entry.epoch     = held.epoch;
            next_entry.state     = ST_RELEASING;
            next_entry.inflight  = '0;
            next_entry.fwd_count = '0;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_ACK_APPLY: begin
          if (current.state == ST_INVALIDATING) begin
            next_entry.state = ST_RELEASING;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_CLOSE: begin
          // a released close ends a grant context whose REQ was refused, which never wrote the entry
          if (fence_busy || !(held.released || current.state == ST_RELEASING || stable)) begin
            outcome = DO_REFUSED;
          end else if (!held.released) begin
            next_entry.state = ST_STABLE;
          end
        end
        OP_FAIL: begin
          if (!invalid) begin
            next_entry.state = ST_FAILED;
          end else begin
            outcome = DO_REFUSED;
          end
        end
        OP_WRITE_DONE: begin
          if (current.inflight != 8'd0) begin
            next_entry.inflight = inflight_down;
          end
        end
        OP_DIR_READ: begin
          outcome = DO_DIR_REPLY;
        end
        OP_DIR_WRITE: begin
          next_entry = dir_entry_t'(dir_value[25:0]);
          outcome    = DO_DIR_REPLY;
        end
        OP_DIR_RAW: begin
          keep_raw  = 1'b1;
          raw_value = dir_value;
          outcome   = DO_DIR_REPLY;
        end
        OP_DIR_INJECT: begin
          keep_raw  = 1'b1;
          raw_value = own_raw ^ dir_value;
          outcome   = DO_DIR_REPLY;
        end
        OP_INIT: begin
          next_entry = init_entry;
        end
        default: begin
          outcome = DO_ERROR;
        end
      endcase
    end
  end

  // merge into the write register
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      take_new[j] = (held.kind == OP_INIT) | (held_entry == 2'(j));
      report[j]   = (held.kind != OP_INIT) & ~(take_new[j] & overwrite);
      next_uncorrectable[j] = take_new[j] ? own_uncorrectable & ~overwrite : entry_uncorrectable[j];
      if (held.kind == OP_INIT) begin
        next_entry_word[j] = init_codeword;
      end else if (take_new[j]) begin
        next_entry_word[j] = raw_value;
      end else begin
        next_entry_word[j] = entry_word[32*j +: 32];
      end
    end
  end

  assign next_word = {next_entry_word[3], next_entry_word[2], next_entry_word[1], next_entry_word[0]};

  always_ff @(posedge clock) begin
    if (decide) begin
      write_word          <= next_word;
      write_uncorrectable <= next_uncorrectable;
      write_own_data      <= next_entry;
      write_own_encode    <= ~keep_raw & (held.kind != OP_INIT);
      write_own_entry     <= held_entry;
      write_address       <= held.extent[12:5];
    end
  end

  // decision
  always_ff @(posedge clock) begin
    if (reset) begin
      decision_valid <= 1'b0;
      ecc_valid      <= 1'b0;
    end else begin
      decision_valid <= decide | (decision_valid & ~decision_ready);
      ecc_valid      <= decide & (|(report & (entry_corrected | entry_uncorrectable)));
    end
  end

  always_ff @(posedge clock) begin
    if (decide) begin
      decision_op             <= held;
      decision_outcome        <= outcome;
      decision_pull_candidate <= pull_candidate;
      decision_uncorrectable  <= own_uncorrectable;
      decision_raw            <= own_raw;
      ecc_corrected           <= report & entry_corrected;
      ecc_uncorrectable       <= report & entry_uncorrectable;
    end
  end

  // the decided entry is taken from the write register, because an operation that keeps the raw
  // word leaves next_entry at the entry as it was read
  assign ecc_word = write_address;
  assign decision = '{
    op:             decision_op,
    outcome:        decision_outcome,
    entry:          write_own_data,
    pull_candidate: decision_pull_candidate,
    uncorrectable:  decision_uncorrectable,
    raw:            decision_raw
  };

endmodule
