// Ingress stream port.
// Beats are taken with valid and ready high and registered at the pin, and every
// fourth beat from reset on starts a cell. The ready register is computed one cycle
// ahead for the beat that will be offered next: it drops when no input queue entry is
// free for a new cell, or when that beat's bank is read for payload in the cycle in
// which the beat would be written. While the port enable is low no first beat is taken,
// and the enable gates the ready output as the reset does, so a change shows at the pin
// in the cycle in which the enable register changes.
module ingress_port
  import fabric_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(INPUT_CELLS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Stream
  input  logic                  ingress_valid,
  output logic                  ingress_ready,
  input  logic [BEAT_BITS-1:0]  ingress_data,
  input  logic [GROUP_BITS-1:0] ingress_group,

  // Port control
  input  logic                  port_enable,

  // Input queue state
  input  logic [1:0]            bank_read_soon,
  input  logic [ENTRY_BITS:0]   free_pointer,

  // Registered beat
  output logic                  beat_valid,
  output logic [1:0]            beat_index,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic [GROUP_BITS-1:0] beat_group
);

  logic                ready_q;
  logic [1:0]          next_index;
  logic [ENTRY_BITS:0] taken_pointer;
  logic                queue_full;
  logic                ready_if_idle;
  logic                ready_if_taken;
  logic                cell_open;
  logic                accept;

  // Entries taken by cells whose first beat is in
  assign queue_full = (taken_pointer[ENTRY_BITS] != free_pointer[ENTRY_BITS])
                   && (taken_pointer[ENTRY_BITS-1:0] == free_pointer[ENTRY_BITS-1:0]);

  // Ready for the next beat, with and without a transfer now
  assign ready_if_idle = !bank_read_soon[next_index[0]]
                      && (next_index != 2'd0 || !queue_full);
  assign ready_if_taken = !bank_read_soon[!next_index[0]]
                       && (next_index != 2'd3 || !queue_full);

  // A cell that has begun goes on to its fourth beat whatever the enable does
  assign cell_open = port_enable || next_index != 2'd0;

  // The late valid only selects between the two precomputed values
  assign accept = ingress_valid && ready_q && cell_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      next_index    <= 2'd0;
      beat_valid    <= 1'b0;
      beat_index    <= 2'd0;
      taken_pointer <= '0;
    end else begin
      ready_q    <= accept ? ready_if_taken : ready_if_idle;
      beat_valid <= accept;
      beat_index <= next_index;
      if (accept) begin
        next_index <= next_index + 2'd1;
      end
      if (beat_valid && beat_index == 2'd0) begin
        taken_pointer <= taken_pointer + 1'b1;
      end
    end
  end

  // Pin registers for the beat
  always_ff @(posedge clk) begin
    beat_data  <= ingress_data;
    beat_group <= ingress_group;
  end

  // Ready falls in the very cycle in which the tile enters reset or the enable falls
  assign ingress_ready = ready_q && cell_open && rst_n;

endmodule
