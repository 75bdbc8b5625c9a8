// Sample intake from the AFE slot bus into the input ring.
// Slots are captured on clk_q and counted from afe_frame. One core cycle after the clk_q edge a core
// register takes a valid sample of an enabled line with the phase-0 enable, and the next core edge
// writes it as a half-word into the line's ring position. The same cycle tells the scheduler which
// line received a sample.
module rxfe_intake (
  input  logic        clk_core,
  input  logic        clk_q,
  input  logic        rst_core_n,
  input  logic        rst_q_n,
  input  logic [1:0]  phase,
  input  logic        afe_frame,
  input  logic        afe_valid,
  input  logic [15:0] afe_data,
  input  logic [31:0] line_enable,
  output logic        ring0_enable0,
  output logic        ring1_enable0,
  output logic [3:0]  ring_mask0,
  output logic [8:0]  ring_address0,
  output logic [31:0] ring_wdata0,
  output logic        sample_valid,
  output logic [4:0]  sample_line
);

  localparam logic [5:0] SLOT_IDLE = 6'd35;

  // slot capture on clk_q
  logic [5:0]  slot;
  logic        capture_valid;
  logic [15:0] capture_data;

  always_ff @(posedge clk_q or negedge rst_q_n) begin
    if (!rst_q_n) begin
      slot <= SLOT_IDLE;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= afe_valid;
      if (afe_frame) begin
        slot <= 6'd0;
      end else if (slot != SLOT_IDLE) begin
        slot <= slot + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_q) begin
    capture_data <= afe_data;
  end

  // line enables
  logic [31:0] enable_previous;
  logic [31:0] line_fresh;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_previous <= '0;
    end else begin
      enable_previous <= line_enable;
    end
  end

  assign line_fresh = line_enable & ~enable_previous;

  // A line takes samples only from the cycle after its enable rose, when its position is zero.
  logic [4:0] slot_line;
  logic       take;

  assign slot_line = slot[4:0];
  assign take = (phase == 2'd0) && capture_valid && !slot[5]
                && line_enable[slot_line] && enable_previous[slot_line];

  // ring positions
  logic [5:0] position [32];

  for (genvar line = 0; line < 32; line++) begin : gen_position
    always_ff @(posedge clk_core) begin
      if (line_fresh[line]) begin
        position[line] <= 6'd0;
      end else if (take && slot_line == 5'(line)) begin
        position[line] <= position[line] + 6'd1;
      end
    end
  end

  // ring write register
  logic [5:0] slot_position;

  assign slot_position = position[slot_line];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ring0_enable0 <= 1'b0;
      ring1_enable0 <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      ring0_enable0 <= take && !slot_line[4];
      ring1_enable0 <= take && slot_line[4];
      sample_valid <= take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      sample_line <= slot_line;
      ring_address0 <= {slot_line[3:0], slot_position[5:1]};
      ring_mask0 <= slot_position[0] ? 4'b1100 : 4'b0011;
      ring_wdata0 <= {capture_data, capture_data};
    end
  end

endmodule
