// Slot phase, slot_start and the rotation counter
module slot_timer
  import fabric_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [PHASE_BITS-1:0] phase,
  output logic [ROTATION_BITS-1:0] rotation,
  output logic slot_start
);

  // The phase counter runs in step with the tile pins, so slot_start leaves here
  // early by the stations that it crosses.
  localparam int LAST_PHASE = SLOT_CYCLES - 1;
  localparam int START_LOAD_PHASE = (2 * SLOT_CYCLES - STATIONS_TO_TILE - 1) % SLOT_CYCLES;

  logic slot_end;

  assign slot_end = phase == PHASE_BITS'(LAST_PHASE);

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (slot_end) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (slot_end) begin
      rotation <= rotation + 1'b1;
    end
  end

  // Slot start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= phase == PHASE_BITS'(START_LOAD_PHASE);
    end
  end

endmodule
