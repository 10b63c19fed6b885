// Output queue.
// Arriving cells take a cell of a 64-cell bank when their header shows at phase 8, and
// their words are written at phases 14, 0, 4 and 8, ahead of any read. Each bank reads
// its complete cells in order into its own four-word egress buffer in cycles without a
// write, and frees a cell when its last word is in the buffer. Egress follows the order
// queue of bank numbers, which keeps slot order and lane order within a slot. Labels are
// kept in registers beside each bank. Label entries, label holders and buffer words are
// clocked through their own clock gates, only in the cycles that load them.
module output_queue
  import fabric_pkg::*;
#(
  localparam int CELL_BITS = $clog2(BANK_CELLS),
  localparam int BANK_BITS = $clog2(OUTPUT_BANKS)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [SLOT_CYCLES-1:0]                  phase,

  // Lane receivers
  input  logic [ACCEPT_LANES-1:0]                 header_valid,
  input  logic [ACCEPT_LANES-1:0][LABEL_BITS-1:0] header_label,
  input  logic [ACCEPT_LANES-1:0][BEAT_BITS-1:0]  lane_word,
  output logic [ACCEPT_LANES-1:0]                 lane_ready,

  // Egress
  output logic                                    candidate_valid,
  output logic [BEAT_BITS-1:0]                    candidate_data,
  output logic [LABEL_BITS-1:0]                   candidate_label,
  output logic                                    candidate_last,
  input  logic                                    take
);

  localparam int LANES = ACCEPT_LANES;
  localparam int BANKS = OUTPUT_BANKS;
  localparam int ROOM_LIMIT = BANK_CELLS - LANE_READY_MIN_FREE;
  localparam int HEADER_PHASE = LANE_HEADER_PHASE + 1;

  // The order queue is written as four interleaved columns, so that the up to four
  // entries of one slot land in different columns
  localparam int ORDER_COLUMNS = 4;
  localparam int COLUMN_BITS = $clog2(ORDER_COLUMNS);
  localparam int ORDER_BITS = $clog2(OUTPUT_CELLS);
  localparam int ORDER_ROWS = OUTPUT_CELLS / ORDER_COLUMNS;
  localparam int PREFETCH_DEPTH = 4;

  // Arrivals
  logic [LANES-1:0]                      arrive;
  logic [LANES-1:0][BANK_BITS-1:0]       arrival_rank;
  logic [BANK_BITS:0]                    arrival_count;
  logic [LANES-1:0][BANK_BITS-1:0]       arrival_bank;
  logic [ORDER_COLUMNS-1:0][BANK_BITS-1:0] ranked_bank;
  logic [BANKS-1:0]                      allocate;
  logic [BANKS-1:0][LABEL_BITS-1:0]      allocate_label;

  // Lane write targets
  logic [LANES-1:0]                      target_active;
  logic [LANES-1:0][CELL_BITS-1:0]       target_cell;

  // Bank writes
  logic                                  write_phase;
  logic [1:0]                            write_word;
  logic [BANKS-1:0]                      bank_write;
  logic [BANKS-1:0][CELL_BITS-1:0]       bank_write_cell;
  logic [BANKS-1:0][BEAT_BITS-1:0]       bank_write_data;

  // Bank state
  logic [BANKS-1:0][CELL_BITS-1:0]       allocate_pointer;
  logic [BANKS-1:0][CELL_BITS:0]         complete_pointer;
  logic [BANKS-1:0][CELL_BITS:0]         read_cell_pointer;
  logic [BANKS-1:0][1:0]                 read_word;
  logic [BANKS-1:0]                      read_issue;
  logic [BANKS-1:0]                      capture_valid;
  logic [BANKS-1:0][1:0]                 capture_word;
  logic [BANKS-1:0]                      release_cell;
  logic [BANKS-1:0][CELL_BITS:0]         used;
  logic [BANKS-1:0]                      bank_room;
  logic [BANKS-1:0][LABEL_BITS-1:0]      label_front;
  logic [BANKS-1:0][LABEL_BITS-1:0]      label_back;
  logic [BANKS-1:0]                      label_back_valid;
  logic [BANKS-1:0]                      label_front_valid;
  logic [BANKS-1:0]                      label_start;
  logic [BANKS-1:0]                      label_pop;
  logic [BANKS-1:0][BEATS_PER_CELL-1:0]  full;
  logic [BANKS-1:0][BEAT_BITS-1:0]       bank_read_data;

  logic [LABEL_BITS-1:0] labels [BANKS][BANK_CELLS];
  logic [BEAT_BITS-1:0]  buffer [BANKS][BEATS_PER_CELL];

  // Order queue
  logic [BANK_BITS-1:0]                    order [ORDER_COLUMNS][ORDER_ROWS];
  logic [ORDER_BITS:0]                     order_write_pointer;
  logic [ORDER_BITS:0]                     order_read_pointer;
  logic [ORDER_COLUMNS-1:0]                column_write;
  logic [ORDER_COLUMNS-1:0][ORDER_BITS-COLUMN_BITS-1:0] column_row;
  logic [ORDER_COLUMNS-1:0][BANK_BITS-1:0] column_value;
  logic                                    refill;
  logic [BANK_BITS-1:0]                    refill_bank;
  logic [PREFETCH_DEPTH-1:0][BANK_BITS-1:0] prefetch_bank;
  logic [PREFETCH_DEPTH-1:0][BANK_BITS-1:0] prefetch_bank_next;
  logic [$clog2(PREFETCH_DEPTH):0]         prefetch_count;
  logic [$clog2(PREFETCH_DEPTH):0]         count_after_pop;

  // Egress
  logic [BANK_BITS-1:0]                  candidate_bank;
  logic [1:0]                            candidate_word;
  logic                                  pop;

  // Arrivals at phase 8, ranked in lane order
  assign arrive = phase[HEADER_PHASE] ? header_valid : '0;

  always_comb begin
    arrival_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrival_rank[lane] = arrival_count[BANK_BITS-1:0];
      arrival_count = arrival_count + (BANK_BITS+1)'(arrive[lane]);
    end
  end

  if (LANES == BANKS) begin : g_lane_banks
    // Lane L always writes bank L
    always_comb begin
      ranked_bank = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        arrival_bank[lane] = BANK_BITS'(lane);
        if (arrive[lane]) begin
          ranked_bank[arrival_rank[lane]] = BANK_BITS'(lane);
        end
      end
    end
  end else begin : g_spread_banks
    // The cells of a slot take consecutive banks from the one after the last used
    logic [BANK_BITS-1:0] next_bank;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        arrival_bank[lane] = next_bank + arrival_rank[lane];
      end
      for (int rank = 0; rank < ORDER_COLUMNS; rank++) begin
        ranked_bank[rank] = next_bank + BANK_BITS'(rank);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_bank <= '0;
      end else begin
        next_bank <= next_bank + arrival_count[BANK_BITS-1:0];
      end
    end
  end

  always_comb begin
    allocate = '0;
    allocate_label = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (arrive[lane] && arrival_bank[lane] == BANK_BITS'(bank)) begin
          allocate[bank] = 1'b1;
          allocate_label[bank] = allocate_label[bank] | header_label[lane];
        end
      end
    end
  end

  // Lane write targets, taken at phase 8 after that phase's last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_active <= '0;
      target_cell   <= '0;
    end else if (phase[HEADER_PHASE]) begin
      target_active <= header_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        target_cell[lane] <= allocate_pointer[arrival_bank[lane]];
      end
    end
  end

  // Words 0 to 3 are written at phases 14, 0, 4 and 8
  assign write_phase = phase[OUTPUT_WRITE_PHASE] || phase[0] || phase[4] || phase[8];
  assign write_word = {phase[4] || phase[8], phase[0] || phase[8]};

  if (LANES == BANKS) begin : g_lane_writes
    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_write[bank]      = write_phase && target_active[bank];
        bank_write_cell[bank] = target_cell[bank];
        bank_write_data[bank] = lane_word[bank];
      end
    end
  end else begin : g_spread_writes
    logic [LANES-1:0][BANK_BITS-1:0] target_bank;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        target_bank <= '0;
      end else if (phase[HEADER_PHASE]) begin
        target_bank <= arrival_bank;
      end
    end

    always_comb begin
      bank_write      = '0;
      bank_write_cell = '0;
      bank_write_data = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (target_active[lane] && target_bank[lane] == BANK_BITS'(bank)) begin
            bank_write[bank]      = write_phase;
            bank_write_cell[bank] = bank_write_cell[bank] | target_cell[lane];
            bank_write_data[bank] = bank_write_data[bank] | lane_word[lane];
          end
        end
      end
    end
  end

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [CELL_BITS+1:0] write_address;
    logic [CELL_BITS+1:0] read_address;

    assign write_address = {bank_write_cell[bank], write_word};
    assign read_address = {read_cell_pointer[bank][CELL_BITS-1:0], read_word[bank]};

    // Read ahead into the buffer in cycles without a write
    assign read_issue[bank] = !bank_write[bank]
                           && complete_pointer[bank] != read_cell_pointer[bank]
                           && !full[bank][read_word[bank]];

    sram_256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_write[bank] || read_issue[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_write[bank] ? write_address : read_address),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );

    assign release_cell[bank] = capture_valid[bank] && capture_word[bank] == 2'd3;
    assign label_start[bank] = read_issue[bank] && read_word[bank] == 2'd0;
    assign label_pop[bank] = pop && candidate_bank == BANK_BITS'(bank);
    assign bank_room[bank] = used[bank] <= (CELL_BITS+1)'(ROOM_LIMIT);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocate_pointer[bank]    <= '0;
        complete_pointer[bank]    <= '0;
        read_cell_pointer[bank]   <= '0;
        read_word[bank]           <= '0;
        capture_valid[bank]       <= 1'b0;
        capture_word[bank]        <= '0;
        used[bank]                <= '0;
        full[bank]                <= '0;
      end else begin
        if (allocate[bank]) begin
          allocate_pointer[bank] <= allocate_pointer[bank] + 1'b1;
        end
        if (bank_write[bank] && phase[8]) begin
          complete_pointer[bank] <= complete_pointer[bank] + 1'b1;
        end
        if (read_issue[bank]) begin
          read_word[bank] <= read_word[bank] + 2'd1;
          if (read_word[bank] == 2'd3) begin
            read_cell_pointer[bank] <= read_cell_pointer[bank] + 1'b1;
          end
        end
        capture_valid[bank] <= read_issue[bank];
        capture_word[bank]  <= read_word[bank];
        used[bank] <= used[bank] + (CELL_BITS+1)'(allocate[bank])
                                 - (CELL_BITS+1)'(release_cell[bank]);
        for (int word = 0; word < BEATS_PER_CELL; word++) begin
          if (capture_valid[bank] && capture_word[bank] == 2'(word)) begin
            full[bank][word] <= 1'b1;
          end else if (take && candidate_bank == BANK_BITS'(bank)
                       && candidate_word == 2'(word)) begin
            full[bank][word] <= 1'b0;
          end
        end
      end
    end

    // Egress buffer, one clock gate a word
    for (genvar word = 0; word < BEATS_PER_CELL; word++) begin : g_buffer_word
      logic word_clk;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (capture_valid[bank] && capture_word[bank] == 2'(word)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [BEAT_BITS-1:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= bank_read_data[bank];
      end

      assign buffer[bank][word] = stored;
    end

    // Labels, one clock gate an entry
    for (genvar entry = 0; entry < BANK_CELLS; entry++) begin : g_label
      logic label_clk;

      clock_gate u_label_gate (
        .clk         (clk),
        .enable      (allocate[bank] && allocate_pointer[bank] == CELL_BITS'(entry)),
        .test_enable (scan_en),
        .gated_clk   (label_clk)
      );

      logic [LABEL_BITS-1:0] stored;

      always_ff @(posedge label_clk) begin
        stored <= allocate_label[bank];
      end

      assign labels[bank][entry] = stored;
    end

    // Labels leave the array when a cell's first word is read, which is before its bank
    // cell can be freed and taken again. The front label belongs to the cell that egress
    // takes from this bank, and the back label to the cell read in behind it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        label_back_valid[bank] <= 1'b0;
      end else if (label_start[bank] && label_pop[bank]) begin
        label_back_valid[bank] <= label_back_valid[bank];
      end else if (label_start[bank] && label_front_valid[bank]) begin
        label_back_valid[bank] <= 1'b1;
      end else if (label_pop[bank]) begin
        label_back_valid[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        label_front_valid[bank] <= 1'b0;
      end else if (label_start[bank]) begin
        label_front_valid[bank] <= 1'b1;
      end else if (label_pop[bank] && !label_back_valid[bank]) begin
        label_front_valid[bank] <= 1'b0;
      end
    end

    logic front_load;
    logic back_load;
    logic front_clk;
    logic back_clk;

    assign front_load = (label_pop[bank] && label_back_valid[bank])
                     || (label_start[bank] && (label_pop[bank] || !label_front_valid[bank]));
    assign back_load = label_start[bank] && label_front_valid[bank]
                    && !(label_pop[bank] && !label_back_valid[bank]);

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (front_load),
      .test_enable (scan_en),
      .gated_clk   (front_clk)
    );

    clock_gate u_back_gate (
      .clk         (clk),
      .enable      (back_load),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    logic [LABEL_BITS-1:0] front_stored;
    logic [LABEL_BITS-1:0] back_stored;

    always_ff @(posedge front_clk) begin
      if (label_pop[bank] && label_back_valid[bank]) begin
        front_stored <= label_back[bank];
      end else begin
        front_stored <= labels[bank][read_cell_pointer[bank][CELL_BITS-1:0]];
      end
    end

    always_ff @(posedge back_clk) begin
      back_stored <= labels[bank][read_cell_pointer[bank][CELL_BITS-1:0]];
    end

    assign label_front[bank] = front_stored;
    assign label_back[bank] = back_stored;
  end

  // Ready for a cell
  if (LANES == BANKS) begin : g_lane_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_ready <= '0;
      end else begin
        lane_ready <= bank_room;
      end
    end
  end else begin : g_shared_ready
    // The bank of a lane is known only when the cells arrive, so every bank needs room
    logic every_bank_room;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        every_bank_room <= 1'b0;
      end else begin
        every_bank_room <= &bank_room;
      end
    end

    assign lane_ready = {LANES{every_bank_room}};
  end

  // Order queue writes, up to four in one cycle
  always_comb begin
    for (int column = 0; column < ORDER_COLUMNS; column++) begin
      logic [COLUMN_BITS-1:0] offset;
      offset = COLUMN_BITS'(column) - order_write_pointer[COLUMN_BITS-1:0];
      column_write[column] = (BANK_BITS+1)'(offset) < arrival_count;
      column_row[column] = order_write_pointer[ORDER_BITS-1:COLUMN_BITS]
                         + (ORDER_BITS-COLUMN_BITS)'(COLUMN_BITS'(column)
                                                     < order_write_pointer[COLUMN_BITS-1:0]);
      column_value[column] = ranked_bank[offset];
    end
  end

  for (genvar column = 0; column < ORDER_COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (column_write[column]) begin
        order[column][column_row[column]] <= column_value[column];
      end
    end
  end

  // Order queue reads into a short register queue in front of egress. It adds four
  // entries to the 256 because a cell stays queued after its bank has freed it, while
  // its words wait in the egress buffer, and every bank can be full at that moment.
  assign pop = take && candidate_last;
  assign refill = order_write_pointer != order_read_pointer
               && (prefetch_count != ($clog2(PREFETCH_DEPTH)+1)'(PREFETCH_DEPTH) || pop);
  assign refill_bank = order[order_read_pointer[COLUMN_BITS-1:0]]
                            [order_read_pointer[ORDER_BITS-1:COLUMN_BITS]];
  assign count_after_pop = prefetch_count - ($clog2(PREFETCH_DEPTH)+1)'(pop);

  always_comb begin
    for (int index = 0; index < PREFETCH_DEPTH; index++) begin
      if (pop && index < PREFETCH_DEPTH - 1) begin
        prefetch_bank_next[index] = prefetch_bank[index + 1];
      end else begin
        prefetch_bank_next[index] = prefetch_bank[index];
      end
      if (refill && count_after_pop == ($clog2(PREFETCH_DEPTH)+1)'(index)) begin
        prefetch_bank_next[index] = refill_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer  <= '0;
      prefetch_bank       <= '0;
      prefetch_count      <= '0;
      candidate_word      <= '0;
    end else begin
      order_write_pointer <= order_write_pointer + (ORDER_BITS+1)'(arrival_count);
      if (refill) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      prefetch_bank  <= prefetch_bank_next;
      prefetch_count <= count_after_pop + ($clog2(PREFETCH_DEPTH)+1)'(refill);
      if (take) begin
        candidate_word <= candidate_word + 2'd1;
      end
    end
  end

  // Egress candidate
  assign candidate_bank = prefetch_bank[0];
  assign candidate_valid = prefetch_count != '0 && full[candidate_bank][candidate_word];
  assign candidate_data = buffer[candidate_bank][candidate_word];
  assign candidate_label = label_front[candidate_bank];
  assign candidate_last = candidate_word == 2'd3;

endmodule
