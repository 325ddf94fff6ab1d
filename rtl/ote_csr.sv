module ote_csr
  import ote_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   cfg_clk,
  input  logic                   csr_reset,
  input  logic                   phase,

  // axi4-lite write
  input  logic                   csr_awvalid,
  output logic                   csr_awready,
  input  logic [11:2]            csr_awaddr,
  input  logic                   csr_wvalid,
  output logic                   csr_wready,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_bvalid,
  input  logic                   csr_bready,
  output logic [1:0]             csr_bresp,

  // axi4-lite read
  input  logic                   csr_arvalid,
  output logic                   csr_arready,
  input  logic [11:2]            csr_araddr,
  output logic                   csr_rvalid,
  input  logic                   csr_rready,
  output logic [31:0]            csr_rdata,
  output logic [1:0]             csr_rresp,
  output logic                   csr_irq,

  // register values
  output logic                   ctrl_enable,
  output logic                   ctrl_controller_id,
  output logic                   ctrl_migrate_enable,
  output logic [5:0]             migrate_threshold,
  output logic [15:0]            pull_timeout,
  output logic [15:0]            grant_timeout,
  output logic [15:0]            request_timeout,
  output logic [1:0]             init_pattern,

  // commands
  output logic                   init_start,
  input  logic                   init_busy,
  output logic                   xfer_resolve_valid,
  output logic [EXTENT_BITS-1:0] xfer_resolve_extent,
  output logic                   partner_reset,

  // directory access
  output logic                   dir_request_valid,
  input  logic                   dir_request_ready,
  output op_kind_t               dir_request_kind,
  output logic [EXTENT_BITS-1:0] dir_request_extent,
  output dir_entry_t             dir_request_data,
  output logic [31:0]            dir_request_raw,
  output logic [31:0]            dir_request_mask,
  input  logic                   dir_reply_valid,
  input  dir_entry_t             dir_reply_data,
  input  logic [31:0]            dir_reply_raw,

  // events
  input  logic [3:0]             count_host_cmds,
  input  logic [3:0]             count_writes_local,
  input  logic [3:0]             count_writes_forwarded,
  input  logic [3:0]             count_reads_local,
  input  logic [3:0]             count_reads_remote,
  input  logic [3:0]             count_pulls,
  input  logic [3:0]             count_grants,
  input  logic [3:0]             count_timeouts,
  input  logic [3:0]             count_protocol_errors,
  input  logic [3:0]             count_error_responses,
  input  logic [3:0]             count_ecc_corrected,
  input  logic                   ecc_uncorrectable,
  input  logic [EXTENT_BITS-1:0] ecc_uncorrectable_extent,
  input  logic                   pull_failed,
  input  logic                   grant_failed,
  input  logic                   failed_valid,
  input  logic [EXTENT_BITS-1:0] failed_extent,
  input  logic                   failed_next_valid,
  input  logic [EXTENT_BITS-1:0] failed_next_extent,
  input  logic                   request_timed_out
);

  localparam logic [31:0] ID_VALUE = 32'h4D4F5445;

  // register map, word addresses
  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CTRL            = 10'h001;
  localparam logic [9:0] ADDR_STATUS          = 10'h002;
  localparam logic [9:0] ADDR_MIGRATE         = 10'h003;
  localparam logic [9:0] ADDR_PULL_TIMEOUT    = 10'h004;
  localparam logic [9:0] ADDR_GRANT_TIMEOUT   = 10'h005;
  localparam logic [9:0] ADDR_REQUEST_TIMEOUT = 10'h006;
  localparam logic [9:0] ADDR_INIT_PATTERN    = 10'h008;
  localparam logic [9:0] ADDR_INIT_START      = 10'h009;
  localparam logic [9:0] ADDR_DIR_ADDR        = 10'h00C;
  localparam logic [9:0] ADDR_DIR_DATA        = 10'h00D;
  localparam logic [9:0] ADDR_DIR_CMD         = 10'h00E;
  localparam logic [9:0] ADDR_DIR_RAW         = 10'h00F;
  localparam logic [9:0] ADDR_ERR_INJECT      = 10'h010;
  localparam logic [9:0] ADDR_ECC_STATUS      = 10'h011;
  localparam logic [9:0] ADDR_ECC_EXTENT      = 10'h012;
  localparam logic [9:0] ADDR_ECC_CORRECTED   = 10'h013;
  localparam logic [9:0] ADDR_IRQ_STATUS      = 10'h014;
  localparam logic [9:0] ADDR_IRQ_ENABLE      = 10'h015;
  localparam logic [9:0] ADDR_COUNTERS        = 10'h018;
  localparam logic [9:0] ADDR_XFER_FAILED     = 10'h024;
  localparam logic [9:0] ADDR_XFER_RESOLVE    = 10'h025;
  localparam logic [9:0] ADDR_PARTNER_RESET   = 10'h026;

  // counters from CNT_HOST_CMDS to CNT_ERROR_RESPONSES, then ECC_CORRECTED
  localparam int COUNTERS    = 11;
  localparam int ECC_COUNTER = 10;

  logic                   aw_held;
  logic                   w_held;
  logic                   do_write;
  logic                   write_blocked;
  logic [9:0]             write_word;
  logic [31:0]            write_data;
  logic                   write_valid;
  logic                   read_held;
  logic [9:0]             read_word;
  logic                   read_blocked;

  logic                   write_strobe;
  logic                   dir_busy;
  logic                   dir_read_pending;
  dir_entry_t             dir_data;
  logic [31:0]            dir_raw;
  logic [1:0]             ecc_status;
  logic [1:0]             ecc_status_next;
  logic [EXTENT_BITS-1:0] ecc_extent;
  logic [4:0]             irq_status;
  logic [4:0]             irq_status_next;
  logic [4:0]             irq_enable;
  logic [4:0]             irq_enable_next;
  logic [3:0]             increment [COUNTERS];
  logic [31:0]            counter [COUNTERS];
  logic [31:0]            read_value;
  logic                   resolved_valid;
  logic [EXTENT_BITS-1:0] resolved_extent;
  logic                   resolved_named;

  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

  // write handshake
  // data is taken only after the address, and not for a directory register while an access is busy,
  // so a write that holds both can always complete. under csr_reset it still does, and only its
  // response is dropped.
  assign write_blocked = dir_busy & (write_word >= ADDR_DIR_ADDR) & (write_word <= ADDR_ERR_INJECT);
  assign do_write      = aw_held & w_held & (~csr_bvalid | csr_bready | csr_reset);

  always_ff @(posedge cfg_clk) begin
    if (csr_awvalid && csr_awready) begin
      write_word <= csr_awaddr;
    end
    if (csr_wvalid && csr_wready) begin
      write_data <= csr_wdata;
    end
    write_valid <= do_write;
  end

  always_ff @(posedge cfg_clk) begin
    if (csr_reset) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_bvalid  <= 1'b0;
    end else begin
      if (csr_awvalid && csr_awready) begin
        aw_held     <= 1'b1;
        csr_awready <= 1'b0;
      end else if (do_write || !aw_held) begin
        aw_held     <= 1'b0;
        csr_awready <= 1'b1;
      end
      if (csr_wvalid && csr_wready) begin
        w_held     <= 1'b1;
        csr_wready <= 1'b0;
      end else if (do_write) begin
        w_held <= 1'b0;
      end else begin
        csr_wready <= aw_held & ~w_held & ~write_blocked;
      end
      if (do_write) begin
        csr_bvalid <= 1'b1;
      end else if (csr_bready) begin
        csr_bvalid <= 1'b0;
      end
    end
  end

  // read handshake
  // a read of a directory register waits for a busy access to finish
  assign read_blocked = dir_busy & (read_word >= ADDR_DIR_ADDR) & (read_word <= ADDR_ERR_INJECT);

  always_ff @(posedge cfg_clk) begin
    if (csr_arvalid && csr_arready) begin
      read_word <= csr_araddr;
    end
    if (read_held && !read_blocked) begin
      csr_rdata <= read_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (csr_reset) begin
      read_held   <= 1'b0;
      csr_arready <= 1'b0;
      csr_rvalid  <= 1'b0;
    end else if (csr_arvalid && csr_arready) begin
      read_held   <= 1'b1;
      csr_arready <= 1'b0;
    end else if (read_held && !read_blocked) begin
      read_held  <= 1'b0;
      csr_rvalid <= 1'b1;
    end else if (csr_rvalid && csr_rready) begin
      csr_rvalid  <= 1'b0;
      csr_arready <= 1'b1;
    end else if (!csr_rvalid) begin
      csr_arready <= 1'b1;
    end
  end

  // interrupt, taken from the next state so that it falls with the clearing write
  always_ff @(posedge cfg_clk) begin
    csr_irq <= |(irq_status_next & irq_enable_next);
  end

  // core-side write strobe
  // write_valid lasts one cfg_clk cycle. qualified with phase it lasts exactly one core_clk cycle,
  // also in the longer cfg_clk period after rst_n.
  assign write_strobe = write_valid & phase;

  // control registers
  always_ff @(posedge clock) begin
    if (reset) begin
      ctrl_enable         <= 1'b0;
      ctrl_controller_id  <= 1'b0;
      ctrl_migrate_enable <= 1'b0;
      migrate_threshold   <= '0;
      pull_timeout        <= '0;
      grant_timeout       <= '0;
      request_timeout     <= '0;
      init_pattern        <= '0;
    end else if (write_strobe) begin
      case (write_word)
        ADDR_CTRL: begin
          ctrl_enable         <= write_data[0];
          ctrl_controller_id  <= write_data[1];
          ctrl_migrate_enable <= write_data[2];
        end
        ADDR_MIGRATE: begin
          migrate_threshold <= write_data[5:0];
        end
        ADDR_PULL_TIMEOUT: begin
          pull_timeout <= write_data[15:0];
        end
        ADDR_GRANT_TIMEOUT: begin
          grant_timeout <= write_data[15:0];
        end
        ADDR_REQUEST_TIMEOUT: begin
          request_timeout <= write_data[15:0];
        end
        ADDR_INIT_PATTERN: begin
          init_pattern <= write_data[1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // command pulses
  always_ff @(posedge clock) begin
    if (reset) begin
      init_start         <= 1'b0;
      xfer_resolve_valid <= 1'b0;
      partner_reset      <= 1'b0;
    end else begin
      init_start         <= write_strobe && write_word == ADDR_INIT_START && write_data[0];
      xfer_resolve_valid <= write_strobe && write_word == ADDR_XFER_RESOLVE;
      partner_reset      <= write_strobe && write_word == ADDR_PARTNER_RESET && write_data[0];
    end
  end

  always_ff @(posedge clock) begin
    if (write_strobe && write_word == ADDR_XFER_RESOLVE) begin
      xfer_resolve_extent <= write_data[EXTENT_BITS-1:0];
    end
  end

  // directory access
  // the write handshake keeps the directory registers still while an access is busy, so the request
  // carries them without a copy
  always_ff @(posedge clock) begin
    if (reset) begin
      dir_request_extent <= '0;
      dir_data           <= '0;
      dir_raw            <= '0;
    end else begin
      if (write_strobe && write_word == ADDR_DIR_ADDR) begin
        dir_request_extent <= write_data[EXTENT_BITS-1:0];
      end
      if (write_strobe && write_word == ADDR_DIR_DATA) begin
        dir_data <= write_data[25:0];
      end else if (dir_reply_valid && dir_read_pending) begin
        dir_data <= dir_reply_data;
      end
      if (write_strobe && write_word == ADDR_DIR_RAW) begin
        dir_raw <= write_data;
      end else if (dir_reply_valid && dir_read_pending) begin
        dir_raw <= dir_reply_raw;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (write_strobe && write_word == ADDR_ERR_INJECT) begin
      dir_request_mask <= write_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      dir_busy          <= 1'b0;
      dir_read_pending  <= 1'b0;
      dir_request_valid <= 1'b0;
      dir_request_kind  <= OP_DIR_READ;
    end else if (write_strobe && write_word == ADDR_DIR_CMD && write_data[1:0] != 2'd0) begin
      dir_busy          <= 1'b1;
      dir_read_pending  <= write_data[1:0] == 2'd1;
      dir_request_valid <= 1'b1;
      case (write_data[1:0])
        2'd1: dir_request_kind <= OP_DIR_READ;
        2'd2: dir_request_kind <= OP_DIR_WRITE;
        default: dir_request_kind <= OP_DIR_RAW;
      endcase
    end else if (write_strobe && write_word == ADDR_ERR_INJECT) begin
      dir_busy          <= 1'b1;
      dir_read_pending  <= 1'b0;
      dir_request_valid <= 1'b1;
      dir_request_kind  <= OP_DIR_INJECT;
    end else begin
      if (dir_request_ready) begin
        dir_request_valid <= 1'b0;
      end
      if (dir_reply_valid) begin
        dir_busy         <= 1'b0;
        dir_read_pending <= 1'b0;
      end
    end
  end

  assign dir_request_data = dir_data;
  assign dir_request_raw  = dir_raw;

  // status and interrupt registers
  // an event in the cycle of a clearing write still sets its bit
  always_comb begin
    ecc_status_next = ecc_status;
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (write_strobe && write_word == ADDR_ECC_STATUS) begin
      ecc_status_next = ecc_status & ~write_data[1:0];
    end
    if (write_strobe && write_word == ADDR_IRQ_STATUS) begin
      irq_status_next = irq_status & ~write_data[4:0];
    end
    if (write_strobe && write_word == ADDR_IRQ_ENABLE) begin
      irq_enable_next = write_data[4:0];
    end
    ecc_status_next[0] = ecc_status_next[0] | (count_ecc_corrected != 4'd0);
    ecc_status_next[1] = ecc_status_next[1] | ecc_uncorrectable;
    irq_status_next[0] = irq_status_next[0] | ecc_uncorrectable;
    irq_status_next[1] = irq_status_next[1] | pull_failed;
    irq_status_next[2] = irq_status_next[2] | grant_failed;
    irq_status_next[3] = irq_status_next[3] | request_timed_out;
    irq_status_next[4] = irq_status_next[4] | (count_protocol_errors != 4'd0);
    if (reset) begin
      ecc_status_next = '0;
      irq_status_next = '0;
      irq_enable_next = '0;
    end
  end

  always_ff @(posedge clock) begin
    ecc_status <= ecc_status_next;
    irq_status <= irq_status_next;
    irq_enable <= irq_enable_next;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ecc_extent <= '0;
    end else if (ecc_uncorrectable) begin
      ecc_extent <= ecc_uncorrectable_extent;
    end
  end

  // failed transfers
  // a resolve of the named extent shows the next failed transfer at once, until the engine names it
  always_ff @(posedge clock) begin
    if (reset) begin
      resolved_valid <= 1'b0;
    end else if (write_strobe && write_word == ADDR_XFER_RESOLVE) begin
      resolved_valid <= 1'b1;
    end else if (!resolved_named) begin
      resolved_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (write_strobe && write_word == ADDR_XFER_RESOLVE) begin
      resolved_extent <= write_data[EXTENT_BITS-1:0];
    end
  end

  assign resolved_named = resolved_valid & failed_valid & (failed_extent == resolved_extent);

  // event counters
  assign increment[0]           = count_host_cmds;
  assign increment[1]           = count_writes_local;
  assign increment[2]           = count_writes_forwarded;
  assign increment[3]           = count_reads_local;
  assign increment[4]           = count_reads_remote;
  assign increment[5]           = count_pulls;
  assign increment[6]           = count_grants;
  assign increment[7]           = count_timeouts;
  assign increment[8]           = count_protocol_errors;
  assign increment[9]           = count_error_responses;
  assign increment[ECC_COUNTER] = count_ecc_corrected;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clock) begin
      if (reset) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CTRL:            read_value[2:0] = {ctrl_migrate_enable, ctrl_controller_id, ctrl_enable};
      ADDR_STATUS:          read_value[2:0] = {dir_busy, init_busy, ctrl_enable};
      ADDR_MIGRATE:         read_value[5:0] = migrate_threshold;
      ADDR_PULL_TIMEOUT:    read_value[15:0] = pull_timeout;
      ADDR_GRANT_TIMEOUT:   read_value[15:0] = grant_timeout;
      ADDR_REQUEST_TIMEOUT: read_value[15:0] = request_timeout;
      ADDR_INIT_PATTERN:    read_value[1:0] = init_pattern;
      ADDR_DIR_ADDR:        read_value[EXTENT_BITS-1:0] = dir_request_extent;
      ADDR_DIR_DATA:        read_value[25:0] = dir_data;
      ADDR_DIR_RAW:         read_value = dir_raw;
      ADDR_ECC_STATUS:      read_value[1:0] = ecc_status;
      ADDR_ECC_EXTENT:      read_value[EXTENT_BITS-1:0] = ecc_extent;
      ADDR_ECC_CORRECTED:   read_value = counter[ECC_COUNTER];
      ADDR_IRQ_STATUS:      read_value[4:0] = irq_status;
      ADDR_IRQ_ENABLE:      read_value[4:0] = irq_enable;
      ADDR_XFER_FAILED:     read_value = resolved_named ? {failed_next_valid, 18'd0, failed_next_extent}
                                                        : {failed_valid, 18'd0, failed_extent};
      ADDR_COUNTERS:        read_value = counter[0];
      ADDR_COUNTERS + 10'd1: read_value = counter[1];
      ADDR_COUNTERS + 10'd2: read_value = counter[2];
      ADDR_COUNTERS + 10'd3: read_value = counter[3];
      ADDR_COUNTERS + 10'd4: read_value = counter[4];
      ADDR_COUNTERS + 10'd5: read_value = counter[5];
      ADDR_COUNTERS + 10'd6: read_value = counter[6];
      ADDR_COUNTERS + 10'd7: read_value = counter[7];
      ADDR_COUNTERS + 10'd8: read_value = counter[8];
      ADDR_COUNTERS + 10'd9: read_value = counter[9];
      default: begin
      end
    endcase
  end

endmodule
