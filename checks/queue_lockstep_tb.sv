// The flop queue and the register-file queue of a state bus side by side on random legal traffic
`timescale 1ns / 1ps

module queue_lockstep_tb;

  import cp_pkg::*;

  localparam realtime HALF_PERIOD = 5.0;
  localparam int ROWS = 32;
  localparam int MAX_MISMATCHES = 8;
  localparam int HISTORY = 12;
  localparam int CREDIT_RING = 256;
  localparam int DRAIN_STREAK = QUEUE_DEPTH;
  localparam int LONG_HOLD = 16;
  localparam int LONG_RESET = 3;
  localparam int CREDIT_BURST = 8;
  localparam int CREDIT_STALL = 100;

  // Traffic features, each counted and printed at the end
  typedef enum int {
    DIRECT_WRITES,
    FULL_NO_CREDIT,
    FULL_ZERO_LIMIT,
    FULL_HOLD,
    FULL_WITH_OUTPUT,
    DRAINS_FROM_FULL,
    PUSH_SEND_FILL_1,
    PUSH_SEND_FILL_2,
    PUSH_SEND_FILL_3,
    PUSH_SEND_NEAR_FULL,
    CREDITS,
    CREDIT_WAITS,
    CREDIT_BURSTS,
    CREDIT_STALLS,
    STRAY_CREDITS,
    CREDITS_WITH_WRITE,
    LIMIT_CHANGES,
    LIMIT_ZERO,
    LIMIT_ONE,
    LIMIT_BELOW_OUTSTANDING,
    LIMIT_MAX,
    HOLD_ON_FULL,
    HOLD_ON_PART_FULL,
    HOLD_SINGLE,
    HOLD_LONG,
    HOLD_RESUMES,
    RESET_FULL,
    RESET_PART_FULL,
    RESET_EMPTY,
    RESET_SINGLE,
    RESET_LONG,
    FULL_THEN_EMPTY,
    EMPTY_THEN_FULL,
    ROW_WRAPS,
    FEATURES
  } feature_t;

  longint feature_count [FEATURES];

  // shared inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        hold = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_offset = '0;
  logic [31:0] in_data = '0;
  logic [3:0]  in_context = '0;
  logic [5:0]  credit_limit = '0;
  logic        sb_credit = 1'b0;

  // flop queue outputs
  logic        flop_sb_valid;
  logic [11:0] flop_sb_offset;
  logic [31:0] flop_sb_data;
  logic [3:0]  flop_sb_context;
  logic        flop_entry_sent;
  logic        flop_idle;

  // register-file queue outputs
  logic        rf_sb_valid;
  logic [11:0] rf_sb_offset;
  logic [31:0] rf_sb_data;
  logic [3:0]  rf_sb_context;
  logic        rf_entry_sent;
  logic        rf_idle;

  cp_sb_queue u_flop (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .in_valid     (in_valid),
    .in_offset    (in_offset),
    .in_data      (in_data),
    .in_context   (in_context),
    .credit_limit (credit_limit),
    .entry_sent   (flop_entry_sent),
    .sb_valid     (flop_sb_valid),
    .sb_offset    (flop_sb_offset),
    .sb_data      (flop_sb_data),
    .sb_context   (flop_sb_context),
    .sb_credit    (sb_credit),
    .idle         (flop_idle)
  );

  cp_sb_queue_rf u_rf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .in_valid     (in_valid),
    .in_offset    (in_offset),
    .in_data      (in_data),
    .in_context   (in_context),
    .credit_limit (credit_limit),
    .entry_sent   (rf_entry_sent),
    .sb_valid     (rf_sb_valid),
    .sb_offset    (rf_sb_offset),
    .sb_data      (rf_sb_data),
    .sb_context   (rf_sb_context),
    .sb_credit    (sb_credit),
    .idle         (rf_idle)
  );

  always #(HALF_PERIOD) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // random source
  // A xorshift generator of our own keeps the traffic of a seed the same in
  // every simulator.
  longint unsigned random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(input int unsigned range);
    return random_word() % range;
  endfunction

  function automatic bit chance(input int unsigned per_mille);
    return random_below(1000) < per_mille;
  endfunction

  function automatic int unsigned random_between(input int unsigned low, input int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  // lockstep compare
  int mismatches = 0;
  bit checking = 1'b0;

  typedef struct packed {
    logic        rst_n;
    logic        hold;
    logic        in_valid;
    logic [47:0] write;
    logic [5:0]  credit_limit;
    logic        sb_credit;
    logic [5:0]  reserved;
  } history_t;

  history_t history [HISTORY];
  longint   history_cycle [HISTORY];

  function automatic void print_history();
    for (longint past = cycle - longint'(HISTORY) + 1; past <= cycle; past++) begin
      int slot = int'(past % longint'(HISTORY));
      if (past >= 0 && history_cycle[slot] == past) begin
        $display("LOCKSTEP HISTORY %0d %b %b %b %h %0d %b %0d", past, history[slot].rst_n, history[slot].hold,
                 history[slot].in_valid, history[slot].write, history[slot].credit_limit, history[slot].sb_credit,
                 history[slot].reserved);
      end
    end
  endfunction

  function automatic void compare_signal(input string name, input logic [31:0] flop_value,
                                         input logic [31:0] rf_value);
    if (flop_value !== rf_value || $isunknown(flop_value) || $isunknown(rf_value)) begin
      mismatches++;
      if (mismatches == 1) begin
        print_history();
      end
      if (mismatches <= MAX_MISMATCHES) begin
        $display("LOCKSTEP MISMATCH %0d %s %0h %0h", cycle, name, flop_value, rf_value);
      end
    end
  endfunction

  function automatic void compare();
    compare_signal("sb_valid", 32'(flop_sb_valid), 32'(rf_sb_valid));
    compare_signal("sb_offset", 32'(flop_sb_offset), 32'(rf_sb_offset));
    compare_signal("sb_data", flop_sb_data, rf_sb_data);
    compare_signal("sb_context", 32'(flop_sb_context), 32'(rf_sb_context));
    compare_signal("entry_sent", 32'(flop_entry_sent), 32'(rf_entry_sent));
    compare_signal("idle", 32'(flop_idle), 32'(rf_idle));
  endfunction

  // traffic knobs, drawn again for every phase
  int phase_left = 0;
  int push_per_mille;
  bit bursty_pushes;
  bit burst_on = 1'b0;
  int burst_left = 0;
  int credit_delay_max;
  int stall_per_mille;
  int stray_per_mille;
  int limit_mode;
  int limit_left = 0;
  int hold_mode;
  int reset_per_100k;
  bit unknown_idle_data;

  function automatic void new_phase();
    phase_left = random_between(100, 4000);
    case (random_below(7))
      0: push_per_mille = 0;
      1: push_per_mille = 50;
      2: push_per_mille = 300;
      3: push_per_mille = 600;
      4: push_per_mille = 900;
      default: push_per_mille = 1000;
    endcase
    bursty_pushes = chance(300);
    case (random_below(6))
      0: credit_delay_max = 1;
      1: credit_delay_max = 2;
      2: credit_delay_max = 4;
      3: credit_delay_max = 16;
      4: credit_delay_max = 64;
      default: credit_delay_max = 200;
    endcase
    stall_per_mille = chance(400) ? random_between(1, 20) : 0;
    stray_per_mille = chance(500) ? random_between(10, 500) : 0;
    limit_mode = random_below(5);
    limit_left = 0;
    hold_mode = random_below(6);
    reset_per_100k = chance(600) ? random_between(10, 100) : 0;
    unknown_idle_data = chance(300);
  endfunction

  function automatic logic [5:0] pick_limit(input int owed);
    case (random_below(8))
      0: return 6'd0;
      1: return 6'd1;
      2: return 6'(random_between(2, 4));
      3: return owed > 0 ? 6'(random_below(owed)) : 6'd0;
      4: return 6'(random_between(5, 28));
      5: return 6'(random_between(29, 62));
      default: return 6'd63;
    endcase
  endfunction

  // bench model of the map stage and the consumer
  // The map keeps at most QUEUE_DEPTH writes reserved on the bus, counting a
  // write from its push until entry_sent shows it leaving. The consumer owes
  // a credit for every write seen outside reset and returns it 1 to
  // credit_delay_max cycles later, one per cycle, so late credits pile up
  // into bursts.
  int          reserved = 0;
  int          previous_reserved = 0;
  logic        previous_sent = 1'b0;
  logic [47:0] expected [$];
  int          owed = 0;
  int          credit_backlog = 0;
  int          credit_due [CREDIT_RING];
  int          stall_left = 0;
  int          credit_run = 0;
  int          withheld_run = 0;
  int          hold_run = 0;
  int          reset_run = 0;
  int          send_streak = 0;
  bit          streak_from_full = 1'b0;
  int          resume_window = 0;
  int          stored_since_reset = 0;
  bit          was_full = 1'b0;
  bit          was_empty = 1'b1;
  bit          was_stalled_full = 1'b0;
  bit          was_full_with_output = 1'b0;
  int          order_errors = 0;

  // inputs of the previous cycle
  logic        last_rst_n = 1'b0;
  logic        last_hold = 1'b0;
  logic        last_in_valid = 1'b0;
  logic [47:0] last_write = '0;
  logic [5:0]  last_limit = '0;

  // Runs at the falling edge, when the outputs of this cycle have settled
  // and the inputs of the previous cycle have acted.
  function automatic void account();
    int previous_fill;
    bit stored_push;
    logic [47:0] seen;

    previous_fill = previous_reserved - int'(previous_sent);

    if (!last_rst_n) begin
      reserved = 0;
      expected.delete();
      stored_since_reset = 0;
      was_full = 1'b0;
      was_empty = 1'b1;
    end else begin
      if (last_in_valid) begin
        expected.push_back(last_write);
        reserved++;
      end
      if (previous_sent) begin
        reserved--;
      end
    end

    // order of the reference
    if (flop_sb_valid === 1'b1) begin
      seen = {flop_sb_context, flop_sb_offset, flop_sb_data};
      if (expected.size() == 0) begin
        order_errors++;
        $display("LOCKSTEP ORDER %0d none %h", cycle, seen);
      end else begin
        if (seen !== expected[0]) begin
          order_errors++;
          $display("LOCKSTEP ORDER %0d %h %h", cycle, expected[0], seen);
        end
        void'(expected.pop_front());
      end
    end

    // features of the previous cycle's inputs
    if (last_rst_n) begin
      if (last_in_valid && previous_fill == 0 && flop_sb_valid) begin
        feature_count[DIRECT_WRITES]++;
      end
      if (last_in_valid && flop_sb_valid) begin
        case (previous_fill)
          1: feature_count[PUSH_SEND_FILL_1]++;
          2: feature_count[PUSH_SEND_FILL_2]++;
          3: feature_count[PUSH_SEND_FILL_3]++;
          default: if (previous_fill >= QUEUE_DEPTH - 4) feature_count[PUSH_SEND_NEAR_FULL]++;
        endcase
      end
      if (previous_fill > 0 && !last_hold && last_limit != 0 && !flop_sb_valid) begin
        feature_count[CREDIT_WAITS]++;
      end

      stored_push = last_in_valid && !(previous_fill == 0 && flop_sb_valid);
      if (stored_push) begin
        stored_since_reset++;
        if (stored_since_reset % ROWS == 0) begin
          feature_count[ROW_WRAPS]++;
        end
      end
    end

    // full and empty
    if (reserved == QUEUE_DEPTH && !flop_sb_valid) begin
      if (!was_stalled_full) begin
        if (last_hold) begin
          feature_count[FULL_HOLD]++;
        end else if (last_limit == 0) begin
          feature_count[FULL_ZERO_LIMIT]++;
        end else begin
          feature_count[FULL_NO_CREDIT]++;
        end
      end
      was_stalled_full = 1'b1;
    end else begin
      was_stalled_full = 1'b0;
    end
    if (reserved == QUEUE_DEPTH && flop_sb_valid) begin
      if (!was_full_with_output) begin
        feature_count[FULL_WITH_OUTPUT]++;
      end
      was_full_with_output = 1'b1;
    end else begin
      was_full_with_output = 1'b0;
    end
    if (reserved == QUEUE_DEPTH) begin
      if (was_empty) begin
        feature_count[EMPTY_THEN_FULL]++;
      end
      was_full = 1'b1;
      was_empty = 1'b0;
    end
    if (reserved == 0 && last_rst_n) begin
      if (was_full) begin
        feature_count[FULL_THEN_EMPTY]++;
      end
      was_full = 1'b0;
      was_empty = 1'b1;
    end

    // sending one write per cycle
    if (flop_sb_valid) begin
      if (!previous_sent) begin
        send_streak = 0;
        streak_from_full = reserved >= QUEUE_DEPTH - 1;
      end
      send_streak++;
      if (send_streak == DRAIN_STREAK && streak_from_full) begin
        feature_count[DRAINS_FROM_FULL]++;
      end
      if (resume_window > 0) begin
        feature_count[HOLD_RESUMES]++;
        resume_window = 0;
      end
    end
    if (resume_window > 0) begin
      resume_window--;
    end

    previous_reserved = reserved;
    previous_sent = flop_sb_valid;
  endfunction

  // Decides the inputs of this cycle
  function automatic void drive();
    int fill;
    logic [5:0] new_limit;
    bit credit;
    int slot;

    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;
    fill = reserved - int'(flop_sb_valid);

    // reset, more often at a full or part-full queue
    if (!rst_n && reset_run > 0) begin
      rst_n = chance(500) || reset_run >= 8;
    end else if (rst_n && (random_below(100000) < reset_per_100k
                           || (reserved == QUEUE_DEPTH && random_below(100000) < 300)
                           || (fill > 0 && fill < QUEUE_DEPTH && random_below(100000) < 20))) begin
      rst_n = 1'b0;
      if (reserved == QUEUE_DEPTH) begin
        feature_count[RESET_FULL]++;
      end else if (reserved > 0) begin
        feature_count[RESET_PART_FULL]++;
      end else begin
        feature_count[RESET_EMPTY]++;
      end
    end
    if (!rst_n) begin
      reset_run++;
    end else begin
      if (reset_run == 1) begin
        feature_count[RESET_SINGLE]++;
      end else if (reset_run >= LONG_RESET) begin
        feature_count[RESET_LONG]++;
      end
      reset_run = 0;
    end

    // hold
    case (hold_mode)
      0, 1: hold = 1'b0;
      2: hold = hold ? !chance(500) : chance(20);
      3: hold = hold ? !chance(20) : chance(5);
      4: hold = hold ? !chance(3) : (reserved == QUEUE_DEPTH ? chance(100) : chance(2));
      default: hold = chance(100);
    endcase
    if (hold) begin
      if (hold_run == 0 && rst_n) begin
        if (reserved == QUEUE_DEPTH) begin
          feature_count[HOLD_ON_FULL]++;
        end else if (fill > 0) begin
          feature_count[HOLD_ON_PART_FULL]++;
        end
      end
      hold_run++;
    end else begin
      if (hold_run == 1) begin
        feature_count[HOLD_SINGLE]++;
      end else if (hold_run >= LONG_HOLD) begin
        feature_count[HOLD_LONG]++;
      end
      if (hold_run > 0 && fill > 0 && rst_n) begin
        resume_window = 3;
      end
      hold_run = 0;
    end

    // credit limit
    if (limit_left == 0) begin
      case (limit_mode)
        0: begin
          new_limit = pick_limit(owed);
          limit_left = 1 << 30;
        end
        1: begin
          new_limit = pick_limit(owed);
          limit_left = random_between(1, 16);
        end
        2: begin
          new_limit = credit_limit == 6'd0 ? 6'd63 : 6'd0;
          limit_left = random_between(30, 200);
        end
        default: begin
          new_limit = pick_limit(owed);
          limit_left = random_between(50, 500);
        end
      endcase
      if (new_limit != credit_limit) begin
        feature_count[LIMIT_CHANGES]++;
        if (new_limit == 6'd0) begin
          feature_count[LIMIT_ZERO]++;
        end
        if (new_limit == 6'd1) begin
          feature_count[LIMIT_ONE]++;
        end
        if (new_limit == 6'd63) begin
          feature_count[LIMIT_MAX]++;
        end
        if (int'(new_limit) < owed) begin
          feature_count[LIMIT_BELOW_OUTSTANDING]++;
        end
      end
      credit_limit = new_limit;
    end
    limit_left--;

    // consumer
    slot = int'(cycle % longint'(CREDIT_RING));
    credit_backlog += credit_due[slot];
    credit_due[slot] = 0;
    if (stall_left > 0) begin
      stall_left--;
    end else if (chance(stall_per_mille)) begin
      stall_left = random_between(50, 1500);
    end
    credit = 1'b0;
    if (!rst_n) begin
      owed = 0;
      credit_backlog = 0;
      credit_due = '{default: 0};
      credit = chance(300);
    end else begin
      if (credit_backlog > 0 && stall_left == 0) begin
        credit = 1'b1;
        credit_backlog--;
        owed--;
        feature_count[CREDITS]++;
        if (flop_sb_valid) begin
          feature_count[CREDITS_WITH_WRITE]++;
        end
      end else if (owed == 0 && !flop_sb_valid && chance(stray_per_mille)) begin
        credit = 1'b1;
        feature_count[STRAY_CREDITS]++;
      end
      if (flop_sb_valid) begin
        owed++;
        credit_due[(slot + random_between(1, credit_delay_max)) % CREDIT_RING]++;
      end
    end
    sb_credit = credit;
    credit_run = credit ? credit_run + 1 : 0;
    if (credit_run == CREDIT_BURST) begin
      feature_count[CREDIT_BURSTS]++;
    end
    withheld_run = (owed > 0 && !credit && rst_n) ? withheld_run + 1 : 0;
    if (withheld_run == CREDIT_STALL) begin
      feature_count[CREDIT_STALLS]++;
    end

    // writes from the map stage
    // A write can still arrive in the first cycle of a reset, since the map
    // stage's own output flop is only cleared by that edge.
    if (burst_left == 0) begin
      burst_left = random_between(1, 40);
      burst_on = chance(500);
    end
    burst_left--;
    in_valid = reserved < QUEUE_DEPTH && (rst_n || reset_run == 1)
               && (bursty_pushes ? burst_on : chance(push_per_mille));
    if (in_valid || !unknown_idle_data) begin
      in_context = 4'(random_word());
      in_offset = 12'(random_word());
      in_data = random_word();
    end else begin
      {in_context, in_offset, in_data} = 'x;
    end

    history[int'(cycle % longint'(HISTORY))] = '{rst_n: rst_n, hold: hold, in_valid: in_valid, write: {in_context, in_offset, in_data},
                                 credit_limit: credit_limit, sb_credit: sb_credit, reserved: 6'(reserved)};
    history_cycle[int'(cycle % longint'(HISTORY))] = cycle;
    last_rst_n = rst_n;
    last_hold = hold;
    last_in_valid = in_valid;
    last_write = {in_context, in_offset, in_data};
    last_limit = credit_limit;
  endfunction

  // run
  initial begin
    int unsigned seed;
    longint cycles;
    feature_t name;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 1);
    void'(random_below(2));
    feature_count = '{default: 0};
    history_cycle = '{default: -1};
    credit_due = '{default: 0};
    $display("LOCKSTEP START %0d %0d", seed, cycles);

    rst_n = 1'b0;
    reset_run = 0;
    drive();
    forever begin
      @(negedge clk);
      if (!last_rst_n) begin
        checking = 1'b1;
      end
      if (checking) begin
        compare();
      end
      account();
      if (cycle >= cycles || mismatches >= MAX_MISMATCHES || order_errors >= MAX_MISMATCHES) begin
        break;
      end
      drive();
      #(HALF_PERIOD - 1.0);
      if (checking) begin
        compare();
      end
    end

    for (int feature = 0; feature < FEATURES; feature++) begin
      name = feature_t'(feature);
      $display("LOCKSTEP COUNT %s %0d", name.name().tolower(), feature_count[feature]);
    end
    $display("LOCKSTEP END %0d %0d %0d", cycle, mismatches, order_errors);
    $finish;
  end

endmodule
