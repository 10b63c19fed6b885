// Exhaustive reach and permutation sweeps and the fairness simulation of the network model
module network_check;
  import fabric_model_pkg::*;

  int failures;
  int fault_choice;
  fault_t fault;

  function automatic void report_failure(string text);
    failures++;
    if (failures <= 10) $display("FAIL %s", text);
  endfunction

  // Reach: one tag alone, every mask, every input and rotation
  task automatic sweep_reach(int lanes);
    network_model network = new(lanes, fault);
    int cases = 0;
    int failures_at_start = failures;

    for (int rotation = 0; rotation < 64; rotation++) begin
      for (int source = 0; source < PORTS; source++) begin
        for (int mask = 1; mask < 256; mask++) begin
          network.clear();
          network.set_tag(source, mask[7:0], 3'(mask));
          network.reserve(rotation[5:0]);
          cases++;
          if (network.acknowledge[source] != mask[7:0]) begin
            report_failure($sformatf("reach: lanes %0d rotation %0d input %0d mask %02h acknowledged %02h",
                                     lanes, rotation, source, mask, network.acknowledge[source]));
            continue;
          end
          for (int port = 0; port < PORTS; port++) begin
            int copies = 0;
            for (int lane = 0; lane < MAX_LANES; lane++) begin
              if (network.lane_source[port][lane] == source) copies++;
            end
            if (copies != int'(mask[port])) begin
              report_failure($sformatf("reach: lanes %0d rotation %0d input %0d mask %02h gives %0d copies at port %0d",
                                       lanes, rotation, source, mask, copies, port));
            end
          end
        end
      end
    end
    $display("reach        lanes %0d: %0d cases, %0d failures", lanes, cases, failures - failures_at_start);
  endtask

  // Permutations: eight unicast tags, every permutation and rotation
  int permutation [40320][PORTS];

  function automatic void list_permutations();
    int order [PORTS];
    for (int i = 0; i < PORTS; i++) order[i] = i;
    for (int n = 0; n < 40320; n++) begin
      int pivot;
      int swap;
      int partner;
      for (int i = 0; i < PORTS; i++) permutation[n][i] = order[i];

      // Next in lexicographic order
      pivot = PORTS - 2;
      while (pivot >= 0 && order[pivot] > order[pivot + 1]) pivot--;
      if (pivot < 0) break;
      partner = PORTS - 1;
      while (order[partner] < order[pivot]) partner--;
      swap = order[pivot];
      order[pivot] = order[partner];
      order[partner] = swap;
      for (int low = pivot + 1, high = PORTS - 1; low < high; low++, high--) begin
        swap = order[low];
        order[low] = order[high];
        order[high] = swap;
      end
    end
  endfunction

  task automatic sweep_permutations(int lanes);
    network_model network = new(lanes, fault);
    int cases = 0;
    int failures_at_start = failures;

    for (int n = 0; n < 40320; n++) begin
      for (int rotation = 0; rotation < 64; rotation++) begin
        network.clear();
        for (int source = 0; source < PORTS; source++) begin
          network.set_tag(source, 8'(1 << permutation[n][source]), 3'd0);
        end
        network.reserve(rotation[5:0]);
        cases++;
        for (int source = 0; source < PORTS; source++) begin
          if (network.acknowledge[source] != 8'(1 << permutation[n][source])) begin
            report_failure($sformatf("permutation: lanes %0d rotation %0d %p input %0d not delivered",
                                     lanes, rotation, permutation[n], source));
            break;
          end
        end
      end
    end
    $display("permutations lanes %0d: %0d cases, %0d failures", lanes, cases, failures - failures_at_start);
  endtask

  // Fairness: every input backlogged with equal-priority cells for one port
  task automatic simulate_fairness(int lanes);
    int failures_at_start = failures;
    int worst = 0;

    for (int target = 0; target < PORTS; target++) begin
      for (int start = 0; start < 64; start++) begin
        plane_model plane = new(lanes, fault);
        int last_served [PORTS];
        for (int port = 0; port < PORTS; port++) begin
          plane.write_group(port, 0, pack_entry('{label: 10'(port), level: 3'd3, mask: 8'(1 << target)}));
          last_served[port] = -1;
        end
        for (int slot = 0; slot < 256; slot++) begin
          for (int port = 0; port < PORTS; port++) begin
            if (plane.queue[port].size() < 2) plane.push(port, slot * PORTS + port, 0);
          end
          plane.step(6'(start + slot));
          for (int port = 0; port < PORTS; port++) begin
            if (plane.network.acknowledge[port] != 0) last_served[port] = slot;
            if (slot - last_served[port] > worst) worst = slot - last_served[port];
            if (slot - last_served[port] >= 64) begin
              report_failure($sformatf("fairness: lanes %0d port %0d start %0d input %0d not served in slots %0d to %0d",
                                       lanes, target, start, port, last_served[port] + 1, slot));
              last_served[port] = slot;
            end
          end
        end
      end
    end
    $display("fairness     lanes %0d: 8 ports x 64 starts x 256 slots, longest wait %0d slots, %0d failures",
             lanes, worst, failures - failures_at_start);
  endtask

  initial begin
    failures = 0;
    fault_choice = 0;
    void'($value$plusargs("fault=%d", fault_choice));
`ifdef NETWORK_FAULT
    fault_choice = `NETWORK_FAULT;
`endif
    fault = fault_t'(fault_choice);
    if (fault != FAULT_NONE) $display("wiring fault %0d (%s) put in on purpose", fault_choice, fault.name());

    list_permutations();
    for (int lanes = 2; lanes <= 4; lanes++) begin
      sweep_reach(lanes);
      sweep_permutations(lanes);
      simulate_fairness(lanes);
    end

    if (failures == 0) begin
      $display("NETWORK CHECK PASS");
      $finish;
    end else begin
      $display("NETWORK CHECK FAIL (%0d failures)", failures);
      $fatal(1, "network check failed");
    end
  end
endmodule
