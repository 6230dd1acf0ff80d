module scheduler_monitor (
  input logic clk,
  input logic rst_n,
  input logic walk_start,
  input logic walk_end,
  input logic take,
  input logic pick_stands,
  input logic pass_valid,
  input logic pass_ready
);

  longint unsigned cycle;
  longint unsigned walk_began;
  longint unsigned taken_at;
  bit              walking;
  bit              after_take;
  int unsigned     walks;
  int unsigned     longest_walk;
  longint unsigned walk_cycles;
  int unsigned     picks;
  int unsigned     slowest_pick;
  longint unsigned pick_cycles;

  initial begin
    cycle = 0;
    walking = 1'b0;
    after_take = 1'b0;
    walks = 0;
    longest_walk = 0;
    walk_cycles = 0;
    picks = 0;
    slowest_pick = 0;
    pick_cycles = 0;
  end

  // walk length from the take of the event to the write of cell 11, and cycles from a take to the next
  // standing pick while the despreader is busy with that pass
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      walking = 1'b0;
      after_take = 1'b0;
    end else begin
      if (walk_start) begin
        walking = 1'b1;
        walk_began = cycle;
      end
      if (walk_end && walking) begin
        walking = 1'b0;
        walks++;
        walk_cycles += cycle - walk_began + 1;
        if (cycle - walk_began + 1 > longest_walk) begin
          longest_walk = cycle - walk_began + 1;
        end
      end
      if (after_take && pick_stands) begin
        after_take = 1'b0;
        picks++;
        pick_cycles += cycle - taken_at;
        if (cycle - taken_at > slowest_pick) begin
          slowest_pick = cycle - taken_at;
        end
      end else if (after_take && !pass_valid) begin
        after_take = 1'b0;
      end
      if (take) begin
        after_take = 1'b1;
        taken_at = cycle;
      end
    end
  end

  final begin
    $display("FIGURE walks %0d", walks);
    $display("FIGURE walk_cycles_mean %0.1f", walks == 0 ? 0.0 : real'(walk_cycles) / walks);
    $display("FIGURE walk_cycles_longest %0d", longest_walk);
    $display("FIGURE picks_after_take %0d", picks);
    $display("FIGURE take_to_pick_cycles_mean %0.1f", picks == 0 ? 0.0 : real'(pick_cycles) / picks);
    $display("FIGURE take_to_pick_cycles_longest %0d", slowest_pick);
  end

endmodule

bind pass_scheduler scheduler_monitor u_scheduler_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .walk_start  (walk_start),
  .walk_end    (walk_end),
  .take        (take),
  .pick_stands (pick_stands),
  .pass_valid  (pass_valid),
  .pass_ready  (pass_ready)
);
