// Uplink serializer.
// A cell that is being sent this slot leaves as a header flit at phase 0 and payload
// flits 1 to 16 at phases 1 to 16, taken from the read register one 16-bit piece at a
// time. The uplink carries zero in every other cycle.
module uplink_serializer
  import fabric_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLOT_CYCLES-1:0] phase,
  input  logic                   payload_busy,
  input  logic [LABEL_BITS-1:0]  payload_label,
  input  logic [BEAT_BITS-1:0]   payload_beat,
  output logic [FLIT_BITS-1:0]   uplink_data
);

  localparam int LAST_PHASE = SLOT_CYCLES - 1;
  localparam int ZERO_PHASE = SLOT_CYCLES - 2;

  logic                 sending;
  logic [3:0]           piece_select;
  logic [FLIT_BITS-1:0] piece;
  logic [FLIT_BITS-1:0] header;

  // Piece p of a beat goes out in the cycles after phases p, p+4, p+8 and p+12
  for (genvar index = 0; index < FLITS_PER_BEAT; index++) begin : g_select
    assign piece_select[index] = phase[index] || phase[index + 4] || phase[index + 8]
                              || phase[index + 12];
  end

  always_comb begin
    piece = '0;
    for (int index = 0; index < FLITS_PER_BEAT; index++) begin
      if (piece_select[index]) begin
        piece = piece | payload_beat[index*FLIT_BITS +: FLIT_BITS];
      end
    end
  end

  assign header = {1'b1, {(FLIT_BITS-1-LABEL_BITS){1'b0}}, payload_label};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      uplink_data <= '0;
    end else if (phase[LAST_PHASE]) begin
      sending     <= payload_busy;
      uplink_data <= payload_busy ? header : '0;
    end else if (phase[ZERO_PHASE]) begin
      sending     <= 1'b0;
      uplink_data <= '0;
    end else begin
      uplink_data <= sending ? piece : '0;
    end
  end

endmodule
