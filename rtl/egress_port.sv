// Egress stream port.
// The output registers load the next word from the output queue whenever they are
// empty or their word is being taken, so egress_ready only selects the load. Valid
// falls in the very cycle in which the tile enters reset.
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

  logic valid_q;
  logic last_q;
  logic load;

  assign load = egress_ready || !valid_q;
  assign take = load && candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      last_q     <= 1'b0;
      sent_event <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= candidate_valid;
        last_q  <= candidate_last;
      end
      sent_event <= valid_q && egress_ready && last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      egress_data  <= candidate_data;
      egress_label <= candidate_label;
    end
  end

  assign egress_valid = valid_q && rst_n;

endmodule
