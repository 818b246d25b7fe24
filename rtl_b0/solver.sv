module solver #(
  parameter int SOLVER_LANES = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          start,
  input  logic [63:0]   row_live,
  input  logic [6:0]    det_count,
  input  logic [7:0]    nonassign_cost,
  output logic          busy,
  output logic          done,
  output logic          cost_ce,
  output logic [5:0]    cost_addr,
  input  logic [1023:0] cost_rdata,
  input  logic [5:0]    query_row,
  output logic          query_accepted,
  output logic [5:0]    query_column
);

  localparam int LANES = SOLVER_LANES;
  localparam int GROUPS = 64 / LANES;
  localparam int LANE_BITS = (LANES == 16) ? 4 : (LANES == 32) ? 5 : 6;
  localparam int GROUP_BITS = (GROUPS == 4) ? 2 : 1;
  localparam int STAGE_OUTPUTS = LANES / 8;
  localparam int STAGE_B_LEVELS = LANE_BITS - 3;

  // step cycles, counted from 0 at the cost read
  localparam logic [3:0] CYCLE_READ = 4'd0;
  localparam logic [3:0] CYCLE_DATA = 4'd1;
  localparam logic [3:0] CYCLE_LANES = 4'd2;
  localparam logic [3:0] CYCLE_TREE_A = 4'd3;
  localparam logic [3:0] CYCLE_TREE_B = 4'd4;
  localparam logic [3:0] CYCLE_DECISION = 4'(4 + GROUPS);

  // result pass cycles
  localparam logic [3:0] RESULT_FIRST = 4'd0;
  localparam logic [3:0] RESULT_READ = 4'd1;
  localparam logic [3:0] RESULT_CHECK = 4'd2;

  // a distance that has not been reached counts as the largest 25-bit value,
  // above every finite distance
  localparam logic signed [24:0] INFINITE = 25'h0ffffff;
  localparam logic signed [24:0] BIG = 25'h0400000;

  typedef enum logic [3:0] {
    S_IDLE,
    S_CLEAR,
    S_SCAN,
    S_STEP,
    S_END_COLUMN,
    S_END_DUMMY,
    S_WALK,
    S_DUAL,
    S_RESULTS
  } state_t;

  state_t state;
  logic [3:0] cycle_count;
  logic [5:0] root_row;

  // column state
  logic signed [24:0] distance [64];
  logic [63:0] reached;
  logic signed [24:0] potential [64];
  logic [63:0] visited;
  logic [5:0] pred_column [64];
  logic pred_root [64];
  logic [63:0] owned;
  logic [5:0] owner [64];

  // results
  logic [63:0] accepted;

  // search registers
  logic [5:0] row_address;
  logic [1023:0] cost_row;
  logic signed [24:0] broadcast;
  logic [5:0] entry_column;
  logic entry_root;
  logic entry_owned;
  logic signed [24:0] best_dummy;
  logic [5:0] dummy_column;
  logic dummy_root;
  logic [STAGE_OUTPUTS-1:0][24:0] stage_value;
  logic [STAGE_OUTPUTS-1:0][2:0] stage_lane;
  logic signed [24:0] column_minimum;
  logic [5:0] chosen_column;
  logic dummy_below;
  logic [5:0] walk_column;
  logic place_valid;
  logic [5:0] place_column;
  logic [5:0] place_pred;
  logic place_root;

  logic solve_start;
  logic search_start;
  logic row_finished;
  logic last_row;
  logic lanes_search;
  logic lanes_dual;
  logic tree_a_active;
  logic tree_b_active;
  logic pipeline_clock_enable;
  logic visit;
  logic search_next;
  logic accepted_load;
  logic reached_clock_enable;
  logic reached_clk;
  logic visited_clock_enable;
  logic visited_clk;
  logic owned_clock_enable;
  logic owned_clk;
  logic owner_clock_enable;
  logic owner_clk;
  logic accepted_clock_enable;
  logic accepted_clk;
  logic decision;
  logic end_at_dummy;
  logic chosen_owned;
  logic results_start;
  logic results_load;
  logic results_check;
  logic [GROUP_BITS-1:0] lane_group;
  logic [GROUP_BITS-1:0] tree_a_group;
  logic [GROUP_BITS-1:0] tree_b_group;
  logic [15:0] entry_cost;
  logic cost_load;
  logic broadcast_load;
  logic broadcast_clk;
  logic signed [24:0] dummy_candidate;
  logic dummy_improve;
  logic dummy_clk;
  logic minimum_improve;
  logic minimum_clk;
  logic [5:0] walk_pred;
  logic walk_root;
  logic [5:0] place_owner;
  logic pair_accepted;
  logic abandon;
  logic [7:0] minimum_high;

  // lane and tree wiring
  logic [15:0] lane_cost [LANES];
  logic signed [24:0] lane_sum [LANES];
  logic [LANES-1:0] lane_improve;
  logic [LANES-1:0][24:0] tree_value;
  logic [LANES-1:0][2:0] tree_lane;
  logic [STAGE_OUTPUTS-1:0][24:0] tree_a_value;
  logic [STAGE_OUTPUTS-1:0][2:0] tree_a_lane;
  logic [STAGE_OUTPUTS-1:0][LANE_BITS-1:0] stage_index;
  logic [0:0][24:0] tree_b_value;
  logic [0:0][LANE_BITS-1:0] tree_b_lane;
  logic signed [24:0] group_minimum;
  logic [5:0] group_column;
  logic [STAGE_OUTPUTS-1:0] stage_above_dummy;
  logic [63:0] query_match;

  initial begin
    assert (LANES == 16 || LANES == 32 || LANES == 64)
      else $fatal(1, "solver: SOLVER_LANES must be 16, 32 or 64");
  end

  // control
  assign solve_start = state == S_CLEAR;

  // a search is set up in every scan cycle, and used only if the row is live
  assign search_start = state == S_SCAN;
  assign last_row = root_row == 6'd63;
  assign row_finished = (state == S_SCAN && !row_live[root_row]) || (state == S_DUAL && cycle_count == 4'(GROUPS - 1)) || (decision && abandon);
  assign results_start = row_finished && last_row;
  assign decision = state == S_STEP && cycle_count == CYCLE_DECISION;
  assign lanes_search = state == S_STEP && cycle_count >= CYCLE_LANES && cycle_count < CYCLE_LANES + 4'(GROUPS);
  assign lanes_dual = state == S_DUAL;
  assign tree_a_active = state == S_STEP && cycle_count >= CYCLE_TREE_A && cycle_count < CYCLE_TREE_A + 4'(GROUPS);
  assign tree_b_active = state == S_STEP && cycle_count >= CYCLE_TREE_B && cycle_count < CYCLE_TREE_B + 4'(GROUPS);
  assign results_load = state == S_RESULTS && cycle_count != RESULT_READ;
  assign results_check = state == S_RESULTS && cycle_count == RESULT_CHECK;

  // group selects come straight from registers, because each one fans out to
  // every lane
  always_ff @(posedge clk) begin
    if (GROUPS == 1 || !(lanes_search || lanes_dual)) begin
      lane_group <= '0;
    end else begin
      lane_group <= lane_group + 1'b1;
    end
    tree_a_group <= lane_group;
    tree_b_group <= tree_a_group;
  end

  // the ending decisions steer only the next state
  assign end_at_dummy = dummy_below;
  assign chosen_owned = owned[chosen_column];

  // early end of a search
  // A running minimum of 0x10000 or more counts as 0xFFFF, and its bit 24 is always 0. A search that
  // ends this way leaves its row unassigned, with no dual update and no augmentation, and takes
  // precedence over the endings at a dummy and at a free column.
  assign minimum_high = |column_minimum[23:16] ? 8'hff : column_minimum[15:8];
  assign abandon = minimum_high > nonassign_cost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      cycle_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_CLEAR;
          end
        end
        S_CLEAR: begin
          state <= S_SCAN;
        end
        S_SCAN: begin
          if (row_live[root_row]) begin
            state <= S_STEP;
            cycle_count <= '0;
          end else if (last_row) begin
            state <= S_RESULTS;
            cycle_count <= RESULT_FIRST;
          end
        end
        S_STEP: begin
          if (cycle_count == CYCLE_DECISION) begin
            cycle_count <= '0;
            if (abandon) begin
              state <= last_row ? S_RESULTS : S_SCAN;
            end else if (end_at_dummy) begin
              state <= S_END_DUMMY;
            end else if (!chosen_owned) begin
              state <= S_END_COLUMN;
            end
          end else begin
            cycle_count <= cycle_count + 4'd1;
          end
        end
        S_END_COLUMN: begin
          state <= S_WALK;
        end
        S_END_DUMMY: begin
          state <= dummy_root ? S_DUAL : S_WALK;
        end
        S_WALK: begin
          if (walk_root) begin
            state <= S_DUAL;
          end
        end
        S_DUAL: begin
          if (cycle_count == 4'(GROUPS - 1)) begin
            cycle_count <= '0;
            state <= last_row ? S_RESULTS : S_SCAN;
          end else begin
            cycle_count <= cycle_count + 4'd1;
          end
        end
        S_RESULTS: begin
          if (cycle_count == RESULT_READ) begin
            cycle_count <= RESULT_CHECK;
          end else if (cycle_count == RESULT_CHECK && entry_column == 6'd63) begin
            state <= S_IDLE;
            done <= 1'b1;
          end else begin
            cycle_count <= RESULT_READ;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      root_row <= '0;
    end else if (row_finished && !last_row) begin
      root_row <= root_row + 6'd1;
    end
  end

  assign busy = state != S_IDLE;
  assign cost_ce = (state == S_STEP && cycle_count == CYCLE_READ) || (state == S_RESULTS && cycle_count == RESULT_READ && entry_owned);
  assign cost_addr = row_address;

  // cost row, and the cost of the pair by which the row was entered
  assign entry_cost = cost_rdata[16*entry_column +: 16];

  assign cost_load = state == S_STEP && cycle_count == CYCLE_DATA;

  for (genvar word = 0; word < 4; word++) begin : g_cost_word
    logic cost_clk;

    clock_gate u_gate_cost_row (
      .clk         (clk),
      .enable      (cost_load),
      .test_enable (scan_en),
      .gated_clk   (cost_clk)
    );

    always_ff @(posedge cost_clk) begin
      cost_row[256*word +: 256] <= cost_rdata[256*word +: 256];
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] column;

    assign column = 6'(lane_group * LANES + lane);
    assign lane_cost[lane] = cost_row[16*column +: 16];

    solver_lane u_lane (
      .dual      (lanes_dual),
      .broadcast (broadcast),
      .cost      (lane_cost[lane]),
      .distance  (distance[column]),
      .reached   (reached[column]),
      .potential (potential[column]),
      .visited   (visited[column]),
      .sum       (lane_sum[lane]),
      .improve   (lane_improve[lane])
    );
  end

  // flag clocks
  // Each flag array has one gate, and the choice of the column stays a multiplexer on D. The enables
  // are flops set a cycle ahead, because the gate clocks are early. A search can start after S_CLEAR,
  // S_SCAN, a decision or the last dual cycle, and a step marks a column only after a decision.
  assign search_next = state == S_CLEAR || state == S_SCAN || decision || (state == S_DUAL && cycle_count == 4'(GROUPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reached_clock_enable <= 1'b0;
      visited_clock_enable <= 1'b0;
      owned_clock_enable <= 1'b0;
      accepted_load <= 1'b0;
    end else begin
      reached_clock_enable <= search_next || (state == S_STEP && cycle_count >= CYCLE_DATA && cycle_count < CYCLE_DATA + 4'(GROUPS));
      visited_clock_enable <= search_next;
      owned_clock_enable <= (state == S_IDLE && start) || state == S_WALK;
      accepted_load <= (state == S_IDLE && start) || (state == S_RESULTS && cycle_count == RESULT_READ);
    end
  end

  // the reset clears accepted while the solver is idle, so it opens that gate as well
  assign accepted_clock_enable = !rst_n || accepted_load;
  assign owner_clock_enable = place_valid;

  reached_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    (search_start || (lanes_search && |lane_improve)) |-> reached_clock_enable)
    else $error("solver: a reached flag met a closed clock gate");

  reached_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_IDLE && !start) |-> !reached_clock_enable)
    else $error("solver: reached clock open while idle");

  clock_gate u_gate_reached (
    .clk         (clk),
    .enable      (reached_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (reached_clk)
  );

  always_ff @(posedge reached_clk) begin
    for (int column = 0; column < 64; column++) begin
      if (search_start) begin
        reached[column] <= 1'b0;
      end else if (lanes_search && lane_group == GROUP_BITS'(column / LANES) && lane_improve[column % LANES]) begin
        reached[column] <= 1'b1;
      end
    end
  end

  // a column is marked at the read that follows its choice, so a search that
  // ends never marks its last choice
  assign visit = state == S_STEP && cycle_count == CYCLE_READ && !entry_root;

  visited_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_SCAN || (state == S_STEP && cycle_count == CYCLE_READ && !entry_root)) |-> visited_clock_enable)
    else $error("solver: a visited flag met a closed clock gate");

  visited_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_IDLE && !start) |-> !visited_clock_enable)
    else $error("solver: visited clock open while idle");

  clock_gate u_gate_visited (
    .clk         (clk),
    .enable      (visited_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (visited_clk)
  );

  always_ff @(posedge visited_clk) begin
    if (search_start) begin
      visited <= '0;
    end else if (visit) begin
      visited[entry_column] <= 1'b1;
    end
  end

  // column registers
  // A column's distance gate opens while its group is in the lanes, and the lane's compare stays a
  // multiplexer on D, because it settles too late in the cycle for a gate's enable. Potentials are
  // held negated (0 to BIG).
  for (genvar column = 0; column < 64; column++) begin : g_column
    localparam int LANE = column % LANES;
    localparam logic [GROUP_BITS-1:0] GROUP = GROUP_BITS'(column / LANES);
    logic distance_clk;
    logic potential_clk;

    // each column's registers are variables of their own, since an array written under 64 clocks
    // reads as a memory with 64 write clocks
    logic signed [24:0] distance_q;
    logic [5:0] pred_column_q;
    logic pred_root_q;
    logic signed [24:0] potential_q;

    assign distance[column] = distance_q;
    assign pred_column[column] = pred_column_q;
    assign pred_root[column] = pred_root_q;
    assign potential[column] = potential_q;

    clock_gate u_gate_distance (
      .clk         (clk),
      .enable      (lanes_search && lane_group == GROUP),
      .test_enable (scan_en),
      .gated_clk   (distance_clk)
    );

    always_ff @(posedge distance_clk) begin
      if (lane_improve[LANE]) begin
        distance_q <= lane_sum[LANE];
        pred_column_q <= entry_column;
        pred_root_q <= entry_root;
      end
    end

    clock_gate u_gate_potential (
      .clk         (clk),
      .enable      (solve_start || (lanes_dual && lane_group == GROUP && visited[column])),
      .test_enable (scan_en),
      .gated_clk   (potential_clk)
    );

    always_ff @(posedge potential_clk) begin
      if (solve_start) begin
        potential_q <= '0;
      end else begin
        potential_q <= lane_sum[LANE];
      end
    end
  end

  // dummy column of the row being read
  assign dummy_candidate = broadcast + BIG;
  assign dummy_improve = state == S_STEP && cycle_count == CYCLE_LANES && dummy_candidate < best_dummy;

  clock_gate u_gate_best_dummy (
    .clk         (clk),
    .enable      (search_start || dummy_improve),
    .test_enable (scan_en),
    .gated_clk   (dummy_clk)
  );

  always_ff @(posedge dummy_clk) begin
    if (search_start) begin
      best_dummy <= INFINITE;
    end else begin
      best_dummy <= dummy_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (dummy_improve) begin
      dummy_column <= entry_column;
      dummy_root <= entry_root;
    end
  end

  // minimum tree, first three levels
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tree_input
    logic [5:0] column;

    assign column = 6'(tree_a_group * LANES + lane);
    assign tree_value[lane] = visited[column] || !reached[column] ? INFINITE : distance[column];
    assign tree_lane[lane] = 3'(lane);
  end

  solver_min_tree #(
    .INPUTS     (LANES),
    .LEVELS     (3),
    .INDEX_BITS (3)
  ) u_tree_a (
    .in_value  (tree_value),
    .in_index  (tree_lane),
    .out_value (tree_a_value),
    .out_index (tree_a_lane)
  );

  // tree stage clock
  // A group reaches the first levels' register one cycle after it leaves the lanes, so the gates' enable
  // is the lanes' search cycles delayed by a flop, which also brings it to the early gate clocks in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_clock_enable <= 1'b0;
    end else begin
      pipeline_clock_enable <= lanes_search;
    end
  end

  pipeline_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    tree_a_active |-> pipeline_clock_enable)
    else $error("solver: a group in the tree's first levels met a closed clock gate");

  pipeline_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_IDLE && !start) |-> !pipeline_clock_enable)
    else $error("solver: tree stage clock open while idle");

  for (genvar node = 0; node < STAGE_OUTPUTS; node++) begin : g_stage
    logic stage_clk;

    clock_gate u_gate_stage_value (
      .clk         (clk),
      .enable      (pipeline_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_value[node] <= tree_a_value[node];
    end
  end

  always_ff @(posedge clk) begin
    stage_lane <= tree_a_lane;
  end

  // minimum tree, remaining levels and the groups combined
  for (genvar node = 0; node < STAGE_OUTPUTS; node++) begin : g_stage_index
    assign stage_index[node] = LANE_BITS'(node * 8) | LANE_BITS'(stage_lane[node]);
  end

  solver_min_tree #(
    .INPUTS     (STAGE_OUTPUTS),
    .LEVELS     (STAGE_B_LEVELS),
    .INDEX_BITS (LANE_BITS)
  ) u_tree_b (
    .in_value  (stage_value),
    .in_index  (stage_index),
    .out_value (tree_b_value),
    .out_index (tree_b_lane)
  );

  assign group_minimum = tree_b_value[0];
  assign group_column = 6'(tree_b_group * LANES + tree_b_lane[0]);

  // the dummy is compared with every input of the last levels, beside the
  // first of them, so that its decision is ready a whole cycle early
  for (genvar node = 0; node < STAGE_OUTPUTS; node++) begin : g_dummy_compare
    logic signed [24:0] value;

    assign value = stage_value[node];
    assign stage_above_dummy[node] = best_dummy < value;
  end

  always_ff @(posedge clk) begin
    if (tree_b_active) begin
      dummy_below <= (tree_b_group == '0 || dummy_below) && &stage_above_dummy;
    end
  end

  // The group's minimum comes out of the tree too late for a gate's enable, so the running
  // minimum's gate opens in every cycle in which the last levels deliver a group, and the compare
  // stays on D.
  assign minimum_improve = tree_b_group == '0 || group_minimum < column_minimum;

  clock_gate u_gate_column_minimum (
    .clk         (clk),
    .enable      (tree_b_active),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  always_ff @(posedge minimum_clk) begin
    if (minimum_improve) begin
      column_minimum <= group_minimum;
    end
  end

  always_ff @(posedge clk) begin
    if (results_start) begin
      chosen_column <= '0;
    end else if (results_load) begin
      chosen_column <= chosen_column + 6'd1;
    end else if (tree_b_active && minimum_improve) begin
      chosen_column <= group_column;
    end
  end

  // next row
  // The row potential is not stored. Every assigned pair stays tight, so it is
  // the entry pair's cost plus the entry column's held potential, and the cost
  // part is taken off the broadcast when the row's costs arrive.
  assign broadcast_load = search_start || decision || (cost_load && !entry_root) || state == S_END_COLUMN || state == S_END_DUMMY;

  clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (broadcast_load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (search_start) begin
      broadcast <= '0;
    end else if (decision) begin
      broadcast <= column_minimum - potential[chosen_column];
    end else if (state == S_END_COLUMN) begin
      broadcast <= column_minimum;
    end else if (state == S_END_DUMMY) begin
      broadcast <= best_dummy;
    end else begin
      broadcast <= broadcast - {9'd0, entry_cost};
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      row_address <= root_row;
      entry_root <= 1'b1;
    end else if (decision) begin
      row_address <= owner[chosen_column];
      entry_column <= chosen_column;
      entry_root <= 1'b0;
    end else if (state == S_END_COLUMN) begin
      walk_column <= chosen_column;
    end else if (state == S_END_DUMMY) begin
      walk_column <= dummy_column;
    end else if (state == S_WALK) begin
      walk_column <= walk_pred;
    end else if (results_load) begin
      row_address <= owner[chosen_column];
      entry_column <= chosen_column;
      entry_owned <= owned[chosen_column];
    end
  end

  // augmenting walk, one column a cycle; each column is placed with its new
  // owner a cycle after it is walked, and its owner is read before it is placed
  assign walk_pred = pred_column[walk_column];
  assign walk_root = pred_root[walk_column];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= state == S_WALK;
    end
  end

  always_ff @(posedge clk) begin
    place_column <= walk_column;
    place_pred <= walk_pred;
    place_root <= walk_root;
  end

  assign place_owner = place_root ? root_row : owner[place_pred];

  // column owners
  owned_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_CLEAR || place_valid) |-> owned_clock_enable)
    else $error("solver: an owned flag met a closed clock gate");

  owned_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_IDLE && !start) |-> !owned_clock_enable)
    else $error("solver: owned clock open while idle");

  clock_gate u_gate_owned (
    .clk         (clk),
    .enable      (owned_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (owned_clk)
  );

  always_ff @(posedge owned_clk) begin
    if (solve_start) begin
      owned <= '0;
    end else if (place_valid) begin
      owned[place_column] <= 1'b1;
    end
  end

  owner_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    place_valid |-> owner_clock_enable)
    else $error("solver: an owner met a closed clock gate");

  owner_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_IDLE && !start) |-> !owner_clock_enable)
    else $error("solver: owner clock open while idle");

  clock_gate u_gate_owner (
    .clk         (clk),
    .enable      (owner_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    if (place_valid) begin
      owner[place_column] <= place_owner;
    end
  end

  // rejection, one owned column at a time after the last search
  assign pair_accepted = entry_cost[15:8] <= nonassign_cost && {1'b0, entry_column} < det_count;

  accepted_no_load_missed : assert property (@(posedge clk)
    (!rst_n || state == S_CLEAR || (state == S_RESULTS && cycle_count == RESULT_CHECK)) |-> accepted_clock_enable)
    else $error("solver: an accepted flag met a closed clock gate");

  accepted_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (rst_n && state == S_IDLE && !start) |-> !accepted_clock_enable)
    else $error("solver: accepted clock open while idle");

  clock_gate u_gate_accepted (
    .clk         (clk),
    .enable      (accepted_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (!rst_n || solve_start) begin
      accepted <= '0;
    end else if (results_check) begin
      accepted[entry_column] <= entry_owned && pair_accepted;
    end
  end

  // results by row
  always_comb begin
    query_column = '0;
    for (int column = 0; column < 64; column++) begin
      query_match[column] = accepted[column] && owner[column] == query_row;
      query_column = query_column | (query_match[column] ? 6'(column) : 6'd0);
    end
  end

  assign query_accepted = |query_match;

endmodule
