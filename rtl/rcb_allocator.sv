// Both banks' allocators with their stage copies and the 4x2 crossbar. Every cycle each head is
// compared with the stage copies of both banks, and the heads that pass the grant rules request
// their bank. A flat one-hot round robin per bank picks one request, pops that head and steers
// its beat into the bank's S0. The stage copies follow the bank pipeline from these grants alone,
// so the decision starts at flops only.
module rcb_allocator
  import rcb_pkg::*;
#(
  parameter int ADDER_LANES = 4
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_enable,
  input  logic [3:0] head_valid,
  input  beat_t      head_beat [4],
  output logic [3:0] pop,
  input  logic       grant_enable,
  input  logic [1:0] second_half_pending,
  input  logic [1:0] line_buffer_free [2],
  output logic [1:0] bank_load,
  output beat_t      bank_beat [2]
);

  localparam int PORTS = 4;
  localparam int BANKS = 2;
  localparam int STAGES = 6;
  localparam int SAME_ENTRY_STAGES = 3;
  localparam int PAIRS = PORTS * (PORTS - 1) / 2;
  localparam bit TWO_PASS = ADDER_LANES == 2;

  function automatic int pair_of(input int first, input int second);
    return first * (2 * PORTS - first - 1) / 2 + second - first - 1;
  endfunction

  entry_id_t head_entry [PORTS];
  logic [PORTS-1:0] head_bank;

  logic [STAGES-1:0] stage_valid [BANKS];
  entry_id_t stage_entry [BANKS][STAGES];
  logic [STAGES-1:0] stage_load [BANKS];
  logic s0_second_pass [BANKS];

  logic [PORTS-1:0] hazard [BANKS];
  logic [BANKS-1:0] bank_open;
  logic [PORTS-1:0] candidate [BANKS];
  logic [PORTS-1:0] request [BANKS];
  logic [PORTS-1:0] grant [BANKS];
  logic [PORTS-1:0] pointer [BANKS];
  logic [PORTS-1:0] precedes [BANKS][PORTS];

  logic [PORTS-1:0] claim;
  logic [PORTS-1:0] claim_new;
  logic [PORTS-1:0] claim_block;
  logic [PORTS-1:0] head_hazard;
  logic [PAIRS-1:0] first_older;
  logic [PORTS-1:0] same_slot [PORTS];

  // Head fields
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_entry[p] = entry_of(head_beat[p].address);
      head_bank[p] = bank_of(head_beat[p].address);
    end
  end

  // Hazards, every head against every stage copy of both banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        hazard[b][p] = 1'b0;
        for (int s = 0; s < STAGES; s++) begin
          logic same_index;
          logic same_tag;
          logic same_half;
          same_index = stage_valid[b][s] && stage_entry[b][s].index == head_entry[p].index;
          same_tag = stage_entry[b][s].tag == head_entry[p].tag;
          same_half = stage_entry[b][s].half == head_entry[p].half;
          if (s < SAME_ENTRY_STAGES) begin
            hazard[b][p] |= same_index && (!same_tag || same_half);
          end else begin
            hazard[b][p] |= same_index && !same_tag;
          end
        end
      end
    end
  end

  // Bank-wide rules. With two adder lanes S0 and S1 count passes, so a beat with both passes
  // there counts twice, which errs on the safe side.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] reading;
      logic s0_free_next;
      reading = 2'(stage_valid[b][0]) + 2'(stage_valid[b][1]);
      s0_free_next = !TWO_PASS || !stage_valid[b][0] || s0_second_pass[b];
      bank_open[b] = grant_enable
                     && !(second_half_pending[b] && stage_valid[b][0])
                     && line_buffer_free[b] > reading
                     && s0_free_next;
    end
  end

  // A head is blocked by an older claim on its bank and index, and by any claim there while it
  // holds none
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      same_slot[p] = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          same_slot[p][q] = head_bank[q] == head_bank[p] && head_entry[q].index == head_entry[p].index;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      claim_block[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        if (q < p) begin
          claim_block[p] |= claim[q] && same_slot[p][q] && (!claim[p] || first_older[pair_of(q, p)]);
        end else if (q > p) begin
          claim_block[p] |= claim[q] && same_slot[p][q] && (!claim[p] || !first_older[pair_of(p, q)]);
        end
      end
    end
  end

  // A refused head takes a claim when it is held off by the entry rules or by another claim.
  // Taking one on a claim refusal too keeps a head whose entry never conflicts (the other half
  // of the same line, say) from waiting forever behind a stream of claims from another port.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_hazard[p] = head_bank[p] ? hazard[1][p] : hazard[0][p];
      claim_new[p] = head_valid[p] && grant_enable && !claim[p] && (head_hazard[p] || claim_block[p]);
    end
  end

  // A claim keeps no index of its own, as the head it belongs to cannot change before its grant
  always_ff @(posedge clk) begin
    if (reset) begin
      claim <= '0;
    end else begin
      claim <= (claim | claim_new) & ~pop;
    end
  end

  // Claims taken in one cycle count as older than every later one, and among themselves the
  // lower port is older
  always_ff @(posedge clk) begin
    if (reset) begin
      first_older <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int q = p + 1; q < PORTS; q++) begin
          if (claim_new[q]) begin
            first_older[pair_of(p, q)] <= 1'b1;
          end else if (claim_new[p]) begin
            first_older[pair_of(p, q)] <= 1'b0;
          end
        end
      end
    end
  end

  // Requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        candidate[b][p] = head_valid[p] && head_bank[p] == 1'(b) && bank_open[b];
        request[b][p] = candidate[b][p] && !hazard[b][p] && !claim_block[p];
      end
    end
  end

  // Round-robin order from the pointer: port q precedes port p when it is reached first going
  // up from the pointer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        precedes[b][p] = '0;
        for (int q = 0; q < PORTS; q++) begin
          for (int start = 0; start < PORTS; start++) begin
            if ((q - start + PORTS) % PORTS < (p - start + PORTS) % PORTS) begin
              precedes[b][p][q] |= pointer[b][start];
            end
          end
        end
      end
    end
  end

  // Round robin, one-hot and flat
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        grant[b][p] = request[b][p] && !(|(request[b] & precedes[b][p]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        pointer[b] <= PORTS'(1);
      end else if (|grant[b]) begin
        pointer[b] <= {grant[b][PORTS-2:0], grant[b][PORTS-1]};
      end
    end
  end

  // Pops and bank loads
  assign pop = grant[0] | grant[1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_load[b] = |grant[b];
    end
  end

  // Crossbar
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_beat[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_beat[b] |= {$bits(beat_t){grant[b][p]}} & head_beat[p];
      end
    end
  end

  // Stage copies
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign stage_load[b][0] = bank_load[b];

    for (genvar s = 1; s < STAGES; s++) begin : g_shift
      assign stage_load[b][s] = stage_valid[b][s-1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[b] <= '0;
      end else begin
        stage_valid[b][0] <= bank_load[b] || (TWO_PASS && stage_valid[b][0] && !s0_second_pass[b]);
        stage_valid[b][STAGES-1:1] <= stage_valid[b][STAGES-2:0];
      end
    end

    // A beat holds S0 for two passes when only two adder lanes are built
    if (TWO_PASS) begin : g_pass
      always_ff @(posedge clk) begin
        if (reset) begin
          s0_second_pass[b] <= 1'b0;
        end else begin
          s0_second_pass[b] <= stage_valid[b][0] && !s0_second_pass[b];
        end
      end
    end else begin : g_single_pass
      assign s0_second_pass[b] = 1'b0;
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      logic entry_clk;
      entry_id_t entry;
      entry_id_t entry_next;

      if (s == 0) begin : g_first
        assign entry_next = entry_of(bank_beat[b].address);
      end else begin : g_next
        assign entry_next = stage_entry[b][s-1];
      end

      rcb_clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_load[b][s]),
        .scan_enable(scan_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (stage_load[b][s]) begin
          entry <= entry_next;
        end
      end

      assign stage_entry[b][s] = entry;
    end
  end

endmodule
