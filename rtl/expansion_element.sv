// Expanding element of stage S0 (one input) or S1 (two inputs) of the network.
// Each input splits its mask by the stage's bit and takes the regular link of every
// side it wants. The second input takes the alternate where the first holds the
// regular, so the element never blocks. The grants are kept as the reserved ownership,
// which returns the acknowledgment and is taken on for the payload in the idle flit cycle.
module expansion_element
  import fabric_pkg::*;
#(
  parameter int INPUTS = 1,
  parameter int MASK_IN_BITS = MASK_BITS,
  parameter bit OUTPUT_REGISTER = 1'b0,
  localparam int OUTPUTS = 2 * INPUTS,
  localparam int SIDE_BITS = MASK_IN_BITS / 2,
  localparam int MASK_OUT_BITS = SIDE_BITS + INPUTS - 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic reserve_strobe,
  input  logic idle_strobe,
  input  logic [INPUTS-1:0][MASK_IN_BITS-1:0] tag_mask,
  input  logic [INPUTS-1:0][PRIORITY_BITS-1:0] tag_priority,
  output logic [OUTPUTS-1:0][MASK_OUT_BITS-1:0] link_mask,
  output logic [OUTPUTS-1:0][PRIORITY_BITS-1:0] link_priority,
  input  logic [OUTPUTS-1:0][SIDE_BITS-1:0] delivered,
  output logic [INPUTS-1:0][MASK_IN_BITS-1:0] acknowledge,
  input  logic [INPUTS-1:0][FLIT_BITS-1:0] flit_in,
  output logic [OUTPUTS-1:0][FLIT_BITS-1:0] flit_out
);

  // Output o is on side o / INPUTS, as slot o % INPUTS (0 regular, 1 alternate).
  logic [INPUTS-1:0][1:0][SIDE_BITS-1:0] side_mask;
  logic [INPUTS-1:0][1:0] want;
  logic [OUTPUTS-1:0][INPUTS-1:0] grant;
  logic [OUTPUTS-1:0][INPUTS-1:0] reserved_owner;
  logic [OUTPUTS-1:0][INPUTS-1:0] payload_owner;
  logic [OUTPUTS-1:0][MASK_OUT_BITS-1:0] mask_next;
  logic [OUTPUTS-1:0][PRIORITY_BITS-1:0] priority_next;
  logic [OUTPUTS-1:0][FLIT_BITS-1:0] flit_next;

  // Split
  for (genvar i = 0; i < INPUTS; i++) begin : g_split
    for (genvar s = 0; s < 2; s++) begin : g_side
      assign side_mask[i][s] = tag_mask[i][s*SIDE_BITS +: SIDE_BITS];
      assign want[i][s] = |side_mask[i][s];
    end
  end

  // Grants
  for (genvar s = 0; s < 2; s++) begin : g_grant
    assign grant[s*INPUTS][0] = want[0][s];

    if (INPUTS == 2) begin : g_second
      assign grant[s*INPUTS][1] = want[1][s] & !want[0][s];
      assign grant[s*INPUTS+1][1] = want[1][s] & want[0][s];
      assign grant[s*INPUTS+1][0] = 1'b0;
    end
  end

  // Ownership, kept only where an input can hold the output
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_owner
    for (genvar i = 0; i < INPUTS; i++) begin : g_input
      if (o % INPUTS <= i) begin : g_held
        logic reserved;
        logic payload;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            reserved <= 1'b0;
          end else if (reserve_strobe) begin
            reserved <= grant[o][i];
          end
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            payload <= 1'b0;
          end else if (idle_strobe) begin
            payload <= reserved;
          end
        end

        assign reserved_owner[o][i] = reserved;
        assign payload_owner[o][i] = payload;
      end else begin : g_never
        assign reserved_owner[o][i] = 1'b0;
        assign payload_owner[o][i] = 1'b0;
      end
    end
  end

  // Outgoing tags and flits
  if (INPUTS == 1) begin : g_single
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_link
      assign mask_next[o] = side_mask[0][o];
      assign priority_next[o] = tag_priority[0];
      assign flit_next[o] = payload_owner[o][0] ? flit_in[0] : '0;
    end
  end else begin : g_pair
    // The tag leaving S1 names its input, which is the d2 of its ports.
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_link
      localparam int SIDE = o / INPUTS;

      always_comb begin
        mask_next[o] = '0;
        priority_next[o] = '0;
        flit_next[o] = '0;
        for (int i = 0; i < INPUTS; i++) begin
          if (grant[o][i]) begin
            mask_next[o] = mask_next[o] | {1'(i), side_mask[i][SIDE]};
            priority_next[o] = priority_next[o] | tag_priority[i];
          end
          if (payload_owner[o][i]) begin
            flit_next[o] = flit_next[o] | flit_in[i];
          end
        end
      end
    end
  end

  if (OUTPUT_REGISTER) begin : g_registered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_mask <= '0;
      end else begin
        link_mask <= mask_next;
      end
    end

    always_ff @(posedge clk) begin
      link_priority <= priority_next;
    end

    // A link without an owner carries zero. Its flit register is clocked only
    // while the link is owned, and it is reset to zero, so no flit stays behind
    // after a reset or at power-up. Ownership changes in the idle flit cycle, in
    // which the owner's flit is zero.
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_flit
      logic flit_clk;

      clock_gate u_flit_gate (
        .clk         (clk),
        .enable      ((|payload_owner[o]) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
      );

      logic [FLIT_BITS-1:0] flit_q;

      always_ff @(posedge flit_clk) begin
        if (!rst_n) begin
          flit_q <= '0;
        end else begin
          flit_q <= flit_next[o];
        end
      end

      assign flit_out[o] = flit_q;
    end
  end else begin : g_direct
    logic unused_scan_en;

    assign unused_scan_en = scan_en;
    assign link_mask = mask_next;
    assign link_priority = priority_next;
    assign flit_out = flit_next;
  end

  // Acknowledgment through the reserved ownership
  always_comb begin
    acknowledge = '0;
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (reserved_owner[o][i]) begin
          acknowledge[i][(o / INPUTS) * SIDE_BITS +: SIDE_BITS] |= delivered[o];
        end
      end
    end
  end

endmodule
