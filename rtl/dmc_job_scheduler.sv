// Job scheduler
module dmc_job_scheduler (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           item_valid,
  input  logic           item_header,
  input  logic [27:0]    item_beat,
  input  logic [31:0]    item_address,
  output logic           item_take,

  input  logic [3:0]     table_valid,
  input  logic [3:0]     table_pending,
  output logic [3:0]     table_landed,
  output logic [3:0]     lane_tbl_valid,

  input  logic [3:0]     lane_accept_last,
  input  logic           writeback_retire,
  input  logic [7:0]     writeback_job,

  output logic           fetch_push,
  output logic [1:0]     fetch_lane,
  output logic [7:0]     fetch_slot,
  output logic [31:0]    fetch_address,
  input  logic           fetch_space,
  input  logic [3:0]     fetch_pending,

  output logic [3:0]     lane_job_valid,
  output logic [4*32-1:0] lane_job_data,
  input  logic [3:0]     lane_job_ready,

  output logic [3:0]     lane_clk_en,
  output logic           jobs_idle
);

  localparam int TERM_QUEUE_DEPTH = 4;
  localparam int BEAT_QUEUE_DEPTH = 16;
  localparam logic [4:0] BEAT_CAPACITY = 5'd18;

  logic [4:0]  item_terms;
  logic [8:0]  in_flight;
  logic        job_limit;
  logic        chosen_valid;
  logic [1:0]  chosen_lane;
  logic [1:0]  last_chosen;
  logic [4:0]  terms_left;
  logic [3:0]  eligible;
  logic        any_eligible;
  logic [1:0]  pick;
  logic        header_push;
  logic        term_push;
  logic [3:0]  buffer_push;
  logic [3:0]  beat_empty;
  logic [3:0]  beat_move;
  logic [3:0]  buffer_ready;
  logic [27:0] beat_head [4];
  logic [4:0]  beats_queued [4];
  logic [3:0]  beat_sent;
  logic [27:0] buffer_beat;

  // Per-lane bookkeeping
  logic [8:0]  held [4];
  logic [8:0]  slots_used [4];
  logic [7:0]  slot_head [4];
  logic [7:0]  last_job [4];
  logic [3:0]  drained;
  logic [4:0]  queue_head [4];
  logic [3:0]  queue_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  queue_empty;
  logic [3:0]  beat_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  queue_push;
  logic [3:0]  lane_busy;
  logic [2:0]  linger [4];
  logic [3:0]  enable_delay1;
  logic [3:0]  enable_delay2;
  logic [3:0]  awake;
  logic [3:0]  table_land;

  assign item_terms = item_beat[24:20];

  // Check which lanes can take the job
  // Take a job only while its lane's queue has room for all of its beats. Its
  // fetches then never wait behind beats that the lane holds back until its
  // blocks have landed.
  assign job_limit = in_flight[8];

  for (genvar lane = 0; lane < 4; lane++) begin : g_eligible
    assign eligible[lane] = table_valid[lane]
                         && !table_pending[lane]
                         && !queue_full[lane]
                         && ({1'b0, beats_queued[lane]} + {1'b0, item_terms} < {1'b0, BEAT_CAPACITY})
                         && (slots_used[lane] + {4'd0, item_terms} <= 9'd256)
                         && !job_limit;
  end

  // Pick the next eligible lane after the last one chosen
  always_comb begin
    pick = last_chosen;
    any_eligible = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_chosen + 2'(step))]) begin
        pick = 2'(last_chosen + 2'(step));
        any_eligible = 1'b1;
      end
    end
  end

  // Issue a header or a term
  assign header_push = item_valid && item_header && chosen_valid
                    && eligible[chosen_lane] && awake[chosen_lane];
  assign term_push = item_valid && !item_header && chosen_valid && fetch_space;
  assign item_take = header_push || term_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen_lane <= 2'd0;
      last_chosen <= 2'd3;
      terms_left <= 5'd0;
    end else if (item_valid && item_header && !chosen_valid) begin
      chosen_valid <= any_eligible;
      chosen_lane <= pick;
    end else if (item_valid && item_header && !eligible[chosen_lane]) begin
      chosen_valid <= 1'b0;
    end else if (header_push) begin
      last_chosen <= chosen_lane;
      terms_left <= item_terms;
      chosen_valid <= (item_terms != 5'd0);
    end else if (term_push) begin
      terms_left <= terms_left - 5'd1;
      chosen_valid <= (terms_left != 5'd1);
    end
  end

  // Queue beats per lane
  assign buffer_beat = item_header ? item_beat : {item_beat[27:8], slot_head[chosen_lane]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      buffer_push[lane] = item_take && chosen_lane == 2'(lane);
      queue_push[lane] = header_push && chosen_lane == 2'(lane);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_job_buffer
    dmc_flop_fifo #(
      .WIDTH (28),
      .DEPTH (BEAT_QUEUE_DEPTH)
    ) u_beat_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (buffer_push[lane]),
      .push_data (buffer_beat),
      .pop       (beat_move[lane]),
      .head      (beat_head[lane]),
      .empty     (beat_empty[lane]),
      .full      (beat_full[lane])
    );

    assign beat_move[lane] = !beat_empty[lane] && buffer_ready[lane];

    dmc_beat_buffer #(
      .WIDTH (28)
    ) u_job_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (!beat_empty[lane]),
      .in_data   (beat_head[lane]),
      .in_ready  (buffer_ready[lane]),
      .out_valid (lane_job_valid[lane]),
      .out_data  (lane_job_data[lane*32 +: 28]),
      .out_ready (lane_job_ready[lane])
    );

    assign lane_job_data[lane*32+28 +: 4] = 4'd0;
    assign beat_sent[lane] = lane_job_valid[lane] && lane_job_ready[lane];

    // Count beats held for the lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beats_queued[lane] <= 5'd0;
      end else if (buffer_push[lane] && !beat_sent[lane]) begin
        beats_queued[lane] <= beats_queued[lane] + 5'd1;
      end else if (beat_sent[lane] && !buffer_push[lane]) begin
        beats_queued[lane] <= beats_queued[lane] - 5'd1;
      end
    end

    // Remember each job's term count until the collector takes it
    dmc_flop_fifo #(
      .WIDTH (5),
      .DEPTH (TERM_QUEUE_DEPTH)
    ) u_term_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (queue_push[lane]),
      .push_data (item_terms),
      .pop       (lane_accept_last[lane]),
      .head      (queue_head[lane]),
      .empty     (queue_empty[lane]),
      .full      (queue_full[lane])
    );
  end

  // Queue the term's fetch for the router
  assign fetch_push = term_push;
  assign fetch_lane = chosen_lane;
  assign fetch_slot = slot_head[chosen_lane];
  assign fetch_address = item_address;

  // Count jobs between issue and writeback
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 9'd0;
    end else if (header_push && !writeback_retire) begin
      in_flight <= in_flight + 9'd1;
    end else if (writeback_retire && !header_push) begin
      in_flight <= in_flight - 9'd1;
    end
  end

  assign jobs_idle = (in_flight == 9'd0);

  // Track jobs, slots and the table state of each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[lane] <= 9'd0;
        slots_used[lane] <= 9'd0;
        slot_head[lane] <= 8'd0;
        last_job[lane] <= 8'd0;
        drained[lane] <= 1'b1;
      end else begin
        if (queue_push[lane] && !lane_accept_last[lane]) begin
          held[lane] <= held[lane] + 9'd1;
        end else if (lane_accept_last[lane] && !queue_push[lane]) begin
          held[lane] <= held[lane] - 9'd1;
        end
        if (queue_push[lane] || lane_accept_last[lane]) begin
          slots_used[lane] <= slots_used[lane]
                            + (queue_push[lane] ? {4'd0, item_terms} : 9'd0)
                            - (lane_accept_last[lane] ? {4'd0, queue_head[lane]} : 9'd0);
        end
        if (term_push && chosen_lane == 2'(lane)) begin
          slot_head[lane] <= slot_head[lane] + 8'd1;
        end
        if (queue_push[lane]) begin
          last_job[lane] <= item_beat[7:0];
          drained[lane] <= 1'b0;
        end else if (writeback_retire && writeback_job == last_job[lane]) begin
          drained[lane] <= 1'b1;
        end
      end
    end

    // Keep the lane clock running while it has work, and four cycles after
    assign lane_busy[lane] = (chosen_valid && chosen_lane == 2'(lane))
                          || (held[lane] != 9'd0)
                          || fetch_pending[lane]
                          || table_pending[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        linger[lane] <= 3'd0;
        // Run the lane clocks through reset. A two-state simulation that starts the core reset
        // low sees no falling edge, and with the clocks stopped the lanes kept random state.
        lane_clk_en[lane] <= 1'b1;
        enable_delay1[lane] <= 1'b0;
        enable_delay2[lane] <= 1'b0;
      end else begin
        if (lane_busy[lane]) begin
          linger[lane] <= 3'd4;
        end else if (linger[lane] != 3'd0) begin
          linger[lane] <= linger[lane] - 3'd1;
        end
        lane_clk_en[lane] <= lane_busy[lane] || (linger[lane] != 3'd0);
        enable_delay1[lane] <= lane_clk_en[lane];
        enable_delay2[lane] <= enable_delay1[lane];
      end
    end

    // Transfer only after the enable has been high for two cycles
    assign awake[lane] = lane_clk_en[lane] && enable_delay1[lane] && enable_delay2[lane];

    // Land a table write once the lane has written back all its jobs
    assign table_land[lane] = table_pending[lane] && drained[lane] && awake[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_tbl_valid[lane] <= 1'b0;
      end else begin
        lane_tbl_valid[lane] <= table_land[lane];
      end
    end
  end

  assign table_landed = table_land;

endmodule
