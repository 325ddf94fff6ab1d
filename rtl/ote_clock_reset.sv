module ote_clock_reset
  import ote_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    csr_aresetn,
  input  logic                    scan_en,
  output logic                    cfg_clk,
  output logic                    csr_phase,
  output logic [RESET_COPIES-1:0] unit_reset,
  output logic                    csr_reset
);

  logic core_reset_n_synced;
  logic reset;
  logic reset_delayed;
  logic reset_release;
  logic gate_enable;
  logic csr_aresetn_synced;

  // core reset
  ote_sync u_core_reset_sync (
    .clock    (core_clk),
    .async_in (rst_n),
    .sync_out (core_reset_n_synced)
  );

  assign reset = ~core_reset_n_synced;

  always_ff @(posedge core_clk) begin
    reset_delayed <= reset;
  end

  // held through reset and the cycle after it
  assign reset_release = reset | reset_delayed;

  // unit resets
  // each unit takes its own registered copy, so that no single flop drives the reset of the whole die. The
  // copies must not be merged by synthesis, and they cost the core logic one cycle of reset latency.
  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_copy
    logic copy;

    (* keep *) always_ff @(posedge core_clk) begin
      copy <= reset;
    end

    assign unit_reset[k] = copy;
  end

  // cfg_clk enable
  // the phase register is held low through reset while the gate stays open, so cfg_clk clears its own
  // domain at the core_clk rate and csr_phase is known during reset. it restarts low
  // when reset ends, which makes it known in four-state simulation and fixes cfg_clk against the
  // reset. the restart can lengthen one cfg_clk period to three core_clk cycles, never shorten one.
  always_ff @(posedge core_clk) begin
    csr_phase <= ~csr_phase & ~reset_release;
  end

  assign gate_enable = csr_phase | reset;

  ote_clock_gate u_cfg_clock_gate (
    .clock       (core_clk),
    .enable      (gate_enable),
    .scan_en     (scan_en),
    .gated_clock (cfg_clk)
  );

  // interface reset
  // csr_aresetn is synchronized on core_clk, not cfg_clk, so that the interface closes within four
  // core_clk edges whatever the cfg_clk phase. cfg_clk is core_clk gated, so the path is synchronous.
  ote_sync u_csr_reset_sync (
    .clock    (core_clk),
    .async_in (csr_aresetn),
    .sync_out (csr_aresetn_synced)
  );

  assign csr_reset = reset | ~csr_aresetn_synced;

endmodule
