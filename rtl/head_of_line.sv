// Head of line.
// The oldest cell with destinations left is the head. Its tag leaves at phase 2, the
// acknowledgment registered at phase 15 clears the delivered ports from its remaining
// mask, and any delivery starts the payload reads at phase 16. The group entry of the
// next cell is read ahead into a prefetch register that follows config writes, so a
// completed cell costs no slot, and cells with an empty mask are dropped as they arrive
// at the head.
module head_of_line
  import fabric_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(INPUT_CELLS),
  localparam int TABLE_BITS = MASK_BITS + PRIORITY_BITS + LABEL_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SLOT_CYCLES-1:0]   phase,

  // Network pins
  output logic                     reserve_valid,
  output logic [MASK_BITS-1:0]     reserve_mask,
  output logic [PRIORITY_BITS-1:0] reserve_priority,
  input  logic                     acknowledge_valid,
  input  logic [MASK_BITS-1:0]     acknowledge_mask,

  // Input queue
  input  logic [ENTRY_BITS:0]      fill_pointer,
  output logic [ENTRY_BITS-1:0]    group_entry,
  input  logic [GROUP_BITS-1:0]    group,
  output logic                     read_valid,
  output logic                     read_bank,
  output logic [ENTRY_BITS:0]      read_address,
  output logic [ENTRY_BITS:0]      free_pointer,
  output logic [1:0]               bank_read_soon,

  // Group table
  output logic                     table_read_valid,
  output logic [GROUP_BITS-1:0]    table_read_group,
  input  logic [TABLE_BITS-1:0]    table_read_data,
  input  logic                     table_write_valid,
  input  logic [GROUP_BITS-1:0]    table_write_group,
  input  logic [TABLE_BITS-1:0]    table_write_data,

  // Serializer
  output logic                     payload_busy,
  output logic [LABEL_BITS-1:0]    payload_label,

  // Counter events
  output logic                     drop_event,
  output logic                     blocked_event
);

  localparam int ACKNOWLEDGE_REGISTER_PHASE = ACKNOWLEDGE_PHASE + 1;

  logic                     acknowledge_valid_q;
  logic [MASK_BITS-1:0]     acknowledge_mask_q;

  logic [ENTRY_BITS:0]      fetch_pointer;
  logic                     fetch_start;
  logic                     lookup_valid;
  logic [GROUP_BITS-1:0]    lookup_group;
  logic                     table_valid;
  logic [GROUP_BITS-1:0]    table_group;
  logic [TABLE_BITS-1:0]    table_entry;

  logic                     prefetch_valid;
  logic [GROUP_BITS-1:0]    prefetch_group;
  logic [TABLE_BITS-1:0]    prefetch_entry;
  logic [TABLE_BITS-1:0]    prefetch_view;
  logic [MASK_BITS-1:0]     prefetch_mask;
  logic                     promote;
  logic                     drop;

  logic                     head_valid;
  logic [ENTRY_BITS:0]      head_pointer;
  logic [MASK_BITS-1:0]     remaining;
  logic [PRIORITY_BITS-1:0] head_priority;
  logic [LABEL_BITS-1:0]    head_label;
  logic                     tag_sent;
  logic                     take_head;
  logic                     head_clk;
  logic                     remaining_clk;

  logic                     acknowledge_now;
  logic [MASK_BITS-1:0]     delivered;
  logic [MASK_BITS-1:0]     still_wanted;
  logic                     deliver_now;
  logic                     complete;

  logic [ENTRY_BITS-1:0]    payload_entry;
  logic                     payload_read_next;
  logic                     payload_clk;
  logic                     free_advance;

  // Acknowledgment pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_valid_q <= 1'b0;
      acknowledge_mask_q  <= '0;
    end else begin
      acknowledge_valid_q <= acknowledge_valid;
      acknowledge_mask_q  <= acknowledge_mask;
    end
  end

  // Group lookup, table read, prefetch capture
  assign fetch_start = !lookup_valid && !table_valid && !prefetch_valid
                    && fetch_pointer != fill_pointer;
  assign group_entry = fetch_pointer[ENTRY_BITS-1:0];
  assign table_read_valid = lookup_valid;
  assign table_read_group = lookup_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      lookup_valid  <= 1'b0;
      lookup_group  <= '0;
      table_valid   <= 1'b0;
      table_group   <= '0;
    end else begin
      lookup_valid <= fetch_start;
      table_valid  <= lookup_valid;
      table_group  <= lookup_group;
      if (fetch_start) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        lookup_group  <= group;
      end
    end
  end

  // A config write in the cycle that the read data lands replaces it
  assign table_entry = (table_write_valid && table_write_group == table_group)
                     ? table_write_data : table_read_data;

  // A config write to the prefetched group replaces the prefetched fields
  assign prefetch_view = (table_write_valid && table_write_group == prefetch_group)
                       ? table_write_data : prefetch_entry;
  assign prefetch_mask = prefetch_view[MASK_BITS-1:0];

  assign promote = prefetch_valid && !head_valid;
  assign drop = promote && prefetch_mask == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_group <= '0;
      prefetch_entry <= '0;
    end else if (table_valid) begin
      prefetch_valid <= 1'b1;
      prefetch_group <= table_group;
      prefetch_entry <= table_entry;
    end else begin
      prefetch_entry <= prefetch_view;
      if (promote) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  // Acknowledgment
  assign acknowledge_now = phase[ACKNOWLEDGE_REGISTER_PHASE] && tag_sent;
  assign delivered = acknowledge_valid_q ? (acknowledge_mask_q & remaining) : '0;
  assign still_wanted = remaining & ~delivered;
  assign deliver_now = acknowledge_now && delivered != '0;
  assign complete = acknowledge_now && still_wanted == '0;

  // Head cell
  assign take_head = promote && !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      head_pointer <= '0;
    end else begin
      if (take_head) begin
        head_valid <= 1'b1;
      end else if (complete) begin
        head_valid <= 1'b0;
      end
      if (drop || complete) begin
        head_pointer <= head_pointer + 1'b1;
      end
    end
  end

  // The head's fields and its remaining mask are clocked through gates only when
  // they load, and in reset
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take_head || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_priority <= '0;
      head_label    <= '0;
    end else begin
      head_priority <= prefetch_view[MASK_BITS +: PRIORITY_BITS];
      head_label    <= prefetch_view[MASK_BITS + PRIORITY_BITS +: LABEL_BITS];
    end
  end

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (take_head || acknowledge_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (take_head) begin
      remaining <= prefetch_mask;
    end else begin
      remaining <= still_wanted;
    end
  end

  // Tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid    <= 1'b0;
      reserve_mask     <= '0;
      reserve_priority <= '0;
      tag_sent         <= 1'b0;
    end else begin
      reserve_valid    <= phase[TAG_PHASE-1] && head_valid;
      reserve_mask     <= (phase[TAG_PHASE-1] && head_valid) ? remaining : '0;
      reserve_priority <= (phase[TAG_PHASE-1] && head_valid) ? head_priority : '0;
      if (phase[TAG_PHASE-1]) begin
        tag_sent <= head_valid;
      end
    end
  end

  // Payload reads of beats 0 to 3 at phases 16, 2, 6 and 10
  assign payload_read_next = payload_busy && (phase[1] || phase[5] || phase[9]);

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (deliver_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (!rst_n) begin
      payload_entry <= '0;
      payload_label <= '0;
    end else begin
      payload_entry <= head_pointer[ENTRY_BITS-1:0];
      payload_label <= head_label;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_busy  <= 1'b0;
      read_valid    <= 1'b0;
      read_bank     <= 1'b0;
      read_address  <= '0;
    end else begin
      if (deliver_now) begin
        payload_busy  <= 1'b1;
      end else if (phase[10]) begin
        payload_busy <= 1'b0;
      end
      read_valid   <= deliver_now || payload_read_next;
      read_bank    <= phase[1] || phase[9];
      read_address <= {deliver_now ? head_pointer[ENTRY_BITS-1:0] : payload_entry,
                       phase[5] || phase[9]};
    end
  end

  // Bank of each payload read, two cycles ahead for the ingress ready. The phase-16
  // read depends on an acknowledgment that is not in yet, so any sent tag counts.
  assign bank_read_soon[0] = (phase[14] && tag_sent) || (phase[4] && payload_busy);
  assign bank_read_soon[1] = (phase[0] || phase[8]) && payload_busy;

  // Entries are freed in order, once no payload read of theirs is left
  assign free_advance = free_pointer != head_pointer
                     && !(payload_busy && payload_entry == free_pointer[ENTRY_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
    end else if (free_advance) begin
      free_pointer <= free_pointer + 1'b1;
    end
  end

  // Counter events
  assign drop_event = drop;
  assign blocked_event = acknowledge_now && delivered == '0;

endmodule
