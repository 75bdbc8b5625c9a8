// Reset synchronizer: asserts at once, releases on the second clock edge
module rxfe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic release_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      release_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      release_n <= first_stage;
    end
  end

  // In scan mode the reset comes straight from the pin, so shifted bits never reach a reset
  sky130_fd_sc_hd__mux2_2 u_bypass (
    .A0 (release_n),
    .A1 (reset_in_n),
    .S  (scan_mode),
    .X  (reset_out_n)
  );

endmodule
