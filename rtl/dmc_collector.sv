// Collector
module dmc_collector (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      lane_out_valid,
  input  logic [4*8-1:0]  lane_out_job,
  input  logic [3:0]      lane_out_last,
  input  logic [4*96-1:0] lane_out_data,
  output logic [3:0]      lane_out_ready,
  output logic [3:0]      lane_accept_last,

  output logic            wb_valid,
  output logic            wb_last,
  output logic [95:0]     wb_data,
  input  logic            wb_ready,

  output logic            writeback_retire,
  output logic [15:0]     writeback_count
);

  logic [255:0] done;
  logic [1:0]   last_granted;
  logic [1:0]   candidate;
  logic         any_offer;
  logic [3:0]   accept;
  logic [3:0]   beat_valid;
  logic [2:0]   beat_select [4];
  logic [7:0]   beat_job [4];
  logic [3:0]   beat_last;
  logic [95:0]  beat_data [4];
  logic [8:0]   gather_addr;
  logic         write_valid;
  logic [8:0]   write_addr;
  logic [95:0]  write_data;
  logic [7:0]   read_job;
  logic         read_beat;
  logic         issue;
  logic         read_enable;
  logic [8:0]   read_addr;
  logic         sram_fresh;
  logic         held_valid;
  logic [95:0]  held_data;
  logic [95:0]  read_data;
  logic         output_load;

  // Offer out_ready to one lane per cycle, in turn
  always_comb begin
    candidate = last_granted;
    any_offer = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (lane_out_valid[2'(last_granted + 2'(step))]
          && !lane_out_ready[2'(last_granted + 2'(step))]) begin
        candidate = 2'(last_granted + 2'(step));
        any_offer = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_granted <= 2'd3;
      lane_out_ready <= 4'd0;
    end else begin
      lane_out_ready <= any_offer ? (4'd1 << candidate) : 4'd0;
      if (any_offer) begin
        last_granted <= candidate;
      end
    end
  end

  // Take the offered beat
  assign accept = lane_out_ready & lane_out_valid;
  assign lane_accept_last = accept & lane_out_last;

  // Gather registers at each lane's port group
  for (genvar lane = 0; lane < 4; lane++) begin : g_gather
    // Register the valid bit four times
    // The address takes beat_valid and each SRAM's slice of the word a copy of
    // its own, so that no copy drives more than 33 loads across the spine. Keep
    // stops synthesis from merging the copies back into one register.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_valid[lane] <= 1'b0;
      end else begin
        beat_valid[lane] <= accept[lane];
      end
    end

    for (genvar part = 0; part < 3; part++) begin : g_select
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          beat_select[lane][part] <= 1'b0;
        end else begin
          beat_select[lane][part] <= accept[lane];
        end
      end
    end

    // Enable on the registered offer, so that the gate is timed from a top register
    always_ff @(posedge clk) begin
      if (lane_out_ready[lane]) begin
        beat_job[lane] <= lane_out_job[lane*8 +: 8];
        beat_last[lane] <= lane_out_last[lane];
        beat_data[lane] <= lane_out_data[lane*96 +: 96];
      end
    end
  end

  // Select the gathered beat
  // Only one lane is offered in a cycle, so at most one valid bit is set.
  always_comb begin
    gather_addr = 9'd0;
    for (int lane = 0; lane < 4; lane++) begin
      gather_addr |= {beat_job[lane], beat_last[lane]} & {9{beat_valid[lane]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_valid != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid != 4'd0) begin
      write_addr <= gather_addr;
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_write
    logic        part_valid;
    logic [31:0] part_data;

    always_comb begin
      part_valid = 1'b0;
      part_data = 32'd0;
      for (int lane = 0; lane < 4; lane++) begin
        part_valid |= beat_select[lane][part];
        part_data |= beat_data[lane][part*32 +: 32] & {32{beat_select[lane][part]}};
      end
    end

    always_ff @(posedge clk) begin
      if (part_valid) begin
        write_data[part*32 +: 32] <= part_data;
      end
    end
  end

  // Read the next block in job order once both beats are stored
  assign issue = done[read_job] && !read_enable && !sram_fresh && !held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_job <= 8'd0;
      read_beat <= 1'b0;
      read_enable <= 1'b0;
      sram_fresh <= 1'b0;
    end else begin
      read_enable <= issue;
      sram_fresh <= read_enable;
      if (issue) begin
        read_beat <= !read_beat;
        if (read_beat) begin
          read_job <= read_job + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr <= {read_job, read_beat};
    end
  end

  // Set done bits on second beats, clear them as the second beat is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int slot = 0; slot < 256; slot++) begin
        if (write_valid && write_addr[0] && write_addr[8:1] == 8'(slot)) begin
          done[slot] <= 1'b1;
        end else if (read_enable && read_addr[0] && read_addr[8:1] == 8'(slot)) begin
          done[slot] <= 1'b0;
        end
      end
    end
  end

  // Block store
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
  always_ff @(posedge clk) begin
    held_data <= read_data;
  end

  assign output_load = held_valid && (!wb_valid || wb_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (sram_fresh) begin
      held_valid <= 1'b1;
    end else if (output_load) begin
      held_valid <= 1'b0;
    end
  end

  // Writeback port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (output_load) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_last <= 1'b0;
    end else if (output_load) begin
      wb_last <= read_addr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      wb_data <= held_data;
    end
  end

  // Count blocks written back
  // Register the retirement first, as wb_ready arrives late in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_retire <= 1'b0;
    end else begin
      writeback_retire <= wb_valid && wb_ready && wb_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_count <= 16'd0;
    end else if (writeback_retire) begin
      writeback_count <= writeback_count + 16'd1;
    end
  end

endmodule
