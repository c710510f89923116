// Synchronous core reset from the asynchronous core_rst_n pin
module core_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic port_rst
);

  logic pin_reset;
  logic synced_reset;

  assign pin_reset = ~rst_n_in;

  // No flop of this kit has an asynchronous reset, so assertion is synchronized too
  sync_bit u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (pin_reset),
    .q   (synced_reset)
  );

  // Scan needs the reset under direct control of the pin
  assign rst = test_mode ? pin_reset : synced_reset;

  // The fill_ready and drain_valid pins are gated by the synchronized reset, so
  // that they fall at the edge at which the logic behind them enters reset and no
  // transfer is taken at the edge that resets it. The test bypass is left out, so
  // that no path runs from core_rst_n to an output pin.
  assign port_rst = synced_reset;

endmodule
