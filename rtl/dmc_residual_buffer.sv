// Residual buffer
module dmc_residual_buffer (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           res_valid,
  input  logic [95:0]    res_data,
  output logic           res_ready,

  input  logic [3:0]     lane_rsd_req_valid,
  input  logic [4*8-1:0] lane_rsd_req_index,
  output logic [3:0]     lane_rsd_req_ready,
  output logic [3:0]     lane_rsd_valid,
  output logic [95:0]    lane_rsd_data
);

  logic [255:0] present;
  logic [7:0]   fill_slot;
  logic         fill_beat;
  logic         fill;
  logic [7:0]   next_slot;
  logic         write_valid;
  logic [8:0]   write_addr;
  logic [95:0]  write_data;
  logic [1:0]   last_checked;
  logic [3:0]   request_valid;
  logic [4*8-1:0] request_index;
  logic [1:0]   candidate;
  logic         any_request;
  logic [7:0]   candidate_index;
  logic         grant;
  logic         read_enable;
  logic [8:0]   read_addr;
  logic [1:0]   read_lane;
  logic         data_valid;
  logic [1:0]   data_lane;
  logic [95:0]  read_data;
  logic         read_taken;

  // Fill slots in arrival order
  assign fill = res_valid && res_ready;
  assign next_slot = fill_slot + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 8'd0;
      fill_beat <= 1'b0;
      res_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill;
      if (fill) begin
        fill_beat <= !fill_beat;
        if (fill_beat) begin
          fill_slot <= next_slot;
        end
      end

      // Take a beat only into a slot whose present bit is clear
      if (fill && !fill_beat) begin
        res_ready <= 1'b1;
      end else if (fill) begin
        res_ready <= !present[next_slot];
      end else if (!fill_beat) begin
        res_ready <= !present[fill_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      write_addr <= {fill_slot, fill_beat};
      write_data <= res_data;
    end
  end

  // Register the lanes' requests
  // Drop a request taken in this cycle, so that it is not granted twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 4'd0;
    end else begin
      request_valid <= lane_rsd_req_valid & ~lane_rsd_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= lane_rsd_req_index;
  end

  // Check one requesting lane per cycle, in turn
  always_comb begin
    candidate = last_checked;
    any_request = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (request_valid[2'(last_checked + 2'(step))]) begin
        candidate = 2'(last_checked + 2'(step));
        any_request = 1'b1;
      end
    end
  end

  assign candidate_index = request_index[candidate*8 +: 8];

  // Grant a present slot
  // Grant at most every other cycle, as each grant reads two beats.
  assign grant = any_request && present[candidate_index] && (lane_rsd_req_ready == 4'd0);
  assign read_taken = (lane_rsd_req_ready != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_checked <= 2'd3;
      lane_rsd_req_ready <= 4'd0;
      read_enable <= 1'b0;
      read_lane <= 2'd0;
    end else begin
      if (any_request) begin
        last_checked <= candidate;
      end
      lane_rsd_req_ready <= grant ? (4'd1 << candidate) : 4'd0;
      if (grant) begin
        read_enable <= 1'b1;
        read_lane <= candidate;
      end else if (read_addr[0]) begin
        read_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_addr <= {candidate_index, 1'b0};
    end else if (read_enable) begin
      read_addr <= {read_addr[8:1], 1'b1};
    end
  end

  // Set present bits on second beats, clear them on lane reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      for (int slot = 0; slot < 256; slot++) begin
        if (write_valid && write_addr[0] && write_addr[8:1] == 8'(slot)) begin
          present[slot] <= 1'b1;
        end else if (read_taken && read_addr[8:1] == 8'(slot)) begin
          present[slot] <= 1'b0;
        end
      end
    end
  end

  // Residual store
  for (genvar part = 0; part < 3; part++) begin : g_sram
    dmc_sram_2p_512x32 u_sram (
      .clk          (clk),
      .write_enable (write_valid),
      .write_addr   (write_addr),
      .write_data   (write_data[part*32 +: 32]),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[part*32 +: 32])
    );
  end

  // Capture the read data beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_lane <= 2'd0;
      lane_rsd_valid <= 4'd0;
    end else begin
      data_valid <= read_enable;
      data_lane <= read_lane;
      lane_rsd_valid <= data_valid ? (4'd1 << data_lane) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    lane_rsd_data <= read_data;
  end

endmodule
