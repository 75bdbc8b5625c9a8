// Clock generator: clk_core divided by 2 and 4, scan bypass muxes, reset synchronizers and the phase counter.
// The divider flops sit on a short branch of clk_core next to its pin and feed only themselves and the muxes.
// Both dividers toggle on the same clk_core edges, so the rising edges of clk_h and clk_q coincide.
// The phase counter runs in the balanced clk_core tree and reads 0 during the core cycle that begins at a clk_q rising edge.
module rxfe_clkgen (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       clk_h,
  output logic       clk_q,
  output logic       clk_ahb,
  output logic       rst_core_n,
  output logic       rst_h_n,
  output logic       rst_q_n,
  output logic [1:0] phase
);

  logic divide_h;
  logic divide_q;

  // dividers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divide_h <= 1'b0;
      divide_q <= 1'b0;
    end else begin
      divide_h <= ~divide_h;
      divide_q <= divide_q ^ ~divide_h;
    end
  end

  // scan bypass
  rxfe_clock_mux u_mux_h (
    .clk0    (divide_h),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (clk_h)
  );

  rxfe_clock_mux u_mux_q (
    .clk0    (divide_q),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (clk_q)
  );

  rxfe_clock_mux u_mux_ahb (
    .clk0    (hclk),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (clk_ahb)
  );

  // reset synchronizers
  rxfe_reset_sync u_reset_core (
    .clk         (clk_core),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_core_n)
  );

  rxfe_reset_sync u_reset_h (
    .clk         (clk_h),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_h_n)
  );

  rxfe_reset_sync u_reset_q (
    .clk         (clk_q),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_q_n)
  );

  // phase counter
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

endmodule
