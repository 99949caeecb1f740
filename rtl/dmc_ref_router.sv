// Reference router
module dmc_ref_router (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            fetch_push,
  input  logic [1:0]      fetch_lane,
  input  logic [7:0]      fetch_slot,
  input  logic [31:0]     fetch_address,
  output logic            fetch_space,
  output logic [3:0]      fetch_pending,

  output logic            mrq_valid,
  output logic [31:0]     mrq_addr,
  input  logic            mrq_ready,

  input  logic            mrd_valid,
  input  logic [95:0]     mrd_data,
  output logic            mrd_ready,

  output logic [3:0]      lane_ref_valid,
  output logic [4*9-1:0]  lane_ref_addr,
  output logic [4*96-1:0] lane_ref_data,

  output logic            fetch_idle
);

  localparam int FETCH_DEPTH = 2;
  localparam int OUTSTANDING_DEPTH = 32;

  logic [41:0] fetch_head;
  logic        fetch_empty;
  logic        fetch_full;
  logic        issue;
  logic        request_ready;
  logic        outstanding_full;
  logic        outstanding_empty;
  logic [9:0]  outstanding_tag;
  logic        port_valid;
  logic [95:0] port_data;
  logic        return_beat;
  logic        tag_pop;
  logic [8:0]  pending_count [4];
  logic [3:0]  lane_landed;

  // Fetch queue
  // Keep one queue in dispatch order, so that reads leave in job order.
  dmc_flop_fifo #(
    .WIDTH (42),
    .DEPTH (FETCH_DEPTH)
  ) u_fetch_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fetch_push),
    .push_data ({fetch_lane, fetch_slot, fetch_address}),
    .pop       (issue),
    .head      (fetch_head),
    .empty     (fetch_empty),
    .full      (fetch_full)
  );

  assign fetch_space = !fetch_full;
  assign issue = !fetch_empty && request_ready && !outstanding_full;

  // Request port
  dmc_beat_buffer #(
    .WIDTH (32)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue),
    .in_data   (fetch_head[31:0]),
    .in_ready  (request_ready),
    .out_valid (mrq_valid),
    .out_data  (mrq_addr),
    .out_ready (mrq_ready)
  );

  // Tags of requests in flight, in request order
  dmc_flop_fifo #(
    .WIDTH (10),
    .DEPTH (OUTSTANDING_DEPTH)
  ) u_outstanding (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (issue),
    .push_data (fetch_head[41:32]),
    .pop       (tag_pop),
    .head      (outstanding_tag),
    .empty     (outstanding_empty),
    .full      (outstanding_full)
  );

  // Return port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrd_ready <= 1'b0;
      port_valid <= 1'b0;
      return_beat <= 1'b0;
    end else begin
      mrd_ready <= 1'b1;
      port_valid <= mrd_valid && mrd_ready;
      if (port_valid) begin
        return_beat <= !return_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_data <= mrd_data;
  end

  assign tag_pop = port_valid && return_beat;

  // Route registers at each lane's port group
  for (genvar lane = 0; lane < 4; lane++) begin : g_route
    logic route;

    assign route = port_valid && outstanding_tag[9:8] == 2'(lane);
    assign lane_landed[lane] = route && return_beat;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_ref_valid[lane] <= 1'b0;
      end else begin
        lane_ref_valid[lane] <= route;
      end
    end

    always_ff @(posedge clk) begin
      if (route) begin
        lane_ref_addr[lane*9 +: 9] <= {outstanding_tag[7:0], return_beat};
        lane_ref_data[lane*96 +: 96] <= port_data;
      end
    end

    // Count fetches from queueing to the landing of their last beat
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_count[lane] <= 9'd0;
      end else if (fetch_push && fetch_lane == 2'(lane) && !lane_landed[lane]) begin
        pending_count[lane] <= pending_count[lane] + 9'd1;
      end else if (lane_landed[lane] && !(fetch_push && fetch_lane == 2'(lane))) begin
        pending_count[lane] <= pending_count[lane] - 9'd1;
      end
    end

    assign fetch_pending[lane] = (pending_count[lane] != 9'd0);
  end

  assign fetch_idle = (fetch_pending == 4'd0) && outstanding_empty;

endmodule
