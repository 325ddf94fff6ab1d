`timescale 1ns/1ps
module ote_pair_link #(
  parameter int DELAY = 10
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         a_tx_valid,
  input  logic [255:0] a_tx_flit,
  input  logic         a_tx_vc,
  output logic [1:0]   a_tx_credit,
  output logic         a_rx_valid,
  output logic [255:0] a_rx_flit,
  output logic         a_rx_vc,
  input  logic [1:0]   a_rx_credit,
  input  logic         b_tx_valid,
  input  logic [255:0] b_tx_flit,
  input  logic         b_tx_vc,
  output logic [1:0]   b_tx_credit,
  output logic         b_rx_valid,
  output logic [255:0] b_rx_flit,
  output logic         b_rx_vc,
  input  logic [1:0]   b_rx_credit
);
  import ote_reference_model::*;
  import ote_tb_pkg::*;

  // every flit and credit pulse arrives DELAY cycles after it was sent, in order and exactly once
  logic         a_to_b_valid[DELAY];
  logic [255:0] a_to_b_flit[DELAY];
  logic         a_to_b_vc[DELAY];
  logic         b_to_a_valid[DELAY];
  logic [255:0] b_to_a_flit[DELAY];
  logic         b_to_a_vc[DELAY];
  logic [1:0]   credit_to_a[DELAY];
  logic [1:0]   credit_to_b[DELAY];

  always_ff @(posedge core_clk) begin
    a_to_b_valid[0] <= rst_n && a_tx_valid;
    a_to_b_flit[0] <= a_tx_flit;
    a_to_b_vc[0] <= a_tx_vc;
    b_to_a_valid[0] <= rst_n && b_tx_valid;
    b_to_a_flit[0] <= b_tx_flit;
    b_to_a_vc[0] <= b_tx_vc;
    credit_to_a[0] <= rst_n ? b_rx_credit : 2'b00;
    credit_to_b[0] <= rst_n ? a_rx_credit : 2'b00;
    for (int i = 1; i < DELAY; i++) begin
      a_to_b_valid[i] <= rst_n && a_to_b_valid[i - 1];
      a_to_b_flit[i] <= a_to_b_flit[i - 1];
      a_to_b_vc[i] <= a_to_b_vc[i - 1];
      b_to_a_valid[i] <= rst_n && b_to_a_valid[i - 1];
      b_to_a_flit[i] <= b_to_a_flit[i - 1];
      b_to_a_vc[i] <= b_to_a_vc[i - 1];
      credit_to_a[i] <= rst_n ? credit_to_a[i - 1] : 2'b00;
      credit_to_b[i] <= rst_n ? credit_to_b[i - 1] : 2'b00;
    end
  end

  assign b_rx_valid = a_to_b_valid[DELAY - 1];
  assign b_rx_flit = a_to_b_flit[DELAY - 1];
  assign b_rx_vc = a_to_b_vc[DELAY - 1];
  assign a_rx_valid = b_to_a_valid[DELAY - 1];
  assign a_rx_flit = b_to_a_flit[DELAY - 1];
  assign a_rx_vc = b_to_a_vc[DELAY - 1];
  assign a_tx_credit = credit_to_a[DELAY - 1];
  assign b_tx_credit = credit_to_b[DELAY - 1];

  // messages sent, by kind, and the credits that each sender holds
  int sent[2][16];
  int credits[2][2];
  int data_left[2][2];

  initial begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 16; k++) sent[s][k] = 0;
      for (int v = 0; v < 2; v++) begin
        credits[s][v] = 0;
        data_left[s][v] = 0;
      end
    end
  end

  function automatic void count_flit(int side, logic valid, logic [255:0] flit, logic vc, logic [1:0] credit);
    if (valid) begin
      if (credits[side][vc] == 0)
        fail_check("link_credit", $sformatf("controller %s sent a flit on channel %0d without a credit", side ? "B" : "A", vc));
      else credits[side][vc]--;
      if (data_left[side][vc] > 0) data_left[side][vc]--;
      else begin
        message m;
        m = new();
        m.unpack(flit);
        sent[side][m.kind]++;
        data_left[side][vc] = m.data_flits();
        expect_true(int'(channel_of(m.kind)) == int'(vc), "link_header_channel",
                    $sformatf("controller %s sent %s on channel %0d", side ? "B" : "A", m.describe(), vc));
      end
    end

    // a credit that arrives with a flit counts from the next cycle
    for (int v = 0; v < 2; v++) if (credit[v]) credits[side][v]++;
  endfunction

  always @(posedge core_clk) begin
    if (rst_n) begin
      count_flit(0, a_tx_valid, a_tx_flit, a_tx_vc, a_tx_credit);
      count_flit(1, b_tx_valid, b_tx_flit, b_tx_vc, b_tx_credit);
    end
  end

  // forwarded writes that wait for their WR_ACK, from side s
  function automatic int forwards_open(int side);
    return sent[side][MSG_WR_FWD] - sent[1 - side][MSG_WR_ACK];
  endfunction

  function automatic string status();
    string text;
    text = "link:";
    for (int s = 0; s < 2; s++) begin
      text = {text, s ? "; B sent" : " A sent"};
      for (int k = 0; k < 16; k++) if (sent[s][k] > 0) text = {text, $sformatf(" %0d %s", sent[s][k], kind_name(4'(k)))};
    end
    return {text, $sformatf("; WR_FWD without WR_ACK A %0d B %0d", forwards_open(0), forwards_open(1))};
  endfunction
endmodule
