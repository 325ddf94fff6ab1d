module ote_cmd_router
  import ote_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,

  // configuration
  input  logic                   enable,
  input  logic                   controller_id,
  input  logic                   migrate_enable,
  input  logic [5:0]             migrate_threshold,
  input  logic [1:0]             init_pattern,
  input  logic                   init_start,
  output logic                   init_busy,

  // host commands
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [1:0]             cmd_op,
  input  logic [27:0]            cmd_addr,
  input  logic [3:0]             cmd_beats,
  input  logic [7:0]             cmd_tag,
  output logic                   count_host_cmd,

  // staging allocation
  input  logic                   alloc_valid,
  input  logic [7:0]             alloc_granule,
  input  logic [1:0]             alloc_bank,
  output logic                   alloc_take,
  output logic [3:0]             alloc_beats,

  // host write responses sent
  input  logic                   write_response_sent,

  // engine operations
  input  logic                   engine_op_valid,
  output logic                   engine_op_ready,
  input  bank_op_t               engine_op,

  // write credits given back by the dispatcher
  input  logic [1:0]             write_credit_return,

  // dram write completions
  input  logic                   done_valid,
  output logic                   done_ready,
  input  logic [12:0]            done_extent,

  // directory access
  input  logic                   dir_request_valid,
  output logic                   dir_request_ready,
  input  op_kind_t               dir_request_kind,
  input  logic [12:0]            dir_request_extent,
  input  dir_entry_t             dir_request_data,
  input  logic [31:0]            dir_request_raw,
  input  logic [31:0]            dir_request_mask,

  // bank queues
  output logic [BANKS-1:0]       bank_op_valid,
  input  logic [BANKS-1:0]       bank_op_ready,
  output bank_op_t [BANKS-1:0]   bank_op,

  // bank settings
  output logic                   bank_phase,
  output logic                   bank_controller_id,
  output logic                   bank_pull_enable,
  output logic [5:0]             bank_pull_threshold,
  output logic [1:0]             bank_init_pattern,
  output logic [31:0]            bank_dir_value
);

  logic                 enabled;
  logic [BANKS-1:0]     queue_ready;
  logic [BANKS-1:0]     queue_push;
  bank_op_t             queue_data [BANKS];
  bank_op_t             queue_out [BANKS];

  logic                 sweep_active;
  logic                 sweep_pending;
  logic [7:0]           sweep_word;
  logic [BANKS-1:0]     sweep_taken;
  logic [BANKS-1:0]     sweep_push;
  logic                 sweep_word_done;

  logic [2:0]           host_bank;
  logic                 host_write;
  logic                 host_line_error;
  logic                 host_reserved;
  logic [7:0]           write_count;
  logic                 write_limit;
  logic                 host_push;
  bank_op_t             host_op;

  logic [4:0]           write_credits;
  logic [4:0]           write_credits_next;
  logic                 host_credit;
  logic                 engine_credit;
  logic                 engine_write;
  logic                 engine_credit_take;

  logic [2:0]           system_fits;
  logic [2:0]           system_select;
  logic [1:0]           system_last;
  logic [1:0]           system_first;
  logic [1:0]           system_second;
  logic                 system_push;
  bank_op_t             system_op;
  bank_op_t             done_op;
  bank_op_t             dir_op;

  // bank queues
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    ote_fifo #(
      .WIDTH ($bits(bank_op_t)),
      .DEPTH (2)
    ) u_queue (
      .clock     (clock),
      .reset     (reset),
      .in_valid  (queue_push[b]),
      .in_ready  (queue_ready[b]),
      .in_data   (queue_data[b]),
      .out_valid (bank_op_valid[b]),
      .out_ready (bank_op_ready[b]),
      .out_data  (queue_out[b])
    );
  end

  // extent bits [2:0] of every operation in queue b equal b, so they are not stored
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_op[b]             = queue_out[b];
      bank_op[b].extent[2:0] = 3'(b);
    end
  end

  // settings, registered on their way to the banks
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_phase <= 1'b0;
      enabled    <= 1'b0;
    end else begin
      bank_phase <= ~bank_phase;
      enabled    <= enable;
    end
  end

  always_ff @(posedge clock) begin
    bank_controller_id  <= controller_id;
    bank_pull_enable    <= migrate_enable & (migrate_threshold != 6'd0);
    bank_pull_threshold <= migrate_threshold - 6'd1;
    case (dir_request_kind)
      OP_DIR_WRITE: bank_dir_value <= 32'(dir_request_data);
      OP_DIR_RAW:   bank_dir_value <= dir_request_raw;
      default:      bank_dir_value <= dir_request_mask;
    endcase
  end

  // initialization sweep, one word of every bank at a time
  assign sweep_push      = {BANKS{sweep_active}} & ~sweep_taken & queue_ready;
  assign sweep_word_done = &(sweep_taken | sweep_push);
  assign init_busy       = sweep_active | sweep_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_active  <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_word    <= '0;
      sweep_taken   <= '0;
    end else begin
      if (init_start) begin
        sweep_pending <= 1'b1;
      end
      if (sweep_active) begin
        sweep_taken <= sweep_word_done ? '0 : sweep_taken | sweep_push;
        if (sweep_word_done) begin
          sweep_word <= sweep_word + 8'd1;
          if (sweep_word == 8'd255) begin
            sweep_active <= 1'b0;
          end
        end
      end else if (sweep_pending) begin
        sweep_active  <= 1'b1;
        sweep_pending <= init_start;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (~sweep_active & sweep_pending) begin
      bank_init_pattern <= init_pattern;
    end
  end

  // host command decode; a reserved op completes as a failed read
  assign host_bank       = cmd_addr[17:15];
  assign host_write      = cmd_op == HOST_WRITE;
  assign host_reserved   = cmd_op[1];
  assign host_line_error = ({1'b0, cmd_addr[3:0]} + {1'b0, cmd_beats}) > 5'd15;

  always_comb begin
    host_op            = '0;
    host_op.kind       = host_write ? OP_HOST_WRITE : OP_HOST_READ;
    host_op.error      = host_reserved | host_line_error;
    host_op.extent     = cmd_addr[27:15];
    host_op.offset     = cmd_addr[14:0];
    host_op.beats      = cmd_beats;
    host_op.tag        = cmd_tag;
    host_op.granule    = alloc_granule;
    host_op.start_bank = alloc_bank;
  end

  // host writes without their response; the limit stops reads too, so that the host port's
  // registered ready never depends on the op of the waiting command
  assign write_limit = write_count >= 8'(HOST_COMMAND_LIMIT);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 8'(alloc_take) - 8'(write_response_sent);
    end
  end

  // write credits
  // An operation that can become a DRAM write enters a bank queue only with a credit, which stands for
  // a place in the dispatcher's write queue. Its decision therefore never waits for the write table,
  // and the OP_WRITE_DONE that frees a table entry never waits behind it. The engine may take the
  // last credit and the host only the others, so that both can take one in the same cycle.
  assign engine_write       = (engine_op.kind == OP_HOST_WRITE) | (engine_op.kind == OP_PART_WRITE);
  assign engine_credit_take = engine_op_ready & engine_write;
  assign write_credits_next = write_credits - 5'(alloc_take) - 5'(engine_credit_take)
                            + 5'(write_credit_return[0]) + 5'(write_credit_return[1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_credits <= 5'(WRITE_QUEUE_DEPTH);
      host_credit   <= 1'b1;
      engine_credit <= 1'b1;
    end else begin
      write_credits <= write_credits_next;
      host_credit   <= write_credits_next > 5'd1;
      engine_credit <= write_credits_next != 5'd0;
    end
  end

  // system operations, one a cycle, the engine, completions and directory access in turn
  assign system_fits[0] = ~init_busy & engine_op_valid & queue_ready[engine_op.extent[2:0]]
                        & (~engine_write | engine_credit);
  assign system_fits[1] = ~init_busy & done_valid & queue_ready[done_extent[2:0]];
  assign system_fits[2] = ~init_busy & dir_request_valid & queue_ready[dir_request_extent[2:0]];

  assign system_first  = (system_last == 2'd2) ? 2'd0 : system_last + 2'd1;
  assign system_second = (system_first == 2'd2) ? 2'd0 : system_first + 2'd1;

  always_comb begin
    system_select = '0;
    if (system_fits[system_first]) begin
      system_select[system_first] = 1'b1;
    end else if (system_fits[system_second]) begin
      system_select[system_second] = 1'b1;
    end else if (system_fits[system_last]) begin
      system_select[system_last] = 1'b1;
    end
  end

  assign system_push       = |system_select;
  assign engine_op_ready   = system_select[0];
  assign done_ready        = system_select[1];
  assign dir_request_ready = system_select[2];

  always_ff @(posedge clock) begin
    if (reset) begin
      system_last <= 2'd2;
    end else if (system_push) begin
      system_last <= system_select[2] ? 2'd2 : {1'b0, system_select[1]};
    end
  end

  always_comb begin
    done_op        = '0;
    done_op.kind   = OP_WRITE_DONE;
    done_op.extent = done_extent;
    dir_op         = '0;
    dir_op.kind    = dir_request_kind;
    dir_op.extent  = dir_request_extent;
    if (system_select[0]) begin
      system_op = engine_op;
    end else if (system_select[1]) begin
      system_op = done_op;
    end else begin
      system_op = dir_op;
    end
  end

  // host command acceptance; a bank that takes a system operation in this cycle stalls the host
  assign cmd_ready = enabled & ~init_busy & ~write_limit & queue_ready[host_bank]
                   & ~(system_push & (system_op.extent[2:0] == host_bank))
                   & (~host_write | (alloc_valid & host_credit));
  assign host_push   = cmd_valid & cmd_ready;
  assign alloc_take  = host_push & host_write;
  assign alloc_beats = cmd_beats;

  always_ff @(posedge clock) begin
    if (reset) begin
      count_host_cmd <= 1'b0;
    end else begin
      count_host_cmd <= host_push;
    end
  end

  // queue inputs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_push[b] = sweep_push[b]
                    | (system_push & (system_op.extent[2:0] == 3'(b)))
                    | (host_push & (host_bank == 3'(b)));
      if (sweep_active) begin
        queue_data[b]        = '0;
        queue_data[b].kind   = OP_INIT;
        queue_data[b].extent = {sweep_word, 2'b00, 3'(b)};
      end else if (system_push && system_op.extent[2:0] == 3'(b)) begin
        queue_data[b] = system_op;
      end else begin
        queue_data[b] = host_op;
      end
    end
  end

endmodule
