// 4x4 element of stages S2, S3 and S4 of the network.
// The rank cycle orders every pair of inputs by priority, and equal priorities by the
// stage's rotation. The assign cycle gives each side's regular and then alternate link
// to the ranked tags that want that side, passing over links that are taken, and keeps
// the grants as the reserved ownership. That ownership returns the acknowledgment and is
// taken on in the idle flit cycle to steer the payload crossbar of the next slot.
module switch_element
  import fabric_pkg::*;
#(
  parameter int STAGE = 2,
  parameter logic [3:0] LINKS = 4'b1111,
  localparam int LAST_STAGE = 4,
  localparam int MASK_IN_BITS = (STAGE == LAST_STAGE) ? 2 : 3,
  localparam int MASK_OUT_BITS = (STAGE == 2) ? 3 : 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic reserve_strobe,
  input  logic idle_strobe,
  input  logic [5:0] tie_order,
  input  logic [3:0][MASK_IN_BITS-1:0] tag_mask,
  input  logic [3:0][PRIORITY_BITS-1:0] tag_priority,
  input  logic [3:0] link_free,
  output logic [3:0][MASK_OUT_BITS-1:0] link_mask,
  output logic [3:0][PRIORITY_BITS-1:0] link_priority,
  input  logic [3:0][1:0] delivered,
  output logic [3:0][1:0] acknowledge,
  input  logic [3:0][FLIT_BITS-1:0] flit_in,
  output logic [3:0][FLIT_BITS-1:0] flit_out
);

  // Pairs of inputs are numbered 01, 02, 03, 12, 13, 23. A tie_order bit is high when
  // the lower input of its pair goes first at equal priority.
  function automatic int pair_index(input int low, input int high);
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  logic [5:0] first_next;
  logic [3:0][MASK_IN_BITS-1:0] rank_mask;
  logic [5:0] rank_first;
  logic [3:0][1:0] want;
  logic [3:0][3:0] ahead;
  logic [3:0] usable;
  logic [3:0][3:0] grant;
  logic [3:0][3:0] reserved_owner;

  // Rank: pairwise order
  for (genvar i = 0; i < 4; i++) begin : g_rank_low
    for (genvar j = i + 1; j < 4; j++) begin : g_rank_high
      assign first_next[pair_index(i, j)] = (tag_priority[i] > tag_priority[j])
          || (tag_priority[i] == tag_priority[j] && tie_order[pair_index(i, j)]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_mask <= '0;
    end else begin
      rank_mask <= tag_mask;
    end
  end

  always_ff @(posedge clk) begin
    rank_first <= first_next;
  end

  // Assign: sides wanted
  for (genvar i = 0; i < 4; i++) begin : g_want
    if (STAGE == LAST_STAGE) begin : g_mask_split
      assign want[i] = rank_mask[i];
    end else begin : g_bit_split
      assign want[i][0] = |rank_mask[i][1:0] & !rank_mask[i][2];
      assign want[i][1] = |rank_mask[i][1:0] & rank_mask[i][2];
    end
  end

  // Assign: who is ahead of whom
  for (genvar i = 0; i < 4; i++) begin : g_ahead
    for (genvar j = 0; j < 4; j++) begin : g_other
      if (j < i) begin : g_lower
        assign ahead[j][i] = rank_first[pair_index(j, i)];
      end else if (j > i) begin : g_higher
        assign ahead[j][i] = !rank_first[pair_index(i, j)];
      end else begin : g_self
        assign ahead[j][i] = 1'b0;
      end
    end
  end

  assign usable = LINKS & link_free;

  // Assign: links of each side in ranked order
  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int REGULAR = 2 * s;
    localparam int ALTERNATE = 2 * s + 1;

    for (genvar i = 0; i < 4; i++) begin : g_input
      logic [2:0] leaders;
      logic first;
      logic second;

      for (genvar k = 0; k < 3; k++) begin : g_before
        localparam int OTHER = (k < i) ? k : k + 1;
        assign leaders[k] = want[OTHER][s] & ahead[OTHER][i];
      end

      assign first = want[i][s] & !(|leaders);
      assign second = want[i][s] & (^leaders) & !(&leaders);

      assign grant[REGULAR][i] = first & usable[REGULAR];
      assign grant[ALTERNATE][i] = usable[ALTERNATE] & (usable[REGULAR] ? second : first);
    end
  end

  // The ownership registers of all links load together, each set through its own
  // clock gate at its strobe and in reset
  logic reserve_clk;
  logic payload_clk;

  clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (reserve_strobe || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (reserve_clk)
  );

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (idle_strobe || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // Ownership and payload crossbar of the links that exist
  for (genvar o = 0; o < 4; o++) begin : g_link
    if (LINKS[o]) begin : g_present
      logic [3:0] payload_owner;
      logic [FLIT_BITS-1:0] flit_next;
      logic flit_clk;

      always_ff @(posedge reserve_clk) begin
        if (!rst_n) begin
          reserved_owner[o] <= '0;
        end else begin
          reserved_owner[o] <= grant[o];
        end
      end

      always_ff @(posedge payload_clk) begin
        if (!rst_n) begin
          payload_owner <= '0;
        end else begin
          payload_owner <= reserved_owner[o];
        end
      end

      always_comb begin
        flit_next = '0;
        for (int i = 0; i < 4; i++) begin
          if (payload_owner[i]) begin
            flit_next = flit_next | flit_in[i];
          end
        end
      end

      // A link without an owner carries zero. Its register is clocked only while
      // the link is owned, and it is reset to zero, so no flit stays behind after
      // a reset or at power-up. Ownership changes in the idle flit cycle, in which
      // the owner's flit is zero.
      clock_gate u_flit_gate (
        .clk         (clk),
        .enable      ((|payload_owner) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (flit_clk)
      );

      logic [FLIT_BITS-1:0] flit_q;

      always_ff @(posedge flit_clk) begin
        if (!rst_n) begin
          flit_q <= '0;
        end else begin
          flit_q <= flit_next;
        end
      end

      assign flit_out[o] = flit_q;
    end else begin : g_absent
      logic unused_link;

      assign unused_link = &{1'b0, grant[o], link_free[o]};
      assign reserved_owner[o] = '0;
      assign flit_out[o] = '0;
    end
  end

  // Outgoing tags, none at the last stage
  if (STAGE == LAST_STAGE) begin : g_no_tags
    assign link_mask = '0;
    assign link_priority = '0;
  end else begin : g_tags
    logic [3:0][PRIORITY_BITS-1:0] rank_priority;
    logic [3:0][MASK_OUT_BITS-1:0] copy_mask;
    logic [3:0][MASK_OUT_BITS-1:0] mask_next;
    logic [3:0][PRIORITY_BITS-1:0] priority_next;

    always_ff @(posedge clk) begin
      rank_priority <= tag_priority;
    end

    // The tag leaving S2 carries the d1 of its input pair, which S3 splits.
    for (genvar i = 0; i < 4; i++) begin : g_copy
      if (STAGE == 2) begin : g_with_pair
        assign copy_mask[i] = {1'(i / 2), rank_mask[i][1:0]};
      end else begin : g_plain
        assign copy_mask[i] = rank_mask[i][1:0];
      end
    end

    always_comb begin
      mask_next = '0;
      priority_next = '0;
      for (int o = 0; o < 4; o++) begin
        for (int i = 0; i < 4; i++) begin
          if (grant[o][i]) begin
            mask_next[o] = mask_next[o] | copy_mask[i];
            priority_next[o] = priority_next[o] | rank_priority[i];
          end
        end
      end
    end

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
  end

  // Acknowledgment through the reserved ownership
  always_comb begin
    acknowledge = '0;
    for (int i = 0; i < 4; i++) begin
      for (int o = 0; o < 4; o++) begin
        if (reserved_owner[o][i]) begin
          acknowledge[i] = acknowledge[i] | delivered[o];
        end
      end
    end
  end

endmodule
