// Behavioural model of the ingress FIFOs and both allocators
package front_model_pkg;
  import rcb_pkg::*;

  localparam int PORTS = 4;
  localparam int BANKS = 2;
  localparam int STAGES = 6;

  class front_model;
    int lanes;
    longint cycle;

    // Ingress FIFOs
    beat_t queue [PORTS][$];
    bit ready [PORTS];

    // Pipeline occupancy by bank and stage
    bit stage_valid [BANKS][STAGES];
    entry_id_t stage_entry [BANKS][STAGES];
    bit second_pass [BANKS];

    // Claims are kept with the cycle they were taken in
    bit claim [PORTS];
    longint claim_cycle [PORTS];
    int pointer [BANKS];

    // Decisions of the current cycle
    bit open [BANKS];
    bit grant [BANKS][PORTS];
    bit pop [PORTS];
    bit refused [PORTS];

    function new(int adder_lanes);
      lanes = adder_lanes;
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PORTS; p++) begin
        queue[p].delete();
        ready[p] = 0;
        claim[p] = 0;
        claim_cycle[p] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < STAGES; s++) begin
          stage_valid[b][s] = 0;
        end
        second_pass[b] = 0;
        pointer[b] = 0;
      end
      cycle = 0;
    endfunction

    function bit head_valid(int p);
      return queue[p].size() > 0;
    endfunction

    function beat_t head(int p);
      return queue[p][0];
    endfunction

    function int bank(int p);
      return int'(bank_of(queue[p][0].address));
    endfunction

    // Rules 1 and 2 against the pipeline
    function bit entry_conflict(int p);
      entry_id_t id;
      int b;
      id = entry_of(queue[p][0].address);
      b = bank(p);
      for (int s = 0; s < STAGES; s++) begin
        if (stage_valid[b][s] && stage_entry[b][s].index == id.index) begin
          if (stage_entry[b][s].tag != id.tag) begin
            return 1;
          end
          if (s <= 2 && stage_entry[b][s].half == id.half) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit older(int q, int p);
      if (claim_cycle[q] != claim_cycle[p]) begin
        return claim_cycle[q] < claim_cycle[p];
      end
      return q < p;
    endfunction

    // Rule 3
    function bit claim_conflict(int p);
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && claim[q] && head_valid(q) && bank(q) == bank(p)
            && entry_of(head(q).address).index == entry_of(head(p).address).index) begin
          if (!claim[p] || older(q, p)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Rules 4 to 6 and the S0 occupancy of two-pass operation
    function bit bank_open(int b, bit grant_enable, bit pending, int free);
      int reading;
      reading = int'(stage_valid[b][0]) + int'(stage_valid[b][1]);
      if (!grant_enable) begin
        return 0;
      end
      if (pending && stage_valid[b][0]) begin
        return 0;
      end
      if (free < reading + 1) begin
        return 0;
      end
      if (lanes == 2 && stage_valid[b][0] && !second_pass[b]) begin
        return 0;
      end
      return 1;
    endfunction

    function void decide(bit grant_enable, bit [1:0] pending, int free [BANKS]);
      bit eligible [PORTS];
      for (int b = 0; b < BANKS; b++) begin
        open[b] = bank_open(b, grant_enable, pending[b], free[b]);
      end
      for (int p = 0; p < PORTS; p++) begin
        eligible[p] = 0;
        refused[p] = 0;
        pop[p] = 0;
        if (head_valid(p) && grant_enable) begin
          refused[p] = entry_conflict(p) || claim_conflict(p);
          eligible[p] = open[bank(p)] && !refused[p];
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          grant[b][p] = 0;
        end
        for (int k = 0; k < PORTS; k++) begin
          int p;
          p = (pointer[b] + k) % PORTS;
          if (eligible[p] && bank(p) == b) begin
            grant[b][p] = 1;
            pop[p] = 1;
            break;
          end
        end
      end
    endfunction

    function bit load(int b);
      for (int p = 0; p < PORTS; p++) begin
        if (grant[b][p]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function beat_t load_beat(int b);
      for (int p = 0; p < PORTS; p++) begin
        if (grant[b][p]) begin
          return head(p);
        end
      end
      return '0;
    endfunction

    // Next state from this cycle's decisions and port inputs
    function void advance(bit in_valid [PORTS], beat_t in_beat [PORTS], bit accept_open);
      for (int p = 0; p < PORTS; p++) begin
        if (pop[p]) begin
          claim[p] = 0;
        end else if (refused[p] && !claim[p]) begin
          claim[p] = 1;
          claim_cycle[p] = cycle;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        bit loading;
        entry_id_t loaded;
        loading = load(b);
        loaded = entry_of(load_beat(b).address);
        for (int s = STAGES - 1; s > 0; s--) begin
          stage_valid[b][s] = stage_valid[b][s-1];
          stage_entry[b][s] = stage_entry[b][s-1];
        end
        if (loading) begin
          stage_valid[b][0] = 1;
          stage_entry[b][0] = loaded;
          second_pass[b] = 0;
        end else if (lanes == 2 && stage_valid[b][0] && !second_pass[b]) begin
          second_pass[b] = 1;
        end else begin
          stage_valid[b][0] = 0;
          second_pass[b] = 0;
        end
        for (int p = 0; p < PORTS; p++) begin
          if (grant[b][p]) begin
            pointer[b] = (p + 1) % PORTS;
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (pop[p]) begin
          void'(queue[p].pop_front());
        end
        if (in_valid[p] && ready[p]) begin
          queue[p].push_back(in_beat[p]);
        end
        ready[p] = accept_open && queue[p].size() < FIFO_DEPTH;
      end
      cycle++;
    endfunction
  endclass

endpackage
