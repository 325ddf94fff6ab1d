module ote_host_port
  import ote_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         enable,

  // host pins
  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [1:0]   host_cmd_op,
  input  logic [27:0]  host_cmd_addr,
  input  logic [3:0]   host_cmd_beats,
  input  logic [7:0]   host_cmd_tag,
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata_data,
  input  logic         host_wdata_last,
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata_data,
  output logic [7:0]   host_rdata_tag,
  output logic         host_rdata_last,
  output logic         host_rdata_err,
  output logic         host_wresp_valid,
  input  logic         host_wresp_ready,
  output logic [7:0]   host_wresp_tag,
  output logic         host_wresp_err,

  // core side
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [27:0]  cmd_addr,
  output logic [3:0]   cmd_beats,
  output logic [7:0]   cmd_tag,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [255:0] write_data,
  output logic         write_last,
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [255:0] read_data,
  input  logic [7:0]   read_tag,
  input  logic         read_last,
  input  logic         read_err,
  input  logic         response_valid,
  output logic         response_ready,
  input  logic [7:0]   response_tag,
  input  logic         response_err
);

  logic       command_taken;
  logic       write_answered;
  logic       read_answered;
  logic [7:0] commands_outstanding;
  logic [7:0] commands_next;
  logic       command_open;
  logic       command_room;

  // host commands without their response, reads included, counted at the pins. The command port
  // closes while HOST_COMMAND_LIMIT are outstanding, so that no more host operations than that can
  // wait in the fence pool at once
  assign command_taken  = host_cmd_valid & host_cmd_ready;
  assign write_answered = host_wresp_valid & host_wresp_ready;
  assign read_answered  = host_rdata_valid & host_rdata_ready & host_rdata_last;
  assign commands_next  = commands_outstanding + 8'(command_taken) - 8'(write_answered) - 8'(read_answered);

  always_ff @(posedge clock) begin
    if (reset) begin
      commands_outstanding <= '0;
      command_open         <= 1'b0;
    end else begin
      commands_outstanding <= commands_next;
      command_open         <= enable & (commands_next < 8'(HOST_COMMAND_LIMIT));
    end
  end

  // command
  assign host_cmd_ready = command_room & command_open;

  ote_fifo #(.WIDTH(42), .DEPTH(2)) u_cmd (
    .clock     (clock),
    .reset     (reset),
    .in_valid  (host_cmd_valid & command_open),
    .in_ready  (command_room),
    .in_data   ({host_cmd_op, host_cmd_addr, host_cmd_beats, host_cmd_tag}),
    .out_valid (cmd_valid),
    .out_ready (cmd_ready),
    .out_data  ({cmd_op, cmd_addr, cmd_beats, cmd_tag})
  );

  // write data
  ote_skid_buffer #(.WIDTH(257)) u_wdata (
    .clock     (clock),
    .reset     (reset),
    .enable    (enable),
    .in_valid  (host_wdata_valid),
    .in_ready  (host_wdata_ready),
    .in_data   ({host_wdata_last, host_wdata_data}),
    .out_valid (write_valid),
    .out_ready (write_ready),
    .out_data  ({write_last, write_data})
  );

  // read data and write responses
  // The pins are driven straight from the output registers, whose tag, last and err read zero
  // while nothing is offered. host_rdata_ready therefore reaches the load enables of 266 registers,
  // which its input budget affords better than the output path affords a multiplexer.
  ote_skid_buffer #(.WIDTH(266), .CLEAR({10'h3ff, 256'd0})) u_rdata (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (read_valid),
    .in_ready  (read_ready),
    .in_data   ({read_err, read_last, read_tag, read_data}),
    .out_valid (host_rdata_valid),
    .out_ready (host_rdata_ready),
    .out_data  ({host_rdata_err, host_rdata_last, host_rdata_tag, host_rdata_data})
  );

  ote_skid_buffer #(.WIDTH(9), .CLEAR('1)) u_wresp (
    .clock     (clock),
    .reset     (reset),
    .enable    (1'b1),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   ({response_err, response_tag}),
    .out_valid (host_wresp_valid),
    .out_ready (host_wresp_ready),
    .out_data  ({host_wresp_err, host_wresp_tag})
  );

endmodule
