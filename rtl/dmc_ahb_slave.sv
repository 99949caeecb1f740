// AHB-Lite register slave
module dmc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        core_start,
  output logic [5:0]  core_register,
  output logic        core_write,
  output logic [31:0] core_data,
  input  logic        core_done,
  input  logic        core_fail,
  input  logic        core_idle,
  input  logic [31:0] core_read_data,
  input  logic        core_in_reset,

  output logic [9:0]  table_select,
  output logic [31:0] table_low
);

  localparam logic [31:0] ID_VALUE = 32'h444D_4301;

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_PIC_STRIDE = 6'h04;
  localparam logic [5:0] REG_REF_BASE_FIRST = 6'h08;
  localparam logic [5:0] REG_REF_BASE_LAST = 6'h13;
  localparam logic [5:0] REG_TBL_SELECT = 6'h20;
  localparam logic [5:0] REG_TBL_DATA_LO = 6'h21;
  localparam logic [5:0] REG_TBL_DATA_HI = 6'h22;
  localparam logic [5:0] REG_TBL_VALID = 6'h24;
  localparam logic [5:0] REG_ENGINE = 6'h28;

  typedef enum logic [2:0] {
    STATE_READY,
    STATE_ERROR,
    STATE_ERROR_LAST,
    STATE_CORE_START,
    STATE_CORE_WAIT
  } state_t;

  state_t      state;
  logic        accept;
  logic [5:0]  address_register;
  logic        host_register;
  logic        core_side;
  logic        legal;
  logic        write_pending;
  logic [5:0]  write_register;
  logic [9:0]  select_next;
  logic [31:0] low_next;
  logic [31:0] host_read_value;
  logic        select_write;
  logic        low_write;
  logic [31:0] select_read;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_register = ahb_haddr[7:2];

  // Decode the address phase
  assign host_register = address_register == REG_ID
                      || address_register == REG_STATUS
                      || address_register == REG_TBL_SELECT
                      || address_register == REG_TBL_DATA_LO;
  assign core_side = address_register == REG_PIC_STRIDE
                  || (address_register >= REG_REF_BASE_FIRST
                      && address_register <= REG_REF_BASE_LAST)
                  || address_register == REG_TBL_DATA_HI
                  || address_register == REG_TBL_VALID
                  || address_register == REG_ENGINE;
  assign legal = ahb_hsize == 3'd2
              && ahb_haddr[15:8] == 8'd0
              && ahb_haddr[1:0] == 2'd0
              && (host_register || core_side);

  // Table registers as they stand after a write finishing now
  assign select_write = write_pending && ahb_hready && write_register == REG_TBL_SELECT;
  assign low_write = write_pending && ahb_hready && write_register == REG_TBL_DATA_LO;
  assign select_next = select_write ? {ahb_hwdata[13:8], ahb_hwdata[3:0]} : table_select;
  assign low_next = low_write ? ahb_hwdata : table_low;
  assign select_read = {18'd0, select_next[9:4], 4'd0, select_next[3:0]};

  always_comb begin
    case (address_register)
      REG_ID:          host_read_value = ID_VALUE;
      REG_STATUS:      host_read_value = {31'd0, core_in_reset};
      REG_TBL_SELECT:  host_read_value = select_read;
      REG_TBL_DATA_LO: host_read_value = low_next;
      default:         host_read_value = 32'd0;
    endcase
  end

  // Write fabric-side registers at the end of the data phase
  always_ff @(posedge hclk) begin
    table_select <= select_next;
    table_low <= low_next;
  end

  // Transfer sequencing
  // hresetn clears these asynchronously: AHB-Lite asserts it at any time and wants
  // HREADYOUT high for as long as it is low, and a write in its data phase must not land.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_pending <= 1'b0;
    end else if (ahb_hready) begin
      write_pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      state <= STATE_READY;
      if (accept) begin
        if (!legal || (core_side && core_in_reset)) begin
          state <= STATE_ERROR;
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (core_side) begin
          state <= STATE_CORE_START;
          ahb_hreadyout <= 1'b0;
        end else begin
          write_pending <= ahb_hwrite;
        end
      end
    end else begin
      case (state)
        STATE_ERROR: begin
          state <= STATE_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        STATE_CORE_START: begin
          if (core_in_reset) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (core_idle) begin
            state <= STATE_CORE_WAIT;
          end
        end
        STATE_CORE_WAIT: begin
          if (core_fail) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (core_done) begin
            state <= STATE_READY;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Capture the access for the crossing
  always_ff @(posedge hclk) begin
    if (ahb_hready && accept) begin
      write_register <= address_register;
      core_register <= address_register;
      core_write <= ahb_hwrite;
    end
  end

  assign core_start = !ahb_hready && state == STATE_CORE_START && !core_in_reset && core_idle;
  assign core_data = ahb_hwdata;

  // Read data
  always_ff @(posedge hclk) begin
    if (accept && legal && host_register) begin
      ahb_hrdata <= host_read_value;
    end else if (state == STATE_CORE_WAIT && core_done) begin
      ahb_hrdata <= core_read_data;
    end
  end

endmodule
