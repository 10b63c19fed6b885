// Self-checking testbench of ahb_slave with the config stations and simple tile responders
module ahb_slave_tb;
  import fabric_pkg::*;

  localparam int REQUEST_BITS = CONFIG_DATA_BITS + CONFIG_ADDRESS_BITS + 1 + PORT_BITS + 1;
  localparam int ANSWER_BITS = CONFIG_DATA_BITS + 1;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Reset as in the plane: synchronizer, then the pipeline to the spine and the tiles
  logic front_rst_n;
  logic [RESET_PIPE_DEPTH:0] reset_pipe;
  logic tile_rst_n;

  reset_synchronizer u_reset_synchronizer (
    .clk(clk),
    .rst_async_n(rst_n),
    .rst_sync_n(front_rst_n)
  );

  assign reset_pipe[0] = front_rst_n;

  for (genvar d = 1; d <= RESET_PIPE_DEPTH; d++) begin : g_reset
    always_ff @(posedge clk) begin
      reset_pipe[d] <= reset_pipe[d-1];
    end
  end

  assign tile_rst_n = reset_pipe[RESET_PIPE_DEPTH];

  // AHB master side
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Interconnect: hready comes from the slave of the data phase, and is high while
  // the bus itself is in reset. Another slave can hold it low in its own data phase.
  logic bus_rst_n = 1'b0;
  logic other_wait = 1'b0;
  logic data_phase_here;

  always @(posedge clk) begin
    if (!bus_rst_n) begin
      data_phase_here <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_here <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = data_phase_here ? ahb_hreadyout : !other_wait;

  logic request_valid;
  logic [PORT_BITS-1:0] request_port;
  logic request_write;
  logic [CONFIG_ADDRESS_BITS-1:0] request_address;
  logic [CONFIG_DATA_BITS-1:0] request_data;
  logic answer_valid;
  logic [CONFIG_DATA_BITS-1:0] answer_data;

  ahb_slave u_ahb_slave (
    .clk(clk),
    .front_rst_n(front_rst_n),
    .rst_n(tile_rst_n),
    .targets_rst_n(&reset_pipe),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .config_valid(request_valid),
    .config_port(request_port),
    .config_write(request_write),
    .config_address(request_address),
    .config_write_data(request_data),
    .config_read_valid(answer_valid),
    .config_read_data(answer_data)
  );

  // Config trunk with its stations
  logic [CONFIG_STATIONS:0][REQUEST_BITS-1:0] request_bus;
  logic [CONFIG_STATIONS:0][ANSWER_BITS-1:0] answer_bus;
  logic tile_valid;
  logic [PORT_BITS-1:0] tile_port;
  logic tile_write;
  logic [CONFIG_ADDRESS_BITS-1:0] tile_address;
  logic [CONFIG_DATA_BITS-1:0] tile_data;
  logic [PORTS-1:0] tile_answer_valid;
  logic [PORTS-1:0][CONFIG_DATA_BITS-1:0] tile_answer_data;
  logic [CONFIG_DATA_BITS-1:0] merged_data;

  assign request_bus[0] = {request_data, request_address, request_write, request_port, request_valid};
  assign {tile_data, tile_address, tile_write, tile_port, tile_valid} = request_bus[CONFIG_STATIONS];

  always_comb begin
    merged_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (tile_answer_valid[p]) begin
        merged_data = merged_data | tile_answer_data[p];
      end
    end
  end

  assign answer_bus[0] = {merged_data, |tile_answer_valid};
  assign {answer_data, answer_valid} = answer_bus[CONFIG_STATIONS];

  for (genvar s = 0; s < CONFIG_STATIONS; s++) begin : g_station
    bus_station #(.WIDTH(REQUEST_BITS), .CONTROL_BITS(1)) u_request_station (
      .clk(clk), .rst_n(tile_rst_n), .d(request_bus[s]), .q(request_bus[s+1]));
    bus_station #(.WIDTH(ANSWER_BITS), .CONTROL_BITS(1)) u_answer_station (
      .clk(clk), .rst_n(tile_rst_n), .d(answer_bus[s]), .q(answer_bus[s+1]));
  end

  // Tile responders: group words, counters and the control word, answer after a set delay
  int errors = 0;
  int answer_delay = 2;
  int requests_seen = 0;
  int writes_answered = 0;
  logic [20:0] group_word [PORTS][GROUPS];
  logic [31:0] counter [PORTS][4];
  logic control [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_tile
    int countdown;
    logic [31:0] answer;
    logic answer_write;

    always @(posedge clk) begin
      tile_answer_valid[p] <= 1'b0;
      tile_answer_data[p] <= 32'hDEAD_0000 + 32'(p);
      if (!tile_rst_n) begin
        countdown = 0;
        control[p] = 1'b0;
        if (tile_valid && tile_port == 3'(p)) begin
          $error("port %0d: request while the tile is in reset", p);
          errors++;
        end
      end else begin
        if (tile_valid && tile_port == 3'(p)) begin
          requests_seen++;
          if (countdown != 0) begin
            $error("port %0d: second request while one is open", p);
            errors++;
          end
          if (tile_address < 8'h40) begin
            answer = tile_write ? 32'h0 : {11'h000, group_word[p][tile_address[5:0]]};
            if (tile_write) begin
              group_word[p][tile_address[5:0]] = tile_data[20:0];
            end
          end else if (tile_address < 8'h44) begin
            answer = tile_write ? 32'h0 : counter[p][tile_address[1:0]];
            if (tile_write) begin
              counter[p][tile_address[1:0]] = 32'h0;
            end
          end else if (tile_address == 8'h44) begin
            answer = tile_write ? 32'h0 : 32'(control[p]);
            if (tile_write) begin
              control[p] = tile_data[0];
            end
          end else begin
            $error("port %0d: request for word %h", p, tile_address);
            errors++;
          end
          answer_write = tile_write;
          countdown = answer_delay;
        end else if (countdown > 1) begin
          countdown--;
        end else if (countdown == 1) begin
          countdown = 0;
          tile_answer_valid[p] <= 1'b1;
          tile_answer_data[p] <= answer;
          if (answer_write) begin
            writes_answered++;
          end
        end
      end
    end
  end

  // Requests out of the slave and answers back to it
  int requests_out = 0;
  int answers_in = 0;

  always @(posedge clk) begin
    if (request_valid) begin
      requests_out++;
    end
    if (answer_valid) begin
      answers_in++;
    end
  end

  // AHB protocol checks on every cycle
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;

  always @(posedge clk) begin
    if (ahb_hresp && ahb_hreadyout && !(last_hresp && !last_hreadyout)) begin
      $error("ERROR response without its first cycle");
      errors++;
    end
    if (last_hresp && !last_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
      $error("ERROR response cut short");
      errors++;
    end
    last_hresp <= ahb_hresp;
    last_hreadyout <= ahb_hreadyout;
  end

  // Known response once the bus is out of reset
  always @(posedge clk) begin
    if (bus_rst_n && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      $error("unknown hreadyout or hresp");
      errors++;
    end
  end

  // A run that hangs fails
  initial begin
    #100000;
    $error("ahb_slave_tb timed out");
    $finish;
  end

  // Nothing goes to the tiles from the cycle in which the front end enters reset
  // until the tiles leave reset
  logic front_ready_before = 1'b0;

  always @(posedge clk) begin
    if (request_valid && !(front_ready_before && tile_rst_n)) begin
      $error("request sent during a reset");
      errors++;
    end
    front_ready_before <= front_rst_n;
  end

  // Master, driven and sampled on the falling edge so that it reads each cycle's values
  int waits;

  task automatic start_address(input logic write, input logic [15:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
  endtask

  task automatic end_address();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = 16'hFFFF;
    ahb_hwrite = 1'b0;
  endtask

  // Waits in the address phase until it is taken, then moves into the data phase
  task automatic take_address();
    while (!ahb_hready) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // Waits for the last data phase cycle; returns its hresp and hrdata
  task automatic finish_data(output logic response, output logic [31:0] read_data);
    waits = 0;
    while (!ahb_hreadyout && waits <= 200) begin
      waits++;
      @(negedge clk);
    end
    if (waits > 200) begin
      $error("access never completes");
      errors++;
    end
    response = ahb_hresp;
    read_data = ahb_hrdata;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [2:0] size,
                        input logic [31:0] write_data, input logic expect_error, input logic check_data,
                        input logic [31:0] expected_data);
    logic response;
    logic [31:0] read_data;
    @(negedge clk);
    start_address(write, address, size);
    take_address();
    end_address();
    ahb_hwdata = write_data;
    finish_data(response, read_data);
    if (response !== expect_error) begin
      $error("%s %h size %0d: response %b, expected %b", write ? "write" : "read", address, size, response, expect_error);
      errors++;
    end
    if (check_data && !expect_error && read_data !== expected_data) begin
      $error("read %h: data %h, expected %h", address, read_data, expected_data);
      errors++;
    end
  endtask

  task automatic write_word(input int port, input int word, input logic [31:0] data);
    access(1'b1, 16'(port * 'h400 + word * 4), 3'd2, data, 1'b0, 1'b0, '0);
  endtask

  task automatic read_word(input int port, input int word, input logic [31:0] expected);
    access(1'b0, 16'(port * 'h400 + word * 4), 3'd2, '0, 1'b0, 1'b1, expected);
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size);
    int count_before;
    count_before = requests_seen;
    access(write, address, size, 32'h1234_5678, 1'b1, 1'b0, '0);
    repeat (8) @(posedge clk);
    if (requests_seen != count_before) begin
      $error("bad access %h reached a tile", address);
      errors++;
    end
  endtask

  // Plane reset: rst_n low for some cycles, asynchronous to the clock
  task automatic pulse_reset(input int cycles);
    #3 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #2 rst_n = 1'b1;
  endtask

  // Plane reset over a bad access: rst_n falls in data cycle fall_cycle and is seen low by
  // pulse_edges clock edges. The front end takes rst_n one edge late, so the address check is
  // always made out of reset and the response is the check's wait state and a whole ERROR pair.
  task automatic error_across_reset(input int fall_cycle, input int pulse_edges);
    string responses = "";
    int cycles = 0;
    int count_before;
    count_before = requests_seen;

    @(negedge clk);
    start_address(1'b0, 16'h0540, 3'd2);
    take_address();
    end_address();
    fork
      begin
        repeat (fall_cycle - 1) @(negedge clk);
        pulse_reset(pulse_edges);
      end
      begin
        while (cycles < 40) begin
          responses = {responses, $sformatf(" %b,%b", ahb_hreadyout, ahb_hresp)};
          cycles++;
          if (ahb_hreadyout === 1'b1) begin
            break;
          end
          @(negedge clk);
        end
      end
    join

    if (responses != " 0,0 0,1 1,1") begin
      $error("%0d-edge reset from data cycle %0d: hreadyout,hresp%s, expected 0,0 0,1 1,1",
             pulse_edges, fall_cycle, responses);
      errors++;
    end

    repeat (RESET_PIPE_DEPTH + 5) @(posedge clk);
    wait (front_rst_n && tile_rst_n);
    if (requests_seen != count_before) begin
      $error("bad access 0540 reached a tile");
      errors++;
    end
    read_word(1, 5, 32'(1000 + 5));
  endtask

  // Read abandoned by a reset of the AHB bus alone, cut_cycles into its data phase. The
  // interconnect takes bus_rst_n at a clock edge, so bus_rst_n falls in the last data cycle
  // and hready is high, with the bus idle, for the next reset_cycles cycles.
  task automatic abandon_read(input logic [15:0] address, input int cut_cycles, input int reset_cycles);
    @(negedge clk);
    start_address(1'b0, address, 3'd2);
    take_address();
    end_address();
    repeat (cut_cycles - 1) begin
      if (ahb_hreadyout) begin
        $error("read %h completed before the bus reset", address);
        errors++;
      end
      @(negedge clk);
    end

    bus_rst_n = 1'b0;
    repeat (reset_cycles) begin
      @(negedge clk);
      if (!ahb_hready) begin
        $error("hready low in a bus reset");
        errors++;
      end
    end
    bus_rst_n = 1'b1;
  endtask

  // Access that must complete on its own tile's answer: when it completes, its request has
  // gone out and every request sent has been answered. A write must also have been answered
  // by its tile, which does the write before it answers.
  task automatic own_answer_access(input string label, input logic write, input logic [15:0] address,
                                   input logic [31:0] data, input int unanswered);
    int requests_before;
    int writes_before;
    requests_before = requests_out;
    writes_before = writes_answered;

    if (write) begin
      access(1'b1, address, 3'd2, data, 1'b0, 1'b0, '0);
    end else begin
      access(1'b0, address, 3'd2, '0, 1'b0, 1'b1, data);
    end

    if (requests_out == requests_before) begin
      $error("%s: %s %h completed before its request went out", label, write ? "write" : "read", address);
      errors++;
    end
    if (requests_out - answers_in != unanswered) begin
      $error("%s: %s %h completed after %0d wait states with requests unanswered (%0d)",
             label, write ? "write" : "read", address, waits, requests_out - answers_in - unanswered);
      errors++;
    end
    if (write && writes_answered == writes_before) begin
      $error("%s: write %h given OKAY before its tile had done it", label, address);
      errors++;
    end
  endtask

  // Accesses after two bus resets, each cutting a read of port 0 group 5 whose answer is
  // still out when the next access starts
  task automatic accesses_after_bus_reset(input int cut_cycles, input int reset_cycles);
    string label;
    int unanswered;
    label = $sformatf("%0d-cycle bus reset after data cycle %0d", reset_cycles, cut_cycles);
    group_word[0][5] = 21'h0AA;
    group_word[1][6] = 21'h155;

    // Requests dropped in earlier plane resets are never answered, so the balance starts here
    unanswered = requests_out - answers_in;

    abandon_read(16'h0014, cut_cycles, reset_cycles);
    own_answer_access(label, 1'b0, 16'h0418, 32'h155, unanswered);
    own_answer_access(label, 1'b0, 16'h0418, 32'h155, unanswered);

    abandon_read(16'h0014, cut_cycles, reset_cycles);
    own_answer_access(label, 1'b1, 16'h0418, 32'h1FF, unanswered);
    own_answer_access(label, 1'b0, 16'h0418, 32'h1FF, unanswered);

    repeat (answer_delay + 2 * CONFIG_STATIONS + 4) @(posedge clk);
  endtask

  // Data cycles after which a bus reset cuts an access
  localparam int BUS_RESET_CUTS [5] = '{1, 2, 4, 7, 10};

  initial begin
    logic response;
    logic [31:0] read_data;
    logic [31:0] value;

    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_word[p][g] = 21'(p * 1000 + g);
      end
      for (int c = 0; c < 4; c++) begin
        counter[p][c] = 32'h1000_0000 + 32'(p * 16 + c);
      end
    end

    repeat (4) @(posedge clk);
    bus_rst_n = 1'b1;
    rst_n = 1'b1;
    wait (tile_rst_n);
    repeat (2) @(posedge clk);

    // Reads and writes on every port, with the answer delay varied
    for (int p = 0; p < PORTS; p++) begin
      answer_delay = 1 + p % 4;
      read_word(p, 5, 32'(p * 1000 + 5));
      value = $urandom;
      write_word(p, p + 7, value);
      read_word(p, p + 7, {11'h000, value[20:0]});
      read_word(p, 'h40 + p % 4, 32'h1000_0000 + 32'(p * 16 + p % 4));
      write_word(p, 'h40 + p % 4, 32'hFFFF_FFFF);
      read_word(p, 'h40 + p % 4, 32'h0);
    end
    $display("ahb_slave_tb: read and write done, last access %0d wait states", waits);

    // The address map example: group 5 of port 6
    write_word(6, 5, 32'h0015_5AA5);
    read_word(6, 5, 32'h0015_5AA5);
    access(1'b0, 16'h1814, 3'd2, '0, 1'b0, 1'b1, 32'h0015_5AA5);

    // IDLE and BUSY take no wait state, and neither does a transfer for another slave
    @(negedge clk);
    ahb_hsel = 1'b1;
    ahb_htrans = IDLE;
    @(negedge clk);
    ahb_htrans = BUSY;
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = NONSEQ;
    @(negedge clk);
    end_address();
    repeat (3) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        $error("IDLE, BUSY or unselected transfer not answered at once");
        errors++;
      end
      @(negedge clk);
    end

    // Wait states of another slave after a transfer that was not for this one
    @(negedge clk);
    ahb_hsel = 1'b0;
    ahb_htrans = NONSEQ;
    ahb_haddr = 16'hFFFF;
    ahb_hsize = 3'd0;
    @(negedge clk);
    end_address();
    other_wait = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (!ahb_hreadyout || ahb_hresp) begin
        $error("slave answers in another slave's data phase");
        errors++;
      end
    end
    other_wait = 1'b0;
    ahb_hsize = 3'd2;

    // Bad accesses
    expect_error(1'b0, 16'h0000, 3'd0);
    expect_error(1'b1, 16'h0004, 3'd1);
    expect_error(1'b0, 16'h0002, 3'd2);
    expect_error(1'b0, 16'h0401, 3'd2);
    expect_error(1'b1, 16'h2000, 3'd2);
    expect_error(1'b0, 16'hE004, 3'd2);
    expect_error(1'b0, 16'h0114, 3'd2);
    expect_error(1'b1, 16'h1FFC, 3'd2);
    expect_error(1'b0, 16'h0D14, 3'd2);
    expect_error(1'b1, 16'h0D14, 3'd2);
    expect_error(1'b1, 16'h0D18, 3'd2);
    expect_error(1'b1, 16'h0D10, 3'd1);
    read_word(3, 'h42, 32'h1000_0000 + 32'(3 * 16 + 2));

    // The port control word, the last word that exists
    read_word(3, 'h44, 32'h0);
    write_word(3, 'h44, 32'hFFFF_FFFF);
    read_word(3, 'h44, 32'h1);
    access(1'b0, 16'h0D10, 3'd2, '0, 1'b0, 1'b1, 32'h1);
    write_word(0, 'h44, 32'h0000_0001);
    read_word(0, 'h44, 32'h1);

    // Back to back: the second address phase sits in the last data cycle of the first
    answer_delay = 1;
    @(negedge clk);
    start_address(1'b1, 16'h0408, 3'd2);
    take_address();
    ahb_hwdata = 32'h000A_BCDE;
    start_address(1'b0, 16'h0408, 3'd2);
    finish_data(response, read_data);
    if (response) begin
      $error("back to back write failed");
      errors++;
    end
    @(negedge clk);
    end_address();
    finish_data(response, read_data);
    if (response || read_data !== 32'h000A_BCDE) begin
      $error("back to back read %h, response %b", read_data, response);
      errors++;
    end

    // An access made while the front end is in reset is done after the tiles leave it
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $error("front end in reset with nothing pending is not ready");
      errors++;
    end
    fork
      pulse_reset(6);
      begin
        @(negedge clk);
        if (front_rst_n) begin
          $error("front end left reset too early for this case");
          errors++;
        end
        access(1'b1, 16'h0C10, 3'd2, 32'h0012_3456, 1'b0, 1'b0, '0);
      end
    join
    read_word(3, 4, 32'h0012_3456);

    // An access in the first cycle after the front end leaves reset waits for the tiles
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    wait (front_rst_n);
    access(1'b1, 16'h1C20, 3'd2, 32'h0001_7777, 1'b0, 1'b0, '0);
    read_word(7, 8, 32'h0001_7777);

    // A bad access made in reset still ends with ERROR
    fork
      pulse_reset(5);
      expect_error(1'b0, 16'h0A00, 3'd2);
    join

    // A reset in the first data cycle, before the request goes out, only delays the access.
    // rst_n falls in the address phase, because the front end enters reset at the next edge.
    @(negedge clk);
    start_address(1'b1, 16'h1420, 3'd2);
    rst_n = 1'b0;
    take_address();
    end_address();
    ahb_hwdata = 32'h0000_4242;
    if (front_rst_n) begin
      $error("front end not in reset in the first data cycle");
      errors++;
    end
    repeat (2) @(posedge clk);
    #2 rst_n = 1'b1;
    @(negedge clk);
    finish_data(response, read_data);
    if (response !== 1'b0) begin
      $error("access delayed by reset ended with ERROR");
      errors++;
    end
    read_word(5, 8, 32'h0000_4242);

    // A request that is out when the front end enters reset ends with ERROR
    answer_delay = 12;
    @(negedge clk);
    start_address(1'b0, 16'h0814, 3'd2);
    take_address();
    end_address();
    wait (u_ahb_slave.config_valid);
    repeat (2) @(posedge clk);
    pulse_reset(4);
    @(negedge clk);
    finish_data(response, read_data);
    if (response !== 1'b1) begin
      $error("access cut by reset did not end with ERROR");
      errors++;
    end
    if (front_rst_n !== 1'b1) begin
      $error("ERROR response given in reset");
      errors++;
    end
    answer_delay = 3;
    read_word(2, 5, 32'(2 * 1000 + 5));

    // A write whose answer comes back while the front end is already in reset
    answer_delay = 1;
    @(negedge clk);
    start_address(1'b1, 16'h0018, 3'd2);
    take_address();
    end_address();
    ahb_hwdata = 32'h0000_0666;
    wait (u_ahb_slave.config_valid);
    @(posedge clk);
    pulse_reset(3);
    @(negedge clk);
    finish_data(response, read_data);
    if (response !== 1'b1) begin
      $error("write cut by reset did not end with ERROR");
      errors++;
    end
    read_word(0, 6, 32'h0000_0666);

    // A reset pulse between two clock edges, with an access captured while the front end is
    // in reset: the front end is out again before the pulse reaches the tiles, so the request
    // must wait for the whole reset pipeline or its answer is lost in the tiles' reset.
    // The address phase comes a cycle after the pulse, once the front end has taken it.
    @(negedge clk);
    #1 rst_n = 1'b0;
    #2 rst_n = 1'b1;
    @(negedge clk);
    if (front_rst_n) begin
      $error("front end not in reset after a short pulse");
      errors++;
    end
    start_address(1'b1, 16'h0C24, 3'd2);
    take_address();
    end_address();
    ahb_hwdata = 32'h0000_5151;
    finish_data(response, read_data);
    if (response !== 1'b0) begin
      $error("access across a short reset ended with ERROR");
      errors++;
    end
    read_word(3, 9, 32'h0000_5151);

    // Plane reset over the ERROR response
    for (int fall_cycle = 1; fall_cycle <= 3; fall_cycle++) begin
      for (int pulse_edges = 1; pulse_edges <= 3; pulse_edges++) begin
        error_across_reset(fall_cycle, pulse_edges);
      end
    end

    // Reset of the AHB bus alone while an access waits for its tile
    answer_delay = 12;
    foreach (BUS_RESET_CUTS[i]) begin
      for (int reset_cycles = 1; reset_cycles <= 4; reset_cycles++) begin
        accesses_after_bus_reset(BUS_RESET_CUTS[i], reset_cycles);
      end
    end

    repeat (10) @(posedge clk);
    $display("ahb_slave_tb: %0d requests reached the tiles, %0d errors", requests_seen, errors);
    if (errors != 0) begin
      $error("ahb_slave_tb FAILED");
    end else begin
      $display("ahb_slave_tb PASSED");
    end
    $finish;
  end

endmodule
