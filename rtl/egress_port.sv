// Egress stream port.
// The output registers drive the pins, and a skid register behind them takes the word
// that the output queue handed over in a cycle in which the sink stalled. The output
// queue is offered a take only while the skid register is empty, so egress_ready reaches
// no more than the load enables here. Valid falls in the very cycle in which the tile
// enters reset.
module egress_port
  import fabric_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Stream
  output logic                  egress_valid,
  input  logic                  egress_ready,
  output logic [BEAT_BITS-1:0]  egress_data,
  output logic [LABEL_BITS-1:0] egress_label,

  // Output queue
  input  logic                  candidate_valid,
  input  logic [BEAT_BITS-1:0]  candidate_data,
  input  logic [LABEL_BITS-1:0] candidate_label,
  input  logic                  candidate_last,
  output logic                  take,

  // Counter event
  output logic                  sent_event
);

  logic                  valid_q;
  logic                  last_q;
  logic                  advance;
  logic                  skid_valid;
  logic                  skid_last;
  logic [BEAT_BITS-1:0]  skid_data;
  logic [LABEL_BITS-1:0] skid_label;

  assign take = candidate_valid && !skid_valid;
  assign advance = egress_ready || !valid_q;

  // Output and skid state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      last_q     <= 1'b0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
      sent_event <= 1'b0;
    end else begin
      if (advance) begin
        valid_q    <= skid_valid || take;
        last_q     <= skid_valid ? skid_last : candidate_last;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
        skid_last  <= candidate_last;
      end
      sent_event <= valid_q && egress_ready && last_q;
    end
  end

  // Output words
  always_ff @(posedge clk) begin
    if (advance) begin
      egress_data  <= skid_valid ? skid_data : candidate_data;
      egress_label <= skid_valid ? skid_label : candidate_label;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && take) begin
      skid_data  <= candidate_data;
      skid_label <= candidate_label;
    end
  end

  assign egress_valid = valid_q && rst_n;

endmodule
