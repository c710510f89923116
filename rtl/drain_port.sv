// Drain row register and output register
module drain_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         capture,
  input  logic [511:0] capture_row,
  input  logic         capture_last,
  output logic         row_empty,
  output logic         done,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last
);

  // Row register
  logic [511:0] row;
  logic         row_valid;
  logic [1:0]   beat;
  logic         row_last;

  always_ff @(posedge clk) begin
    if (capture) begin
      row <= capture_row;
      row_last <= capture_last;
    end
  end

  assign row_empty = ~row_valid;

  // Next beat, bits [127:0] of the word first
  logic [127:0] next_data;
  logic         next_last;

  always_comb begin
    case (beat)
      2'd0:    next_data = row[127:0];
      2'd1:    next_data = row[255:128];
      2'd2:    next_data = row[383:256];
      default: next_data = row[511:384];
    endcase
  end

  assign next_last = row_last & (beat == 2'd3);

  // Output register. drain_ready reaches the hold enable through one gate, because a
  // registered ready would decide one cycle too late whether the beat was taken.
  logic advance;
  logic drain_valid_q;

  assign advance = ~drain_valid_q | drain_ready;

  // The pin falls with port_rst, the edge before the reset clears the flop
  assign drain_valid = drain_valid_q & ~port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid_q <= 1'b0;
      drain_last <= 1'b0;
    end
    else if (advance) begin
      drain_valid_q <= row_valid;
      drain_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      drain_data <= next_data;
    end
  end

  // Row bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      beat <= 2'd0;
    end
    else if (capture) begin
      row_valid <= 1'b1;
      beat <= 2'd0;
    end
    else if (advance & row_valid) begin
      row_valid <= (beat != 2'd3);
      beat <= beat + 2'd1;
    end
  end

  // Last beat taken
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end
    else begin
      done <= drain_valid_q & drain_ready & drain_last;
    end
  end

endmodule
