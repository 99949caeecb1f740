// Core-side registers
module dmc_core_registers (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            access_valid,
  input  logic            access_active,
  input  logic [5:0]      access_register,
  input  logic            access_write,
  input  logic [31:0]     access_data,
  input  logic [9:0]      table_select,
  input  logic [31:0]     table_low,
  output logic            complete,
  output logic [31:0]     complete_data,

  output logic            cmd_hold,
  input  logic            cmd_ready,
  input  logic            picture_accept,
  input  logic            picture_start,
  output logic [7:0]      active_stride,
  output logic [12*27-1:0] active_base,

  output logic [3:0]      table_valid,
  output logic [3:0]      table_pending,
  input  logic [3:0]      table_landed,
  output logic [5:0]      table_addr,
  output logic [63:0]     table_data,

  input  logic            engine_idle,
  input  logic [15:0]     writeback_count
);

  localparam logic [5:0] REG_PIC_STRIDE = 6'h04;
  localparam logic [5:0] REG_REF_BASE_FIRST = 6'h08;
  localparam logic [5:0] REG_REF_BASE_LAST = 6'h13;
  localparam logic [5:0] REG_TBL_DATA_HI = 6'h22;
  localparam logic [5:0] REG_TBL_VALID = 6'h24;
  localparam logic [5:0] REG_ENGINE = 6'h28;

  logic [7:0]       pending_stride;
  logic [12*27-1:0] pending_base;
  logic [7:0]       first_stride;
  logic [12*27-1:0] first_base;
  logic [7:0]       second_stride;
  logic [12*27-1:0] second_base;
  logic [1:0]       staged;
  logic             picture_register;
  logic [3:0]       base_index;
  logic             picture_write;
  logic             table_write;
  logic             picture_write_ready;
  logic             table_taken;
  logic [1:0]       table_landing;
  logic             table_busy;

  assign picture_register = access_register == REG_PIC_STRIDE
                         || (access_register >= REG_REF_BASE_FIRST
                             && access_register <= REG_REF_BASE_LAST);
  assign base_index = 4'(access_register - REG_REF_BASE_FIRST);
  assign picture_write = access_valid && access_write && picture_register;
  assign table_write = access_valid && access_write && access_register == REG_TBL_DATA_HI;

  // Stop the command port around a picture register write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_hold <= 1'b0;
    end else if (!access_active) begin
      cmd_hold <= 1'b0;
    end else if (picture_write) begin
      cmd_hold <= 1'b1;
    end
  end

  // Land the write only with the port stopped. No picture beat is then taken between
  // the landing and the completion of the write on AHB.
  assign picture_write_ready = cmd_hold && !cmd_ready;

  always_comb begin
    if (picture_write) begin
      complete = picture_write_ready;
    end else if (table_write) begin
      complete = table_taken && !table_busy;
    end else begin
      complete = access_valid;
    end
  end

  // Pending picture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_stride <= 8'd0;
      pending_base <= '0;
    end else if (picture_write && picture_write_ready) begin
      if (access_register == REG_PIC_STRIDE) begin
        pending_stride <= access_data[7:0];
      end
      for (int index = 0; index < 12; index++) begin
        if (access_register != REG_PIC_STRIDE && base_index == 4'(index)) begin
          pending_base[index*27 +: 27] <= access_data[31:5];
        end
      end
    end
  end

  // Copies taken when picture beats are accepted, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 2'd0;
    end else begin
      staged <= staged + {1'b0, picture_accept} - {1'b0, picture_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stride <= 8'd0;
      first_base <= '0;
    end else if (picture_start && staged == 2'd2) begin
      first_stride <= second_stride;
      first_base <= second_base;
    end else if (picture_accept && (staged == 2'd0 || picture_start)) begin
      first_stride <= pending_stride;
      first_base <= pending_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_stride <= 8'd0;
      second_base <= '0;
    end else if (picture_accept && staged == (picture_start ? 2'd2 : 2'd1)) begin
      second_stride <= pending_stride;
      second_base <= pending_base;
    end
  end

  // Active copy, from the picture beat on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_stride <= 8'd0;
      active_base <= '0;
    end else if (picture_start) begin
      active_stride <= first_stride;
      active_base <= first_base;
    end
  end

  // Table valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 4'd0;
    end else if (access_valid && access_write && access_register == REG_TBL_VALID) begin
      table_valid <= access_data[3:0];
    end
  end

  // Take a table word once the previous one has landed everywhere
  // The write completes only after the lanes' SRAMs have taken the word: a core reset
  // before then ends the access with ERROR, so an OKAY never stands for a lost word.
  assign table_busy = (table_pending != 4'd0) || (table_landing != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_taken <= 1'b0;
    end else if (!access_active) begin
      table_taken <= 1'b0;
    end else if (table_write && !table_busy) begin
      table_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 4'd0;
    end else if (table_write && !table_taken && !table_busy) begin
      table_pending <= table_select[3:0];
    end else begin
      table_pending <= table_pending & ~table_landed;
    end
  end

  // Follow a landed word through the lane's write register into its SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_landing <= 2'd0;
    end else begin
      table_landing <= {table_landing[0], table_landed != 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (table_write && !table_taken && !table_busy) begin
      table_addr <= table_select[9:4];
      table_data <= {access_data, table_low};
    end
  end

  // Read back
  always_comb begin
    complete_data = 32'd0;
    if (access_register == REG_PIC_STRIDE) begin
      complete_data = {24'd0, pending_stride};
    end else if (picture_register) begin
      complete_data = {pending_base[base_index*27 +: 27], 5'd0};
    end else if (access_register == REG_TBL_VALID) begin
      complete_data = {28'd0, table_valid};
    end else if (access_register == REG_ENGINE) begin
      complete_data = {writeback_count, 15'd0, engine_idle};
    end
  end

endmodule
