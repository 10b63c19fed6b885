// No control output of the plane is unknown once reset has reached it
`timescale 1ns/1ps

module reset_x_tb;
  import fabric_pkg::*;

  localparam int RESET_CYCLES = 16;
  // Two synchronizer stages, the reset pipeline and one cycle for the gated output registers
  localparam int SETTLE_CYCLES = 2 + RESET_PIPE_DEPTH + 1;
  localparam int RUN_CYCLES = 8 * SLOT_CYCLES;

  logic clk;
  logic rst_n;
  logic [PORTS-1:0] ingress_ready;
  logic [PORTS-1:0] ingress_reset;
  logic [PORTS-1:0] egress_valid;
  logic [PORTS-1:0] egress_reset;
  logic [BEAT_BITS-1:0] egress_data [PORTS];
  logic [LABEL_BITS-1:0] egress_label [PORTS];
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [TOP_CHAINS-1:0] scan_out;

`define RESET_X_PORT(p) \
    .ingress``p``_valid (1'b0), \
    .ingress``p``_ready (ingress_ready[p]), \
    .ingress``p``_data  ('0), \
    .ingress``p``_group ('0), \
    .ingress``p``_reset (ingress_reset[p]), \
    .egress``p``_valid  (egress_valid[p]), \
    .egress``p``_ready  (1'b1), \
    .egress``p``_data   (egress_data[p]), \
    .egress``p``_label  (egress_label[p]), \
    .egress``p``_reset  (egress_reset[p]),

  fabric_plane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    `RESET_X_PORT(0)
    `RESET_X_PORT(1)
    `RESET_X_PORT(2)
    `RESET_X_PORT(3)
    `RESET_X_PORT(4)
    `RESET_X_PORT(5)
    `RESET_X_PORT(6)
    `RESET_X_PORT(7)
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b1),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

`undef RESET_X_PORT

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  wire [4*PORTS+1:0] controls = {ingress_ready, ingress_reset, egress_valid, egress_reset, ahb_hreadyout, ahb_hresp};

  function automatic string unknown_names();
    string names = "";
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(ingress_ready[p])) names = {names, $sformatf(" ingress%0d_ready", p)};
      if ($isunknown(ingress_reset[p])) names = {names, $sformatf(" ingress%0d_reset", p)};
      if ($isunknown(egress_valid[p])) names = {names, $sformatf(" egress%0d_valid", p)};
      if ($isunknown(egress_reset[p])) names = {names, $sformatf(" egress%0d_reset", p)};
    end
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    return names;
  endfunction

  int errors;
  int first_known;

  // ENABLE is written at every port after reset, so that ingress_ready shows its ready register
  // and not only the cleared enable. One write at a time, each with its own data phase.
  bit hready_unknown;
  bit data_phase;
  int enabled_ports;
  int enable_errors;

  always_comb ahb_hready = hready_unknown ? 1'bx : data_phase ? ahb_hreadyout : 1'b1;

  task automatic bus_step(int cycle);
    if (ahb_hsel && ahb_hready === 1'b1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'd1;
      data_phase = 1'b1;
    end else if (data_phase && ahb_hreadyout === 1'b1) begin
      data_phase = 1'b0;
      if (ahb_hresp !== 1'b0) begin
        $display("RESET write of ENABLE at port %0d got %b", enabled_ports, ahb_hresp);
        enable_errors++;
      end
      enabled_ports++;
    end
    if (!data_phase && !ahb_hsel && cycle > RESET_CYCLES && enabled_ports < PORTS) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = 16'((enabled_ports << 10) | ((COUNTER_BASE + 4) << 2));
    end
  endtask

  initial begin
    string injected;
    errors = 0;
    first_known = -1;
    enabled_ports = 0;
    enable_errors = 0;
    data_phase = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd0;

    // An interconnect drives hready high while no transfer is under way. A fault case leaves it unknown.
    hready_unknown = 1'b0;
    if ($value$plusargs("inject_x=%s", injected)) begin
      if (injected != "ahb_hready") $fatal(1, "unknown injection %s", injected);
      hready_unknown = 1'b1;
      $display("RESET injected X on %s", injected);
    end

    rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #0.2;
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
      bus_step(cycle);
      if (first_known < 0 && !$isunknown(controls)) first_known = cycle;
      if (cycle >= SETTLE_CYCLES && $isunknown(controls)) begin
        if (errors < 10) $display("cycle %0d%s: unknown:%s", cycle, rst_n ? "" : " (in reset)", unknown_names());
        errors++;
      end
    end

    $display("RESET control outputs known from cycle %0d of reset, checked from cycle %0d to %0d, %0d cycles with an unknown",
             first_known, SETTLE_CYCLES, RESET_CYCLES + RUN_CYCLES - 1, errors);
    $display("RESET at the end: ingress_ready %b, ingress_reset %b, egress_valid %b, egress_reset %b, hreadyout %b, hresp %b",
             ingress_ready, ingress_reset, egress_valid, egress_reset, ahb_hreadyout, ahb_hresp);
    $display("RESET port enable written at %0d of %0d ports", enabled_ports, PORTS);
    if (enabled_ports != PORTS || ingress_ready !== '1) begin
      $display("RESET enabled ports not all ready");
      enable_errors++;
    end
    if (errors == 0 && enable_errors == 0 && first_known >= 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      if (errors != 0 || first_known < 0) $error("control outputs unknown after reset");
      if (enable_errors != 0) $error("ports not ready once enabled");
    end
    $finish;
  end

endmodule
