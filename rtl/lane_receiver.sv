// Lane receiver.
// The lane is registered at the pin, and a header flit shows there at phase 8. Three
// flits are shifted into a staging register and joined with the fourth into the word
// register at phases 12, 16, 2 and 6 (word_load), and the output queue writes it one
// cycle later. The word register is clocked through a clock gate in those cycles only.
module lane_receiver
  import fabric_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   word_load,
  input  logic [FLIT_BITS-1:0]   lane_data,
  output logic                   header_valid,
  output logic [LABEL_BITS-1:0]  header_label,
  output logic [BEAT_BITS-1:0]   word
);

  logic [FLIT_BITS-1:0]           lane_q;
  logic [BEAT_BITS-FLIT_BITS-1:0] staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= '0;
    end else begin
      lane_q <= lane_data;
    end
  end

  assign header_valid = lane_q[HEADER_VALID_BIT];
  assign header_label = lane_q[LABEL_BITS-1:0];

  // Word assembly
  always_ff @(posedge clk) begin
    staging <= {lane_q, staging[BEAT_BITS-FLIT_BITS-1:FLIT_BITS]};
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {lane_q, staging};
  end

endmodule
