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

  logic       command_write;
  logic       response_sent;
  logic [7:0] writes_outstanding;
  logic [7:0] writes_next;
  logic       command_open;

  // host writes without their response, counted at the pins. The command port closes while
  // HOST_WRITE_LIMIT are outstanding, for reads too, because its ready is a register that cannot
  // depend on the op of the waiting command
  assign command_write = host_cmd_valid & host_cmd_ready & (host_cmd_op == HOST_WRITE);
  assign response_sent = host_wresp_valid & host_wresp_ready;
  assign writes_next   = writes_outstanding + 8'(command_write) - 8'(response_sent);
  assign command_open  = enable & (writes_next < 8'(HOST_WRITE_LIMIT));

  always_ff @(posedge clock) begin
    if (reset) begin
      writes_outstanding <= '0;
    end else begin
      writes_outstanding <= writes_next;
    end
  end

  // command
  ote_skid_buffer #(.WIDTH(42)) u_cmd (
    .clock     (clock),
    .reset     (reset),
    .enable    (command_open),
    .in_valid  (host_cmd_valid),
    .in_ready  (host_cmd_ready),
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

  // read data
  ote_skid_buffer #(.WIDTH(266)) u_rdata (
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

  // write response
  ote_skid_buffer #(.WIDTH(9)) u_wresp (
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
